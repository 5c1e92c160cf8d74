# Citrine-SRP hold repair in scan shift between the two trees

source flow/config.tcl
set cts_dir $build_dir/cts

# Load the fast corner alone
# In shift both trees carry scan_clk, and a path from a front-end register to a core register (the crossings'
# synchronizers) holds only as well as the skew between the trees, about 1 ns, is known. Here each tree's root
# carries a clock of its own, so that a wider margin falls on those paths and not on every chain hop: a margin of
# 0.3 ns on all shift paths took 8,349 hold buffers, against 490 at 0.05 ns. With two corners loaded, OpenSTA gave
# these generated clocks the slow corner's latency at the fast one too (2.839 ns for 1.748), so this session
# loads one corner. These clocks stay out of the SDC.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_view_dir/$master.lef
}
read_liberty $lib_fast
foreach master $sram_masters {
  read_liberty $sram_view_dir/$master.lib
}
read_db $cts_dir/cts_shift.odb
set_thread_count $threads

set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set tree_clocks {}
foreach {name controller} {shift_fe_tree u_clock_controller_fe shift_core_tree u_clock_controller_core} {
  create_generated_clock -name $name -combinational -source [get_ports scan_clk] \
    [get_pins $controller.u_clock_buffer/X]
  lappend tree_clocks $name
}
set_propagated_clock [all_clocks]
# The SDC's hold uncertainty (constraints/clocks.sdc) plus the margin; a clock pair's uncertainty replaces the clock's
set tree_uncertainty [expr {0.05 + $shift_tree_hold_margin}]
foreach {from to} [list {*}$tree_clocks {*}[lreverse $tree_clocks]] {
  set_clock_uncertainty -hold $tree_uncertainty -from [get_clocks $from] -to [get_clocks $to]
}
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1
estimate_parasitics -placement

proc tree_report {file} {
  set handle [open $file w]
  foreach from $::tree_clocks {
    foreach to $::tree_clocks {
      set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]
      if {![llength $paths]} {
        puts $handle "shift_trees: $from to $to hold no paths"
        continue
      }
      puts $handle [format "shift_trees: %s to %s hold WNS %.3f" $from $to [get_property [lindex $paths 0] slack]]
    }
  }
  close $handle
  puts [exec cat $file]
}
tree_report $build_dir/reports/cts_shift_trees_before.txt

set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
puts "cts_shift_trees: repair [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
tree_report $build_dir/reports/cts_shift_trees.txt

write_db $cts_dir/cts.odb
