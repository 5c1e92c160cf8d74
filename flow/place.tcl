# Citrine-SRP placement

source flow/config.tcl
set view_corners {slow fast}
source flow/views.tcl
set place_dir $build_dir/place
set grid_database $build_dir/pdn/$design.odb

# Keep CI's placement apart from the stage's
# With PLACE_MODE=ci (make ci_place) the stage places for wirelength, skips the repairs and the timing report, runs
# PLACE_THREADS threads and writes its database and reports under ci/, so that CI never replaces what the full flow
# reads.
set ci_mode [expr {[info exists ::env(PLACE_MODE)] && $::env(PLACE_MODE) eq "ci"}]
if {$ci_mode} {
  set build_dir $build_dir/ci
  set place_dir $build_dir/place
  set threads $::env(PLACE_THREADS)
}

file mkdir $place_dir $build_dir/reports
read_db $grid_database
read_sdc constraints/func.sdc
set_thread_count $threads

# Wire models and layers
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

# Keep tie cells off their neighbours
# conb_1 beside some cells breaks npc.2 in the kit's deck.
set_placement_padding -masters $tie_cell -left 1 -right 1

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Fence association north of the track halves and the tracker south of them
# Association reads the track file through port 1 on the macros' north faces and the tracker writes it through
# port 0 on their south faces. Left free, the placer put association in band 2, and several hundred of its nets
# then crossed the middle row, where the memories block every signal layer.
set block [ord::get_db_block]
set track_box [[$block findInst u_track_range.u_macro] getBBox]
set core_box [$block getCoreArea]
foreach {module side depth} $placement_fences {
  set x0 [$track_box xMin]
  set x1 [$core_box xMax]
  if {$side eq "north"} {
    set y0 [expr {[$track_box yMax] + [ord::microns_to_dbu $macro_halo]}]
    set y1 [expr {$y0 + [ord::microns_to_dbu $depth]}]
  } else {
    set y1 [expr {[$track_box yMin] - [ord::microns_to_dbu $macro_halo]}]
    set y0 [expr {$y1 - [ord::microns_to_dbu $depth]}]
  }
  set region [odb::dbRegion_create $block "${module}_fence"]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region "${module}_group"]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$module.*" [$inst getName]]} { $group addInst $inst; incr members }
  }
  puts [format "place: %s fenced with %d cells in %.0f x %.0f um" $module $members \
    [ord::dbu_to_microns [expr {$x1 - $x0}]] [ord::dbu_to_microns [expr {$y1 - $y0}]]]
}

# Global placement
# CI places for wirelength alone. The timing-driven passes take about 17 of global placement's 20 minutes, mostly
# on one thread, and none of CI's checks reads timing.
set start [clock seconds]
if {$ci_mode} {
  global_placement -density $place_density -pad_left 1 -pad_right 1
} else {
  global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1
}
puts "place: global placement [expr {[clock seconds] - $start}] s"

write_db $place_dir/global.odb

# Give every tied pin its own tie cell
# Synthesis leaves one tie cell for each value, and its nets spread over the die reach the unused memory ports
# with transitions of about 7 ns.
set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
repair_tie_fanout -separation 5 $tie_library/$tie_cell/LO
repair_tie_fanout -separation 5 $tie_library/$tie_cell/HI

# Stitch scan chains by location
source flow/stitch.tcl

# Repair slew, capacitance and fanout
# CI skips every repair: its checks read the chains, the legal placement, the supply and the constraints.
if {!$ci_mode} {
  estimate_parasitics -placement
  set start [clock seconds]
  repair_design -slew_margin 10 -cap_margin 10
  puts "place: repair_design [expr {[clock seconds] - $start}] s"
}

# Legalize
detailed_placement
estimate_parasitics -placement

# Repair setup at the slow corner and hold at the fast one
if {!$ci_mode} {
  set start [clock seconds]
  repair_timing -setup -setup_margin $estimate_setup_margin -max_passes $estimate_repair_passes -repair_tns 50
  repair_timing -hold -hold_margin $hold_margin -max_utilization 70
  puts "place: repair_timing [expr {[clock seconds] - $start}] s"
  detailed_placement
}
check_placement -verbose
estimate_parasitics -placement

# Stop on a cell that the grid does not reach
foreach net {vccd1 vssd1} {
  if {![check_power_grid -net $net]} { error "place: $net does not reach every cell" }
}

# Report slack per clock
if {!$ci_mode} {
  source flow/timing_report.tcl
  timing_report $build_dir/reports/place_timing.txt
}

write_db $place_dir/placed.odb
