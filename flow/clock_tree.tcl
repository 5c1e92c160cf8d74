# Citrine-SRP clock trees

# Split sinks into two halves of equal count across the longer side of their bounding box
proc tree_halves {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Split sinks into two, four or eight groups of equal count
proc tree_groups {sinks count} {
  if {$count ni {2 4 8}} { error "clock tree: a node splits in two, four or eight, not $count" }
  set groups [list $sinks]
  while {[llength $groups] < $count} {
    set halves {}
    foreach group $groups { lappend halves {*}[tree_halves $group] }
    set groups $halves
  }
  return $groups
}

proc tree_centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Move a point out of every macro and blockage box, widened by the clearance, to the nearest edge of the box
# A group's centroid can fall on a memory or at its face, where the memory-pin buffers crowd the tracks: on
# cts-trial-6's routed tree, core_tree_1_3_5 stood at the west face of u_track_range and its net of 443 um half
# perimeter routed at 253 fF, three times the capacitance per micron of the tree's other nets, and the latest
# registers sat behind it. Points are in database units.
proc tree_clear_point {x y} {
  set block [ord::get_db_block]
  set clearance [ord::microns_to_dbu $::clock_tree_macro_clearance]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set core [$block getCoreArea]
  for {set pass 0} {$pass < 3} {incr pass} {
    set moved 0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set x0 [expr {$x0 - $clearance}]
      set y0 [expr {$y0 - $clearance}]
      set x1 [expr {$x1 + $clearance}]
      set y1 [expr {$y1 + $clearance}]
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      # The nearest edge that lies inside the core
      set best ""
      foreach {nx ny} [list $x0 $y $x1 $y $x $y0 $x $y1] {
        if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax]} continue
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $nx $ny] }
      }
      if {$best eq ""} continue
      lassign $best distance x y
      incr moved
    }
    if {!$moved} break
  }
  return [list $x $y]
}

# Add one buffer of a group at its parent's centroid, driving a net to the group
# Unless told otherwise, the place is moved clear of the macros first.
proc tree_buffer {name x y input_net {clear 1}} {
  if {$clear} { lassign [tree_clear_point $x $y] x y }
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_tree_master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# Half perimeter of the box around a group's sinks and its buffer's place, in um
proc tree_span {sinks x y} {
  set xs [concat [lmap sink $sinks {lindex $sink 1}] $x]
  set ys [concat [lmap sink $sinks {lindex $sink 2}] $y]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [ord::dbu_to_microns $span]
}

proc tree_node {name sinks input_net x y branching {split 1}} {
  # Split a leaf whose sinks spread too far into two leaves on the same net, once
  # A leaf of 14 registers spread over 975 um of wire had a 218 ps clock edge at tt, and splits repeated until
  # every leaf was narrow hung 18 leaves on one net above them, 350 fF and 0.61 ns at ss (cts-trial-6).
  if {$split && ![llength $branching] && [llength $sinks] > 1 && [tree_span $sinks $x $y] > $::clock_leaf_span} {
    set index 0
    foreach half [tree_halves $sinks] {
      tree_node ${name}_$index $half $input_net $x $y {} 0
      incr index
    }
    return
  }
  set net [tree_buffer $name $x $y $input_net]
  lassign [tree_centroid $sinks] centre_x centre_y
  if {![llength $branching]} {
    foreach sink $sinks {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    return
  }
  lappend ::clock_tree_feeds($::clock_tree_name) [list $net $centre_x $centre_y [llength $branching]]
  set index 0
  foreach group [tree_groups $sinks [lindex $branching 0]] {
    tree_node ${name}_$index $group $net $centre_x $centre_y [lrange $branching 1 end]
    incr index
  }
}

# Build a clock tree of one buffer master below a root net
# Each level splits a group's sinks into two, four or eight groups of equal count, cutting across the longer side
# at the median. Every group's buffer stands at its parent group's centroid and drives one wire to its own group,
# where its children's buffers stand, so that each net carries one wire and a few pins. Every sink then sees
# exactly one buffer per level. The tree's buffers are legalized and fixed.
proc build_clock_tree {root_net name branching} {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend sinks [list $iterm $x $y]
  }
  set ::clock_tree_name $name
  set ::clock_tree_feeds($name) {}
  lappend ::clock_tree_feeds($name) [list $root_net {*}[tree_centroid $sinks] [llength $branching]]
  lassign [tree_centroid $sinks] centre_x centre_y
  set index 0
  foreach group [tree_groups $sinks [lindex $branching 0]] {
    tree_node ${name}_$index $group $root_net $centre_x $centre_y [lrange $branching 1 end]
    incr index
  }
  puts [format "clock tree %s: %d sinks, splits %s, from (%.0f, %.0f) um" $name [llength $sinks] $branching \
    [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]

  # Legalize and fix the tree
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match ${name}_* [$inst getName]]} { $inst setPlacementStatus FIRM }
  }
}

# Hang a sink on the tree on a branch of its own
# A memory clock pin can stand 950 um from the nearest group. A branch buffer beside the last-but-one level's
# buffers of the nearest group drives the long wire, and a leaf buffer at the pin drives the pin, so that the pin
# sees as many levels as the registers and the long wire has a driver of its own. Hung on a leaf buffer at the
# group, the clk1 pins saw 0.431 ns edges at ss (review finding R3-3).
proc tree_leaf {name iterm} {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach feed $::clock_tree_feeds($name) {
    lassign $feed net x y height
    if {$height != 2} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net $x $y] }
  }
  lassign $best distance net x y
  set buffer_name "[[$iterm getInst] getName].[[$iterm getMTerm] getName]_buffer"
  set branch_net [tree_buffer ${buffer_name}_branch $x $y $net]
  set leaf_net [tree_buffer $buffer_name $pin_x $pin_y $branch_net 0]
  $iterm connect $leaf_net
  puts [format "clock tree %s: %s on %s, %.0f um from its branch buffer" $name [$iterm getName] [$net getName] \
    [ord::dbu_to_microns $distance]]
}
