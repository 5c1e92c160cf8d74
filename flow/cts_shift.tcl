# Citrine-SRP hold repair in scan shift

source flow/config.tcl
set view_corners {slow fast}
source flow/views.tcl
set cts_dir $build_dir/cts
read_db $cts_dir/cts_func.odb
set_thread_count $threads

# Time the chains under the shift constraints
# The functional constraints hold scan_en low, so no repair so far has seen a path into a scan input. In shift
# both trees carry scan_clk, and each hop from a flop to the next flop's scan input must hold at the fast corner.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1
estimate_parasitics -placement
source flow/timing_report.tcl
timing_report $build_dir/reports/cts_shift_timing_before.txt

# Repair hold on the shift paths
# The paths between the two trees get a wider margin after this (flow/cts_shift_trees.tcl).
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
puts "cts_shift: repair [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
timing_report $build_dir/reports/cts_shift_timing.txt

write_db $cts_dir/cts_shift.odb
