# Citrine-SRP detailed routing

source flow/config.tcl
source flow/views.tcl
set route_dir $build_dir/route
file mkdir $route_dir $build_dir/reports
read_db $route_dir/global.odb
read_guides $route_dir/route.guide
set_thread_count $threads

# Route signals and clocks on met1 to met4
set start [clock seconds]
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -droute_end_iter $drt_iterations \
  -output_drc $build_dir/reports/detailed_route_drc.rpt -verbose 1
puts "detailed_route: route [expr {[clock seconds] - $start}] s"

# Check the gates of long nets on the real wires
check_antennas -report_file $build_dir/reports/detailed_route_antenna.rpt

write_db $route_dir/routed.odb
