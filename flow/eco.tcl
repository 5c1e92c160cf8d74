# Citrine-SRP timing ECO on the routed database

source flow/config.tcl
set view_corners {slow fast}
source flow/views.tcl
set eco_dir $build_dir/eco
file mkdir $eco_dir $build_dir/reports
read_db $build_dir/route/routed.odb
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
# Changed nets are estimated from placement until they are routed again. With global-route estimates every change
# would reroute its net in the maze router at once, which is what stalled repair at global routing.
estimate_parasitics -placement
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

# Repair hold at the fast corner and setup at the slow one, moving only new and resized cells
remove_fillers
global_route -start_incremental
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
repair_timing -hold -hold_margin $hold_margin -max_utilization 75
# Pin swaps and removed buffers change nets without changing a cell, so the reroute below would miss them.
repair_timing -setup -setup_margin $setup_margin -max_passes 5 -repair_tns 100 -skip_pin_swap -skip_buffer_removal
set changed {}
dict for {name state} [cell_state] {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    set inst [$block findInst $name]
    if {[lindex [dict get $before $name] 0] ne [lindex $state 0] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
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
puts "eco: $rerouted nets rerouted"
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
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose
check_antennas -report_file $build_dir/reports/eco_antenna.rpt

# Report slack on the rerouted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/eco.spef
foreach corner $view_corners {
  read_spef -corner $corner $eco_dir/eco.spef
}
timing_report $build_dir/reports/eco_timing.txt

write_db $eco_dir/eco.odb
