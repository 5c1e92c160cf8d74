# Citrine-SRP hand-off timing model

source flow/config.tcl
set handoff_dir $build_dir/handoff
# Working files stay out of the hand-off folder, whose view files sign-off compares with the committed ones
set work_dir $build_dir/handoff_work
file mkdir $work_dir
set corner $::env(HANDOFF_CORNER)
set sram_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
read_db $build_dir/final/$design.odb

# Load one corner alone
# With several corners loaded, the fast view would get the slow corner's clock-to-output and hide hold at the top.
read_liberty $lib_dir/sky130_fd_sc_hd__$corner.lib
foreach master $sram_masters {
  read_liberty $sram_lib_dir/${master}_TT_1p8V_25C.lib
}
read_spef $handoff_dir/$design.$corner.spef

# Read the flat functional constraints without the ports' driving cells
# write_timing_model counts a clock port's driving cell into every arc, so the model is taken at sharp edges on the
# pins and the top level times its own drivers. Each input's delay is set to 0 against its clock's ideal edge, so
# that its slack gives the margin that the model states; write_timing_model itself sets port delays aside.
set source [open $handoff_dir/$design.func.sdc]
set kept {}
set dropped 0
set inputs {}
set uncertainty {}
set reference {-reference_pin \[get_pins \{[^\}]+\}\] }
foreach line [split [read $source] \n] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
    continue
  }
  if {[regexp {^set_input_delay \S+ -clock \[get_clocks \{(\w+)\}\] .*\[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
    regsub {^set_input_delay \S+ } $line {set_input_delay 0.0 } line
    regsub -- $reference $line {} line
    dict set inputs $port $clock
  }
  if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\w+)$} $line -> side value clock]} {
    dict set uncertainty $clock $side $value
  }
  lappend kept $line
}
close $source
set model_sdc $work_dir/func.$corner.model.sdc
set handle [open $model_sdc w]
puts -nonewline $handle [join $kept \n]
close $handle
read_sdc $model_sdc
puts "handoff_timing: $corner, func constraints without $dropped set_driving_cell lines, [dict size $inputs] inputs at 0 ns"

# Give the clock pins the transitions that the neighbor's driver gives them
# The dlclkp_4 at the head of each controller is about 0.06 ns slower at ss behind clk_core's 0.156 ns than at a
# sharp edge, and the model would clock the block that much early (signoff-12's views).
set clock_slew $work_dir/clock_slew.$corner.sdc
if {![file exists $clock_slew]} { error "handoff_timing: no clock pin transitions in $clock_slew" }
read_sdc $clock_slew

# Write the model
# Write it ahead of any timing update in the session, or each input's capacitance takes its set_load as well.
write_timing_model -library_name ${design}_$corner -cell_name $design $work_dir/$corner.written.lib

# Measure each input's setup and hold margin with the derates on, over the input's transition
# write_timing_model sets the SDC's derates aside while it characterizes, so its setup and hold values are nominal
# and would hide the block's on-chip variation at the top: 0.13 to 0.38 ns at ss on signoff-7's inputs. These
# margins replace them below. Clocked outputs stay nominal and take the top level's derate like any cell's delay.
# Each margin is taken at each transition of the table below at the input pin, since the first stage behind a pin is
# slower on the slow edge that a top-level driver gives than on a sharp one: host_rx_valid's path at ss took 0.11 ns
# longer behind the specification's buf_4 (0.42 ns at the pin) than at a sharp edge (signoff-12's views). The
# clock pins keep sharp edges, as in the model's clock arcs.
set transitions {0.01 0.1 0.2 0.4 0.6 0.9 1.5}
set arcs {}
foreach transition $transitions {
  set_input_transition $transition [get_ports [dict keys $inputs]]
  foreach port [dict keys $inputs] {
    set clock [dict get $inputs $port]
    set period [get_property [get_clocks $clock] period]
    set setup_rise [get_property [get_ports $port] slack_max_rise]
    set setup_fall [get_property [get_ports $port] slack_max_fall]
    set hold_rise [get_property [get_ports $port] slack_min_rise]
    set hold_fall [get_property [get_ports $port] slack_min_fall]
    if {"INF" ni [list $setup_rise $setup_fall]} {
      set limit [expr {$period - [dict get $uncertainty $clock setup]}]
      dict set arcs $port $clock setup_rising 1
      lappend margin($port,$clock,setup_rising,rise) [expr {$limit - $setup_rise}]
      lappend margin($port,$clock,setup_rising,fall) [expr {$limit - $setup_fall}]
    }
    if {"INF" ni [list $hold_rise $hold_fall]} {
      set limit [expr {-[dict get $uncertainty $clock hold]}]
      dict set arcs $port $clock hold_rising 1
      lappend margin($port,$clock,hold_rising,rise) [expr {$limit - $hold_rise}]
      lappend margin($port,$clock,hold_rising,fall) [expr {$limit - $hold_fall}]
    }
  }
}

