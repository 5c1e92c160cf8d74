# Citrine-SRP clock tree balance on extracted parasitics

# Delay the early leaves of a tree with a cell ahead of their buffer
# The wires from a group's centroid to its groups differ in length, so a level's buffers drive different loads
# (0.338 to 0.565 ns a stage at ss on one routed tree) and clk_core's registers arrived 0.61 ns apart
# (runs/cts-trial-6.rst); a smaller master on the fast buffers closed only 0.09 ns of it. The target is the
# tree's latest sink, raised by the tree's lift, less a margin. Each leaf whose latest sink arrives more than the
# threshold before it gets the longest delay cell that does not exceed its shortfall, so that no leaf passes the
# target: the nearest cell overshot it and put clk_core 0.016 ns over its insertion limit (eco-trial-2). The
# resizer places the cell beside the leaf and keeps the parasitics in step (cells added through the database
# stopped the next repair with EST-0104); a leaf delayed in an earlier round is left as it is. The leaf keeps its
# master, so its sinks' edges do not change. Leaves are the tree's last level and the extra buffers named in
# leaf_patterns. Returns the number of cells added.
proc delay_clock_leaves {name levels leaf_patterns cells margin threshold lift} {
  set leaves {}
  foreach inst [get_cells -quiet [concat ${name}_* $leaf_patterns]] {
    set full [get_full_name $inst]
    # An earlier round's delay cells are no leaves: their load is the leaf buffer's input, a stage ahead of the
    # registers, and counted as leaves they drew a second delay cell each in the second round (eco-trial-2).
    if {[string match *_delay* $full]} continue
    if {[string match ${name}_* $full] &&
        [llength [lsearch -all [split [string range $full [string length $name] end] ""] _]] < $levels} continue
    set output [get_pins -of_objects $inst -filter "direction==output"]
    set latest ""
    foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} { set latest $arrival }
    }
    if {$latest ne ""} { lappend leaves [list $inst $latest] }
  }
  set target [expr {[tcl::mathfunc::max {*}[lmap item $leaves {lindex $item 1}]] + $lift - $margin}]
  set added 0
  foreach item $leaves {
    lassign $item inst latest
    set shortfall [expr {$target - $latest}]
    if {$shortfall <= $threshold} continue
    set best ""
    foreach {master delay} $cells {
      if {$delay <= $shortfall && ($best eq "" || $delay > [lindex $best 1])} { set best [list $master $delay] }
    }
    if {$best eq ""} continue
    set leaf [sta::sta_to_db_inst $inst]
    set driver [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match "[$leaf getName]_delay*" [[$driver getInst] getName]]} continue
    lassign [$leaf getLocation] x y
    insert_buffer -buffer_cell [lindex $best 0] -load_pins [get_pins -of_objects $inst -filter "direction==input"] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name "[$leaf getName]_delay" \
      -net_name "[$leaf getName]_delay_net"
    incr added
  }
  puts [format "clock balance %s: %d of %d leaves delayed towards %.3f ns" $name $added [llength $leaves] $target]
  return $added
}
