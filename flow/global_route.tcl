# Citrine-SRP global routing

source flow/config.tcl
set view_corners {slow fast}
source flow/views.tcl
set route_dir $build_dir/route
file mkdir $route_dir $build_dir/reports
read_db $build_dir/cts/cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_thread_count $threads

# Wire models and layers
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1

proc count_electrical {file label} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set count [llength [lsearch -all -regexp [split [exec cat $file] \n] {VIOLATED}]]
  puts "global_route: $label, $count pins over a slew, load or fanout limit"
  return $count
}

# Keep the clock controllers' cells fixed where the floorplan put them
# repair_design resizes a fixed cell in place and leaves it placed, so detailed placement may move it later: both
# controllers' scan gates and one synchroniser flop were left unfixed so (signoff-3). Each is fixed again after
# every legalisation below.
proc fix_controller_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_clock_controller_* [$inst getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus FIRM
      incr count
    }
  }
  if {$count} { puts "global_route: $count clock controller cells fixed again" }
}

# Route, with the worst-slack nets ordered first and kept off detours (slack from placement estimates)
estimate_parasitics -placement
set start [clock seconds]
# A few overflows are left to the detailed router, which reports whatever it cannot mend.
proc route_all {report} {
  global_route -guide_file $::route_dir/route.guide -congestion_iterations $::grt_congestion_iterations -allow_congestion \
    -critical_nets_percentage $::grt_critical_nets -congestion_report_file $report -verbose
}
route_all $build_dir/reports/global_route_congestion.rpt
puts "global_route: route [expr {[clock seconds] - $start}] s"

# Repair slew and load on the first routes' parasitics
# Repair on placement estimates alone left 2,104 pins over the 0.5 ns limit at ss once routed, up to 1.46 ns, and
# 17 memory outputs over their load limit (signoff-1): long two-pin nets whose routed wire and coupling came to
# 87 fF, which repair on the estimates had left alone. repair_design on global-route parasitics reroutes each net
# it changes and had not finished its first 5,600 nets after 15 minutes, so the parasitics of the first routes
# are written out and read back: unchanged nets keep them, and the nets that repair makes get placement estimates.
# Case analysis holds the test controls in every mode; they are released for this repair, as in the clock tree stage.
# Each round routes again, so the next round sees the new nets' own routes.
source flow/timing_report.tcl
for {set round 1} {$round <= $grt_design_rounds} {incr round} {
  estimate_parasitics -global_routing -spef_file $route_dir/global_route_$round.spef
  if {$round == 1} { timing_report $build_dir/reports/global_route_timing_before.txt }
  set count [count_electrical $build_dir/reports/global_route_electrical_$round.txt "routes of round $round"]
  if {$count == 0} break
  set spef_files [glob $route_dir/global_route_${round}_*.spef]
  estimate_parasitics -placement
  foreach corner $view_corners {
    read_spef -corner $corner [lsearch -inline $spef_files *_$corner.spef]
  }
  count_electrical $build_dir/reports/global_route_electrical_${round}_read.txt "round $round, routes read back"
  set start [clock seconds]
  unset_case_analysis [get_ports {scan_en scan_mode}]
  repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin -max_wire_length $max_wire_length
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
  puts "global_route: round $round repair_design [expr {[clock seconds] - $start}] s"
  count_electrical $build_dir/reports/global_route_electrical_${round}_repaired.txt "round $round after repair_design"
  detailed_placement
  fix_controller_cells
  set start [clock seconds]
  route_all $build_dir/reports/global_route_congestion_$round.rpt
  puts "global_route: round $round route [expr {[clock seconds] - $start}] s"
}

# Repair setup and hold on the last routes' parasitics, then route a last time
estimate_parasitics -global_routing
timing_report $build_dir/reports/global_route_timing_design.txt
report_checks -path_group clk_core -path_delay max -fields {fanout cap slew} -digits 3 > $build_dir/reports/global_route_paths_before.txt
report_checks -path_group clk_core -path_delay max -group_path_count 40 -format end >> $build_dir/reports/global_route_paths_before.txt
set start [clock seconds]
repair_timing -setup -setup_margin $setup_margin -max_passes $grt_repair_passes -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
detailed_placement
fix_controller_cells
puts "global_route: repair_timing [expr {[clock seconds] - $start}] s"
set start [clock seconds]
route_all $build_dir/reports/global_route_congestion_repair.rpt
puts "global_route: last route [expr {[clock seconds] - $start}] s"

# Repair antennas on the global routes
# Diodes go in ahead of detailed routing, so that one detailed route takes them; what the real wires still break
# is repaired after it (flow/detailed_route.tcl). On route-2 this repair did not end, with overflows left in the
# design (runs/route-2.rst); the routes here have none.
set start [clock seconds]
set violations [check_antennas -report_file $build_dir/reports/global_route_antenna_before.rpt]
puts "global_route: $violations nets in antenna violation on the global routes"
if {$violations > 0 && $grt_antenna_iterations > 0} {
  repair_antennas -iterations $grt_antenna_iterations -ratio_margin $antenna_margin
  fix_controller_cells
  check_placement -verbose
  set violations [check_antennas -report_file $build_dir/reports/global_route_antenna.rpt]
  puts "global_route: $violations nets in antenna violation after repair, [expr {[clock seconds] - $start}] s"
}
global_connect

# Report slack per clock
estimate_parasitics -global_routing
timing_report $build_dir/reports/global_route_timing.txt
count_electrical $build_dir/reports/global_route_electrical.txt "final routes"
report_checks -path_group clk_core -path_delay max -fields {fanout cap slew} -digits 3 > $build_dir/reports/global_route_paths.txt
report_checks -path_group clk_fe -path_delay max -fields {fanout cap slew} -digits 3 >> $build_dir/reports/global_route_paths.txt

write_guides $route_dir/route.guide
write_db $route_dir/global.odb
