# Citrine-SRP detailed routing, antenna repair and fill

source flow/config.tcl
source flow/views.tcl
set route_dir $build_dir/route
file mkdir $route_dir $build_dir/reports
read_db $route_dir/global.odb
read_guides $route_dir/route.guide
set_thread_count $threads
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set route_args [list -droute_end_iter $drt_iterations -verbose 1]

# Route signals and clocks on met1 to met4
set start [clock seconds]
detailed_route {*}$route_args -output_drc $build_dir/reports/detailed_route_drc.rpt
puts "detailed_route: route [expr {[clock seconds] - $start}] s"

# Protect the gates of long nets on the real wires, and route the diodes
# The memories' input pins carry an antenna gate area in their run-time views, so their nets are repaired too.
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $build_dir/reports/detailed_route_antenna_$round.rpt]
  puts "detailed_route: antenna round $round, $violations nets in violation"
  if {$violations == 0} break
  set start [clock seconds]
  repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
  check_placement -verbose
  detailed_route {*}$route_args -output_drc $build_dir/reports/detailed_route_drc_$round.rpt
  puts "detailed_route: antenna round $round [expr {[clock seconds] - $start}] s"
}

# Fill the rows with decap and filler cells
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose
foreach net {vccd1 vssd1} {
  if {![check_power_grid -net $net]} { error "detailed_route: $net does not reach every cell" }
}
set violations [check_antennas -report_file $build_dir/reports/detailed_route_antenna.rpt]
puts "detailed_route: $violations nets in antenna violation after repair"

write_db $route_dir/routed.odb
