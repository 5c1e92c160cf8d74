# Citrine-SRP clock trees

source flow/config.tcl
set view_corners {slow fast}
source flow/views.tcl
set cts_dir $build_dir/cts
file mkdir $cts_dir $build_dir/reports
read_db $build_dir/place/placed.odb
read_sdc constraints/func.sdc
set_thread_count $threads
set block [ord::get_db_block]

# Wire models and layers
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1

# Take the memory clock pins off their nets
# A memory clock pin stands up to 700 um from the registers around it, so it gets a leaf of its own once the
# register trees are built.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk0 clk1}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend memory_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $memory_pins] memory clock pins taken off their nets"

# Buffer the clock ports' long wires to a controller
# clk_fe runs 600 um from the west edge to its controller, and scan_clk 1.4 mm from the east edge to the
# front-end controller. The buffer stands at the port, inside the core, and drives that wire alone. The clk_core
# controller and the core's scan clock gate stand at their ports and take them unbuffered: scan_clk's buffer
# drove both controllers, and the wire to the front end put 0.70 ns on the core tree in shift (cts-trial-6).
set core_box [$block getCoreArea]
set port_buffer_master [[ord::get_db] findMaster $clock_port_buffer]
foreach {port loads} $clock_port_buffered {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [ord::microns_to_dbu 10.0])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [ord::microns_to_dbu 5.0])}]
  set buffer [odb::dbInst_create $block $port_buffer_master ${port}_port_buffer]
  set net [odb::dbNet_create $block ${port}_port_buffer_net]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    if {![string match $loads [[$iterm getInst] getName]]} continue
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s buffered at (%.1f, %.1f) um" $port [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Give an unbuffered clock port's controller registers a buffer of their own
# The port then drives only its controller's clock gate, and the port's own delay and edge stay short.
foreach port [dict keys $clock_port_registers] {
  set port_net [[$block findBTerm $port] getNet]
  set gate [$block findInst [dict get $clock_port_registers $port].u_func_gate.u_cell]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_register_buffer] ${port}_register_buffer]
  set net [odb::dbNet_create $block ${port}_register_buffer_net]
  $net setSigType CLOCK
  set moved 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] eq $gate} continue
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: $port drives its clock gate and a buffer for $moved controller registers"
}

# Drive each memory input from a buffer at its pin
# The memories' Liberty tables stop at 0.04 ns of input transition, so a long net into an address or data pin left
# their setup, hold and clock-to-output figures far outside the tables (0.484 ns at ss in place-3), and the long
# met4 wire into a pin broke the antenna rule (signoff-7). The buffer stands beside the pin and drives a few
# microns. Its net to the pin is kept from repair, so that the buffer stays; kept itself, the buffer stopped
# repair_design with RSZ-3006, which cannot buffer a net into a kept cell's input.
set memory_input_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {clk0 clk1}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} { error "cts: memory pin [$inst getName]/[[$iterm getMTerm] getName] not found" }
    set name memory_input_buffer_$memory_input_count
    set buffer [insert_buffer -buffer_cell $memory_input_buffer -load_pins $pin -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net]
    set_dont_touch [get_nets -of_objects $pin]
    incr memory_input_count
  }
}
puts "cts: $memory_input_count memory inputs driven from a buffer at the pin"

# Give a stronger buffer to the pins that face the core's edge
# A memory flush with the core's edge has pins on that face with no row beside them, and their buffers land up to
# 424 um away.
detailed_placement
set far_inputs 0
foreach inst [$block getInsts] {
  if {![string match memory_input_buffer_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} { set box [$iterm getBBox] }
  }
  lassign [$inst getLocation] x y
  if {abs($x - [$box xMin]) + abs($y - [$box yMin]) > [ord::microns_to_dbu $memory_input_far_distance]} {
    $inst swapMaster [[ord::get_db] findMaster $memory_input_far_buffer]
    incr far_inputs
  }
}
puts "cts: $far_inputs memory input buffers more than $memory_input_far_distance um from their pin take $memory_input_far_buffer"

# Build each controller's tree, then hang the memory clock pins on it as leaves of their own
# The tree builder's H-tree took seven levels of clkbuf_16 across the die for clk_core, and its paths below one root
# differed by up to two buffers (cts-trial-3, cts-trial-6).
source flow/clock_tree.tcl
foreach {prefix name} {u_clock_controller_fe fe_tree u_clock_controller_core core_tree} {
  set root [[[$block findInst $prefix.u_clock_buffer] findITerm X] getNet]
  set root_name($name) [$root getName]
  build_clock_tree $root $name [dict get $clock_tree_branching $name]
}
foreach item $memory_pins {
  lassign $item iterm net_name
  tree_leaf [expr {$net_name eq $root_name(fe_tree) ? "fe_tree" : "core_tree"}] $iterm
}

# Legalize the tree and connect its supplies
detailed_placement
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Read the constraints again with the tree in place
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source constraints/func.sdc
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup at the slow corner and hold at the fast one
# Case analysis holds the test controls in every mode, so repair would leave their nets alone, scan_en with about
# 9,900 loads on one port buffer. They are released for this repair only.
set start [clock seconds]
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $cts_setup_margin -max_passes 10 -repair_tns 50
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
puts "cts: repair [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Stop on a cell that the grid does not reach
foreach net {vccd1 vssd1} {
  if {![check_power_grid -net $net]} { error "cts: $net does not reach every cell" }
}

# Report slack per clock
source flow/timing_report.tcl
timing_report $build_dir/reports/cts_timing.txt
memory_transition_report $build_dir/reports/cts_memory_transitions.txt

write_db $cts_dir/cts_func.odb
