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

# Route, with the worst-slack nets ordered first and kept off detours (slack from placement estimates)
estimate_parasitics -placement
set start [clock seconds]
# A few overflows are left to the detailed router, which reports whatever it cannot mend.
global_route -guide_file $route_dir/route.guide -congestion_iterations $grt_congestion_iterations -allow_congestion \
  -critical_nets_percentage $grt_critical_nets -congestion_report_file $build_dir/reports/global_route_congestion.rpt -verbose
puts "global_route: route [expr {[clock seconds] - $start}] s"

# Repair on global-route parasitics, then route again
# In incremental mode repair reroutes every net it changes in the maze router, and with the die this full
# repair_design ran for over half an hour without finishing its first pass. The whole design is routed again instead.
estimate_parasitics -global_routing
source flow/timing_report.tcl
timing_report $build_dir/reports/global_route_timing_before.txt
report_checks -path_group clk_core -path_delay max -fields {fanout cap slew} -digits 3 > $build_dir/reports/global_route_paths_before.txt
report_checks -path_group clk_core -path_delay max -group_path_count 40 -format end >> $build_dir/reports/global_route_paths_before.txt
set start [clock seconds]
# Slew and load first: repair on placement estimates alone left 2,104 pins over the limit at ss once routed
# (signoff-1). Case analysis holds the test controls in every mode; they are released for this repair, as in the
# clock tree stage.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
puts "global_route: repair_design [expr {[clock seconds] - $start}] s"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/global_route_electrical.txt
repair_timing -setup -setup_margin $setup_margin -max_passes $grt_repair_passes -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
detailed_placement
puts "global_route: repair [expr {[clock seconds] - $start}] s"
set start [clock seconds]
global_route -guide_file $route_dir/route.guide -congestion_iterations $grt_congestion_iterations -allow_congestion \
  -critical_nets_percentage $grt_critical_nets -congestion_report_file $build_dir/reports/global_route_congestion_repair.rpt -verbose
puts "global_route: second route [expr {[clock seconds] - $start}] s"

# Repair antennas on the global routes
# Diodes go in ahead of detailed routing, so that one detailed route takes them; what the real wires still break
# is repaired after it (flow/detailed_route.tcl). On route-2 this repair did not end, with overflows left in the
# design (runs/route-2.rst); the routes here have none.
set start [clock seconds]
set violations [check_antennas -report_file $build_dir/reports/global_route_antenna_before.rpt]
puts "global_route: $violations nets in antenna violation on the global routes"
if {$violations > 0 && $grt_antenna_iterations > 0} {
  repair_antennas -iterations $grt_antenna_iterations -ratio_margin $antenna_margin
  check_placement -verbose
  set violations [check_antennas -report_file $build_dir/reports/global_route_antenna.rpt]
  puts "global_route: $violations nets in antenna violation after repair, [expr {[clock seconds] - $start}] s"
}
global_connect

# Report slack per clock
estimate_parasitics -global_routing
timing_report $build_dir/reports/global_route_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/global_route_electrical.txt
report_checks -path_group clk_core -path_delay max -fields {fanout cap slew} -digits 3 > $build_dir/reports/global_route_paths.txt
report_checks -path_group clk_fe -path_delay max -fields {fanout cap slew} -digits 3 >> $build_dir/reports/global_route_paths.txt

write_guides $route_dir/route.guide
write_db $route_dir/global.odb
