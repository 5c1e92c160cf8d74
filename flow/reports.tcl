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
foreach clock {clk_fe_tree clk_core_tree} {
  report_checks -path_group $clock -scenes slow -format full_clock_expanded > $build_dir/reports/worst_$clock.txt
}

# Display bus legs: port to stage 1, stage 1 to stage 2, stage 2 to port
# The second stage drives bus_out directly, so synthesis names its flops after the port.
set north [get_cells {u_bus_pipe.stage_north*}]
set south [get_cells {bus_out*_reg}]
foreach {leg from to} [list north [get_ports {bus_in[*]}] $north middle $north $south south $south [get_ports {bus_out[*]}]] {
  report_checks -from $from -to $to -scenes slow -format full_clock_expanded -fields {capacitance slew} > $build_dir/reports/bus_leg_$leg.txt
}

# Memory pin transitions at the slow corner
file delete $build_dir/reports/sram_pins.txt
foreach pin [get_pins {*u_macro/addr* *u_macro/wmask* *u_macro/csb* *u_macro/web* *u_macro/din*}] {
  report_slews $pin >> $build_dir/reports/sram_pins.txt
}

# Global route for the overflow estimate
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
global_route -allow_congestion -congestion_report_file $build_dir/reports/congestion.rpt
puts "reports: global route [expr {[clock seconds] - $start}] s"
