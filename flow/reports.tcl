# Citrine-SRP placement reports

source flow/config.tcl
set view_corners {slow fast}
source flow/views.tcl
file mkdir $build_dir/reports
read_db $build_dir/place/placed.odb
read_sdc constraints/func.sdc
set_thread_count $threads
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
estimate_parasitics -placement

# Slack per clock at both corners
source flow/timing_report.tcl
timing_report $build_dir/reports/timing_per_clock.txt
foreach clock {clk_fe clk_core} {
  report_checks -path_group $clock -scenes slow -format full_clock_expanded > $build_dir/reports/worst_$clock.txt
}

# List the worst setup endpoints at the slow corner with their start points
set handle [open $build_dir/reports/worst_paths.txt w]
foreach clock {clk_fe clk_core} {
  foreach path_end [find_timing_paths -path_group $clock -path_delay max -scenes slow \
                      -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts $handle [format "%-8s %8.3f %s -> %s" $clock [sta::time_sta_ui [$path_end slack]] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
close $handle

# Display bus legs: port to stage 1, stage 1 to stage 2, stage 2 to port
# The second stage drives bus_out directly, so synthesis names its flops after the port.
set north [get_cells {u_bus_pipe.stage_north*}]
set south [get_cells {bus_out*_reg}]
foreach {leg from to} [list north [get_ports {bus_in[*]}] $north middle $north $south south $south [get_ports {bus_out[*]}]] {
  report_checks -from $from -to $to -scenes slow -format full_clock_expanded -fields {capacitance slew} > $build_dir/reports/bus_leg_$leg.txt
}

# Memory pin transitions at the slow corner
# Every input pin of every macro, worst first, against the SDC's 0.5 ns limit.
set handle [open $build_dir/reports/sram_pins.txt w]
set slews {}
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
  if {[get_property $pin is_clock]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  lappend slews [list $slew [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over [llength [lmap item $slews {expr {[lindex $item 0] > 0.5 ? 1 : [continue]}}]]
puts $handle [format "memory input pins %d, worst %.3f ns, over 0.5 ns %d, over 0.04 ns %d" [llength $slews] \
  [lindex $slews 0 0] $over [llength [lmap item $slews {expr {[lindex $item 0] > 0.04 ? 1 : [continue]}}]]]
foreach item $slews {
  puts $handle [format "%.3f %s" {*}$item]
}
close $handle
puts "reports: memory pins [llength $slews], worst [lindex $slews 0 0] ns"

# Global route for the overflow estimate
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
global_route -verbose -allow_congestion -congestion_report_file $build_dir/reports/congestion.rpt
puts "reports: global route [expr {[clock seconds] - $start}] s"
