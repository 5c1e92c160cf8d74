# Citrine-SRP timing ECO on the routed database

source flow/config.tcl
set view_corners {slow fast}
source flow/views.tcl
set eco_dir $build_dir/eco
file mkdir $eco_dir $build_dir/reports

# Pass the routed database through while the ECO is off
if {!$eco_enabled} {
  file copy -force $build_dir/route/routed.odb $eco_dir/eco.odb
  puts "eco: off, routed database passed through"
  exit
}
read_db $build_dir/eco/eco_shift.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_thread_count $threads
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]

# Extract the routed wires
# Changed nets are estimated on their incremental global routes, which is quick with no overflow left.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/routed.spef
foreach corner $view_corners {
  read_spef -corner $corner $eco_dir/routed.spef
}
source flow/timing_report.tcl
timing_report $build_dir/reports/eco_timing_before.txt

# Note every cell's master and place before the repair
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}
set before [cell_state]

# Take in the hold buffers of the shift ECO
# Their nets are connected again in incremental mode, so that global routing routes them with the rest.
global_route -start_incremental
set shift_cells {}
set handle [open $eco_dir/shift_cells.txt]
foreach name [split [string trim [read $handle]] "\n"] {
  if {$name eq ""} continue
  set inst [$block findInst $name]
  lappend shift_cells $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    $iterm disconnect
    $iterm connect $net
  }
}
close $handle
puts "eco: [llength $shift_cells] cells from the shift ECO"

# Buffer each clock port ahead of its controllers
# Each port reached its controller's flops and clock gates over an unbuffered wire of up to 1.4 mm, so the flops'
# clock edges were slow (374 ps at tt) and sign-off found registers with no tree between them and the port. One
# buffer now stands at each port. A second buffer 40 um from the front-end controller had no access point for its
# input in the router (DRT-0073), so none is used.
proc insert_clock_buffer {master name driver_net loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}
set core_box [$block getCoreArea]
foreach port {clk_fe clk_core scan_clk} {
  # The clock tree stage buffers the ports now
  if {[$block findInst ${port}_port_buffer] ne "NULL"} continue
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set port_x [ord::dbu_to_microns [[$bterm getBBox] xMin]]
  set port_y [ord::dbu_to_microns [[$bterm getBBox] yMin]]
  set port_x [expr {min(max($port_x, [ord::dbu_to_microns [$core_box xMin]]), [ord::dbu_to_microns [$core_box xMax]] - 10.0)}]
  insert_clock_buffer $clock_port_buffer ${port}_port_buffer $port_net [$port_net getITerms] $port_x $port_y
  puts "eco: $port buffered at its port"
}

# Repair slew and capacitance on the extracted wires, hold at the fast corner and setup at the slow one
# Only new and resized cells move.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $hold_margin -max_utilization 75
# Pin swaps and removed buffers change nets without changing a cell, so the reroute below would miss them.
repair_timing -setup -setup_margin $setup_margin -max_passes 5 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
set changed {}
dict for {name state} [cell_state] {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    set inst [$block findInst $name]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [lindex $state 0]
        && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set changed [concat $changed $shift_cells]
puts "eco: [llength $changed] cells added or resized"

# Reroute every net on a changed or moved cell
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr rerouted }
  }
}

# Reroute the nets of each changed cell's neighbours in its row too
# A new or moved cell can take the access points of a neighbour's pin, and detailed routing then stops with
# DRT-1231 on a net that was not touched.
set bucket_width [ord::microns_to_dbu 10.0]
set buckets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict lappend buckets "[$box yMin],[expr {[$box xMin] / $bucket_width}]" $inst
}
set neighbour_margin [ord::microns_to_dbu 1.5]
foreach inst $changed {
  set box [$inst getBBox]
  set column [expr {[$box xMin] / $bucket_width}]
  foreach key [list "[$box yMin],[expr {$column - 1}]" "[$box yMin],$column" "[$box yMin],[expr {$column + 1}]"] {
    if {![dict exists $buckets $key]} continue
    foreach neighbour [dict get $buckets $key] {
      set other [$neighbour getBBox]
      if {[$other xMax] < [$box xMin] - $neighbour_margin || [$other xMin] > [$box xMax] + $neighbour_margin} continue
      foreach iterm [$neighbour getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr rerouted }
      }
    }
  }
}
puts "eco: $rerouted nets rerouted"

# Repair the antennas left by detailed routing, so that their diodes are routed with the rest
set violations [check_antennas -report_file $build_dir/reports/eco_antenna_before.rpt]
if {$violations} {
  repair_antennas -iterations 1 -ratio_margin $antenna_margin
  puts "eco: $violations nets with antenna violations repaired"
  lappend changed antennas
}
global_route -end_incremental
if {[llength $changed]} {
  set start [clock seconds]
  detailed_route -droute_end_iter $drt_iterations \
    -output_drc $build_dir/reports/eco_drc.rpt -verbose 1
  puts "eco: detailed route [expr {[clock seconds] - $start}] s"
} else {
  puts "eco: nothing changed, routing kept"
}

# Fill the rows again
# The tie cells' padding serves legalisation only, so it is cleared before the check with fill in the rows.
filler_placement [concat $decap_cells $filler_cells]
global_connect
write_db $eco_dir/eco_unchecked.odb
set_placement_padding -masters $tie_cell -left 0 -right 0
check_placement -verbose
check_antennas -report_file $build_dir/reports/eco_antenna.rpt

# Slack on the rerouted wires is left to sign-off, which extracts the final layout itself.
write_db $eco_dir/eco.odb
