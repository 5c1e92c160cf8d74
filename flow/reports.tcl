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

# Display bus legs: port to stage 1, stage 1 to stage 2, stage 2 to port
set handle [open $build_dir/reports/bus_legs.txt w]
set north [get_cells -quiet {u_bus_pipe.stage_north*}]
set south [get_cells -quiet {u_bus_pipe.stage_south*}]
puts $handle "stage flops: [llength $north] north, [llength $south] south"
foreach {label from to} [list \
    "north port leg" [get_ports {bus_in[*]}] $north \
    "middle leg" $north $south \
    "south port leg" $south [get_ports {bus_out[*]}]] {
  puts $handle "== $label"
  puts $handle [sta::with_output_to_variable report_checks -from $from -to $to -scenes slow -format full_clock_expanded -fields {capacitance slew}]
}
close $handle

# Memory pin transitions at the slow corner
set handle [open $build_dir/reports/sram_pins.txt w]
set worst 0.0
foreach pin [get_pins -of_objects [get_cells *u_macro] -filter "direction == input"] {
  set name [get_full_name $pin]
  if {![regexp {/(addr|wmask|csb|web|din)} $name]} continue
  set slew [sta::time_sta_ui [sta::pin_slew [sta::find_pin $name] max]]
  puts $handle [format "%-40s %.3f" $name $slew]
  set worst [expr {max($worst, $slew)}]
}
puts $handle [format "worst %.3f ns" $worst]
close $handle
puts [format "reports: worst memory input transition at ss %.3f ns" $worst]

# Global route for the overflow estimate
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
global_route -allow_congestion -congestion_report_file $build_dir/reports/congestion.rpt
puts "reports: global route [expr {[clock seconds] - $start}] s"