# Give the supplies pg_pin groups
# write_timing_model lists the block's supply ports as plain inputs with no timing, which a top level would have to
# leave unconnected; as pg_pins at the corner's voltage they are supplies, as in the kit's own cells.
set written [open $work_dir/$corner.written.lib]
set body [read $written]
close $written
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $body -> volts]} { error "handoff_timing: no nom_voltage in the model" }
foreach {net kind value} [list vccd1 primary_power $volts vssd1 primary_ground 0.0] {
  set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set group "pg_pin(\"$net\") {\n      pg_type : $kind;\n      voltage_name : \"$net\";\n    }"
  if {![regsub $pattern $body $group body]} { error "handoff_timing: no plain pin $net in the model" }
  regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $body "\\1  voltage_map ($net, $value);\n" body
}

# Put the derated margins into the setup and hold arcs, as tables over the input pin's transition
set template "  lu_table_template(constraint_transition) \{\n    variable_1 : constrained_pin_transition;\n    index_1(\"[join $transitions {, }]\");\n  \}\n"
set first [string first "  lu_table_template(" $body]
if {$first < 0} { error "handoff_timing: no lu_table_template in the model" }
set body "[string range $body 0 [expr {$first - 1}]]$template[string range $body $first end]"
set replaced 0
dict for {port clocks} $arcs {
  set start [string first "pin(\"$port\") \{" $body]
  if {$start < 0} { error "handoff_timing: no pin $port in the model" }
  set stop [regexp -start [expr {$start + 1}] -indices -- {\n    (pin|bus|pg_pin)\(} $body found]
  set stop [expr {$stop ? [lindex $found 0] : [string length $body]}]
  set group [string range $body $start [expr {$stop - 1}]]
  dict for {clock checks} $clocks {
    foreach check [dict keys $checks] {
      set tables {}
      foreach edge {rise fall} {
        set measured $margin($port,$clock,$check,$edge)
        if {[llength $measured] != [llength $transitions]} { error "handoff_timing: $port $check $edge has [llength $measured] margins" }
        set values [join [lmap value $measured {format %.5f $value}] {, }]
        append tables "${edge}_constraint(constraint_transition) \{\n          values(\"$values\");\n        \}\n        "
      }
      set tables [string trimright $tables]
      set pattern [string map [list CLOCK $clock CHECK $check] {(related_pin : "CLOCK";\s*timing_type : CHECK;\s*)rise_constraint\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("[-0-9.]+"\);\s*\}}]
      if {![regsub $pattern $group "\\1$tables" group]} { error "handoff_timing: no $check arc from $clock on $port" }
      incr replaced
    }
  }
  set body [string replace $body $start [expr {$stop - 1}] $group]
}
puts "handoff_timing: $replaced setup and hold arcs of [dict size $arcs] inputs carry the derated margins at [llength $transitions] input transitions ($transitions ns)"

# Name the generator above the model
set handle [open $handoff_dir/$design.$corner.lib w]
puts $handle "/* Citrine-SRP timing model at $corner, functional mode"
puts $handle "   Generated by flow/handoff_timing.tcl with write_timing_model from the final database, its parasitics"
puts $handle "   at this corner and the flat func constraints without driving cells, clocks propagated from the"
puts $handle "   transition that the neighbor's buf_4 gives each clock pin (flow/handoff_clock_slew.tcl). The setup and"
puts $handle "   hold values of the inputs with port delays are their margins with the 5% derates on, in tables over the"
puts $handle "   input pin's transition; the delays are nominal and take the top level's derate. */"
puts -nonewline $handle $body
close $handle
file delete $work_dir/$corner.written.lib $model_sdc
puts "handoff_timing: model in $handoff_dir/$design.$corner.lib"
