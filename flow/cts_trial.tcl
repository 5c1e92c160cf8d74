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
# This tree is thrown away. It only checks the insertion budget before the real tree is built.
set start [clock seconds]
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable -balance_levels
puts "cts_trial: tree [expr {[clock seconds] - $start}] s"
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max

# Latest rising arrival of a clock at a pin
proc late_arrival {pin_name} {
  set latest ""
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}

# Split each sink's insertion into controller, trunk and leaf
# The controller part ends at the loads of its output mux, the leaf is the last buffer and its wire, and the trunk lies between.
set handle [open $build_dir/reports/cts_trial.txt w]
set verdict pass
foreach {clock mux} [list clk_fe_tree u_clock_controller_fe.u_clock_mux/X clk_core_tree u_clock_controller_core.u_clock_mux/X] {
  set controller 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects [get_pins $mux]] -filter "direction == input"] {
    set arrival [late_arrival [get_full_name $load]]
    if {$arrival ne ""} { set controller [expr {max($controller, $arrival)}] }
  }
  set worst_total 0.0
  set worst_leaf 0.0
  set worst_trunk 0.0
  set earliest ""
  set sinks 0
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock == 1"] {
    set name [get_full_name $pin]
    set total [late_arrival $name]
    if {$total eq ""} continue
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set driver_arrival ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      set arrival [late_arrival [get_full_name $input]]
      if {$arrival ne "" && ($driver_arrival eq "" || $arrival > $driver_arrival)} { set driver_arrival $arrival }
    }
    set leaf [expr {$driver_arrival eq "" ? 0.0 : $total - $driver_arrival}]
    set trunk [expr {$total - $controller - $leaf}]
    set worst_total [expr {max($worst_total, $total)}]
    set worst_leaf [expr {max($worst_leaf, $leaf)}]
    set worst_trunk [expr {max($worst_trunk, $trunk)}]
    if {$earliest eq "" || $total < $earliest} { set earliest $total }
    incr sinks
  }
  set line [format "cts_trial: %-13s sinks %5d controller %.3f trunk %.3f leaves %.3f insertion %.3f skew %.3f ns" \
    $clock $sinks $controller $worst_trunk $worst_leaf $worst_total [expr {$worst_total - $earliest}]]
  puts $line
  puts $handle $line
  foreach {part value limit} [list controller $controller $budget_controller trunk $worst_trunk $budget_trunk \
                                leaves $worst_leaf $budget_leaves insertion $worst_total $insertion_limit] {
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
write_db $trial_dir/trial.odb
