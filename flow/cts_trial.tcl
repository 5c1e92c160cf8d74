# Citrine-SRP trial clock tree

source flow/config.tcl
source flow/views.tcl
set trial_dir $build_dir/cts_trial
file mkdir $trial_dir $build_dir/reports
read_db $build_dir/place/placed.odb
read_sdc constraints/func.sdc
set_thread_count $threads
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Build a tree on the placed database
# This tree is thrown away. It only checks the insertion budget before the real tree is built. Trees are built only
# below the controllers' output buffers: the port nets reach nothing but the controllers' own cells, and a tree
# there would be balanced against the whole domain and add two buffer levels ahead of each controller.
set tree_nets [lmap prefix {u_clock_controller_fe u_clock_controller_core} {
  get_full_name [get_nets -of_objects [get_pins $prefix.u_clock_buffer/X]]
}]
set start [clock seconds]
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -clk_nets $tree_nets
puts "cts_trial: tree [expr {[clock seconds] - $start}] s"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
write_db $trial_dir/trial.odb

# Latest arrival of the clock's rise edge at a pin, rising there, in ns
# Only paths that start rising at the clock's port count, because the pin property arrival_max_rise takes any
# clock edge that ends rising at the pin. The project's clock tree report reads arrivals the same way.
proc late_arrival {pin source} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      set start [$path start_path]
      if {$start eq "NULL" || [$start edge] ne "^" || [get_full_name [$start pin]] ne $source} continue
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} { set latest $arrival }
    }
    $paths finish
  }
  return $latest
}

# Count the clock cells between a controller's output and a sink
proc tree_levels {pin_name root_net} {
  set levels 0
  set pin [get_pins $pin_name]
  while {$levels < 40} {
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [get_full_name $net] eq $root_net} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} break
    incr levels
    set pin [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $pin] != 1} break
  }
  return $levels
}

# Update the arrivals, which the path iterators read without updating them
sta::find_timing

# Split each sink's insertion into controller, trunk and leaf
# The controller part ends at the loads of its output buffer, the leaf is the last buffer and its wire, and the trunk
# lies between. The controller's own synchronizer flops hang on the port clock ahead of it and are not tree sinks.
set handle [open $build_dir/reports/cts_trial.txt w]
set verdict pass
foreach {clock prefix} {clk_fe u_clock_controller_fe clk_core u_clock_controller_core} {
  set output_cell [expr {[llength [get_cells -quiet $prefix.u_clock_buffer]] ? "$prefix.u_clock_buffer" : "$prefix.u_clock_mux"}]
  set output_pin [get_pins -of_objects [get_cells $output_cell] -filter "direction == output"]
  set root_net [get_full_name [get_nets -of_objects $output_pin]]
  set controller 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects $output_pin] -filter "direction == input"] {
    set arrival [late_arrival $load $clock]
    if {$arrival ne ""} { set controller [expr {max($controller, $arrival)}] }
  }
  set worst_total 0.0
  set worst_leaf 0.0
  set worst_trunk 0.0
  set earliest ""
  set sinks {}
  set memory_arrivals {}
  set unreached {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == 1"] {
    set name [get_full_name $pin]
    if {[string match "$prefix.*" $name]} continue
    set total [late_arrival $pin $clock]
    if {$total eq ""} {
      lappend unreached $name
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set driver_arrival ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      set arrival [late_arrival $input $clock]
      if {$arrival ne "" && ($driver_arrival eq "" || $arrival > $driver_arrival)} { set driver_arrival $arrival }
    }
    set leaf [expr {$driver_arrival eq "" ? 0.0 : $total - $driver_arrival}]
    set trunk [expr {$total - $controller - $leaf}]
    set worst_total [expr {max($worst_total, $total)}]
    set worst_leaf [expr {max($worst_leaf, $leaf)}]
    set worst_trunk [expr {max($worst_trunk, $trunk)}]
    if {$earliest eq "" || $total < $earliest} { set earliest $total }
    lappend sinks [list $total $name]
    if {[string match *u_macro/* $name]} { lappend memory_arrivals $total }
  }
  set line [format "cts_trial: %-8s sinks %5d controller %.3f trunk %.3f leaves %.3f insertion %.3f skew %.3f ns" \
    $clock [llength $sinks] $controller $worst_trunk $worst_leaf $worst_total [expr {$worst_total - $earliest}]]
  puts $line
  puts $handle $line
  if {[llength $memory_arrivals]} {
    set memory_arrivals [lsort -real $memory_arrivals]
    set line [format "cts_trial: %-8s memory clock pins %d arrive %.3f to %.3f ns, registers %.3f to %.3f ns" $clock \
      [llength $memory_arrivals] [lindex $memory_arrivals 0] [lindex $memory_arrivals end] $earliest $worst_total]
    puts $line
    puts $handle $line
  }

  # List the latest and earliest sinks with their depth
  set sinks [lsort -real -index 0 $sinks]
  foreach item [concat [lrange $sinks end-4 end] [lrange $sinks 0 2]] {
    lassign $item total name
    set location [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getLocation]
    set line [format "cts_trial: %-8s sink %-50s %.3f ns, %d levels, at %.0f %.0f um" $clock $name $total \
      [tree_levels $name $root_net] [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
    puts $line
    puts $handle $line
  }

  if {[llength $unreached]} {
    set line [format "cts_trial: %s %d sinks without a rise-edge arrival, first %s" $clock [llength $unreached] [lindex $unreached 0]]
    puts $line
    puts $handle $line
    set verdict fail
  }

  foreach {part value limit} [list controller $controller $budget_controller trunk $worst_trunk $budget_trunk \
                                leaves $worst_leaf $budget_leaves insertion $worst_total $insertion_limit \
                                skew [expr {$worst_total - $earliest}] $skew_limit] {
    if {$value > $limit} {
      set line [format "cts_trial: %s %s %.3f ns over its budget of %.2f ns" $clock $part $value $limit]
      puts $line
      puts $handle $line
      set verdict fail
    }
  }
}
puts $handle "cts_trial: $verdict"
close $handle
puts "cts_trial: $verdict"
