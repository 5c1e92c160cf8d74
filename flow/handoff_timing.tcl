# Citrine-SRP hand-off timing model

source flow/config.tcl
set handoff_dir $build_dir/handoff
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
set model_sdc $handoff_dir/func.$corner.model.sdc
set handle [open $model_sdc w]
puts -nonewline $handle [join $kept \n]
close $handle
read_sdc $model_sdc
puts "handoff_timing: $corner, func constraints without $dropped set_driving_cell lines, [dict size $inputs] inputs at 0 ns"

# Write the model
# Write it ahead of any timing update in the session, or each input's capacitance takes its set_load as well.
write_timing_model -library_name ${design}_$corner -cell_name $design $handoff_dir/$corner.written.lib

# Measure each input's setup and hold margin with the derates on
# write_timing_model sets the SDC's derates aside while it characterizes, so its setup and hold values are nominal
# and would hide the block's on-chip variation at the top: 0.13 to 0.38 ns at ss on signoff-7's inputs. These
# margins replace them below. Clocked outputs stay nominal and take the top's derate like any cell's delay.
set margins {}
foreach port [dict keys $inputs] {
  set clock [dict get $inputs $port]
  set period [get_property [get_clocks $clock] period]
  set setup_rise [get_property [get_ports $port] slack_max_rise]
  set setup_fall [get_property [get_ports $port] slack_max_fall]
  set hold_rise [get_property [get_ports $port] slack_min_rise]
  set hold_fall [get_property [get_ports $port] slack_min_fall]
  if {"INF" ni [list $setup_rise $setup_fall]} {
    set limit [expr {$period - [dict get $uncertainty $clock setup]}]
    dict set margins $port $clock setup_rising [list [expr {$limit - $setup_rise}] [expr {$limit - $setup_fall}]]
  }
  if {"INF" ni [list $hold_rise $hold_fall]} {
    set limit [expr {-[dict get $uncertainty $clock hold]}]
    dict set margins $port $clock hold_rising [list [expr {$limit - $hold_rise}] [expr {$limit - $hold_fall}]]
  }
}

# Give the supplies pg_pin groups
# write_timing_model lists the block's supply ports as plain inputs with no timing, which a top level would have to
# leave unconnected; as pg_pins at the corner's voltage they are supplies, as in the kit's own cells.
set written [open $handoff_dir/$corner.written.lib]
set body [read $written]
close $written
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $body -> volts]} { error "handoff_timing: no nom_voltage in the model" }
foreach {net kind value} [list vccd1 primary_power $volts vssd1 primary_ground 0.0] {
  set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set group "pg_pin(\"$net\") {\n      pg_type : $kind;\n      voltage_name : \"$net\";\n    }"
  if {![regsub $pattern $body $group body]} { error "handoff_timing: no plain pin $net in the model" }
  regsub {(nom_voltage\s*:\s*[0-9.]+;\n)} $body "\\1  voltage_map ($net, $value);\n" body
}

# Put the derated margins into the setup and hold arcs
set replaced 0
dict for {port clocks} $margins {
  set start [string first "pin(\"$port\") \{" $body]
  if {$start < 0} { error "handoff_timing: no pin $port in the model" }
  set stop [regexp -start [expr {$start + 1}] -indices -- {\n    (pin|bus|pg_pin)\(} $body found]
  set stop [expr {$stop ? [lindex $found 0] : [string length $body]}]
  set group [string range $body $start [expr {$stop - 1}]]
  dict for {clock checks} $clocks {
    dict for {check values} $checks {
      set pattern [string map [list CLOCK $clock CHECK $check] {(related_pin : "CLOCK";\s*timing_type : CHECK;\s*rise_constraint\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[-0-9.]+}]
      lassign [lmap value $values {format %.5f $value}] rise fall
      if {![regsub $pattern $group "\\1$rise\\2$fall" group]} { error "handoff_timing: no $check arc from $clock on $port" }
      incr replaced
    }
  }
  set body [string replace $body $start [expr {$stop - 1}] $group]
}
puts "handoff_timing: $replaced setup and hold arcs of [dict size $margins] inputs carry the derated margins"

# Name the generator above the model
set handle [open $handoff_dir/$design.$corner.lib w]
puts $handle "/* Citrine-SRP timing model at $corner, functional mode"
puts $handle "   Generated by flow/handoff_timing.tcl with write_timing_model from the final database, its parasitics"
puts $handle "   at this corner and the flat func constraints without driving cells, clocks propagated. The setup and"
puts $handle "   hold values of the inputs with port delays are their margins with the 5% derates on; the delays are"
puts $handle "   nominal and take the top level's derate. */"
puts -nonewline $handle $body
close $handle
file delete $handoff_dir/$corner.written.lib $model_sdc
puts "handoff_timing: model in $handoff_dir/$design.$corner.lib"
