# Citrine-SRP functional ECO on the released database
# BUILD_DIR names the ECO's build folder and RELEASE_DB the released final database. The edit comes from
# flow/eco1_patch.py; this stage applies it, places the new cells among locked ones, repairs hold on the new paths
# and writes the database and guides that flow/eco_route.tcl routes.

source flow/config.tcl
set view_corners {slow fast}
source flow/views.tcl
source flow/eco1_config.tcl
set eco_dir $build_dir/eco
file mkdir $eco_dir $build_dir/reports
read_db $::env(RELEASE_DB)
set block [ord::get_db_block]
set_thread_count $threads
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -signal -resistance $eco_wire_resistance -capacitance $eco_wire_capacitance
set_wire_rc -clock -layer met4
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $tie_cell -left 1 -right 1

# Note every cell's master and place before the edit
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# Count signal inputs without a net, which the edit must not add to
proc open_inputs {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { incr count }
    }
  }
  return $count
}
set open_before [open_inputs]

# Apply the edit on incremental global routing
global_route -start_incremental
source $build_dir/patch/edit.tcl
puts "eco1: [llength $eco1_new_cells] cells added, [llength $eco1_removed_cells] removed"
set open_after [open_inputs]
puts "eco1: $open_before signal inputs without a net before the edit, $open_after after"
if {$open_after > $open_before} { error "eco1: the edit left [expr {$open_after - $open_before}] inputs open" }

# Start each new cell at the middle of the placed cells on its nets
# Registers start at their sibling's place. A cell whose nets reach only new cells waits for a later pass, so that
# no cell is pulled toward the unplaced ones at the origin.
set new_cells {}
set started {}
set new_set {}
foreach name $eco1_new_cells {
  set inst [$block findInst $name]
  lappend new_cells $inst
  dict set new_set $inst 1
  if {[string match *_reg $name]} { dict set started $inst 1 }
}
for {set pass 0} {$pass < 20 && [dict size $started] < [llength $new_cells]} {incr pass} {
  set placed_now {}
  foreach inst $new_cells {
    if {[dict exists $started $inst]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst} continue
        if {[dict exists $new_set $cell] && ![dict exists $started $cell]} continue
        lassign [$cell getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      lappend placed_now $inst
    }
  }
  foreach inst $placed_now { dict set started $inst 1 }
}
if {[dict size $started] < [llength $new_cells]} {
  error "eco1: [expr {[llength $new_cells] - [dict size $started]}] new cells have no placed neighbour"
}

# Take fill and decap cells out around the new cells only
set fill_masters [concat $decap_cells $filler_cells]
set reach_x [ord::microns_to_dbu $eco1_fill_reach_x]
set reach_y [ord::microns_to_dbu $eco1_fill_reach_y]
set boxes {}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lappend boxes [list [expr {$x - $reach_x}] [expr {$y - $reach_y}] [expr {$x + $reach_x}] [expr {$y + $reach_y}]]
}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] < 0} continue
  lassign [$inst getLocation] x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "eco1: $fill_removed fill and decap cells taken out around the new cells"

# Legalise the new cells with every other cell locked
set start_places {}
foreach inst $new_cells {
  dict set start_places $inst [$inst getLocation]
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $new_set $inst]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  if {[lrange [dict get $before $name] 0 2] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} { incr moved }
}
puts "eco1: $moved released cells moved or resized by legalisation"
set largest 0
set total 0
foreach inst $new_cells {
  lassign [dict get $start_places $inst] x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set total [expr {$total + $distance}]
  if {$distance > $largest} { set largest $distance }
}
puts [format "eco1: new cells legalised within %.1f um of their start, %.1f um on average" \
  [ord::dbu_to_microns $largest] [ord::dbu_to_microns [expr {$total / [llength $new_cells]}]]]
if {$moved > 0} { error "eco1: legalisation moved released cells" }

# Repair slew and load on the nets that new cells drive
# Every released cell and net is held with the database's do-not-touch flag, so that repair_design can only size
# new cells and buffer their nets; it refuses to buffer a net with a held load (RSZ-3006). Its buffers join the new
# cells and are legalised like them.
proc read_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::view_corners {
    read_spef -corner $corner $::eco_dir/release_$corner.spef
  }
}
set new_nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set new_nets [[$iterm getNet] getName] 1 }
  }
}
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
proc adopt_new_cells {names_before} {
  # Take the cells that a repair created into the new cells, whatever names the tool gave them
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $names_before [$inst getName]]} {
      lappend ::eco1_new_cells [$inst getName]
      lappend ::new_cells $inst
      dict set ::new_set $inst 1
      incr count
    }
  }
  return $count
}
proc cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
  return $names
}
set names_before [cell_names]
read_parasitics
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en scan_mode}]
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
set repair_cells [adopt_new_cells $names_before]
puts "eco1: repair_design added $repair_cells cells on the new nets"
foreach inst [$block getInsts] {
  if {![dict exists $new_set $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
read_parasitics
# Put a buffer ahead of the new loads of a released net that they push over a limit
# Such a net keeps its released loads on its released driver, and the buffer takes the new ones.
proc new_cell_violations {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set nets {}
  foreach line [split [exec cat $file] \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      if {[dict exists $::new_set [sta::sta_to_db_inst [get_cells -of_objects $load]]]} { lappend loads $load }
    }
    if {[llength $loads]} { dict set nets [get_full_name $net] [list $net $loads] }
  }
  return $nets
}
set isolated 0
set names_before [cell_names]
dict for {name item} [new_cell_violations $build_dir/reports/eco1_electrical.txt] {
  lassign $item net loads
  if {[dict exists $new_nets $name]} continue
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  incr isolated
  insert_buffer -buffer_cell $eco1_isolation_buffer -net $net -load_pins $loads \
    -location [list [ord::dbu_to_microns [expr {$sum_x / [llength $loads]}]] [ord::dbu_to_microns [expr {$sum_y / [llength $loads]}]]] \
    -buffer_name eco1_isolation_$isolated -net_name eco1_isolation_net_$isolated
}
adopt_new_cells $names_before
puts "eco1: $isolated released nets over a limit get a buffer ahead of their new loads"
if {$isolated > 0} {
  foreach inst [$block getInsts] {
    if {![dict exists $new_set $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  read_parasitics
}
set over [dict size [new_cell_violations $build_dir/reports/eco1_electrical_repaired.txt]]
puts "eco1: $over nets with new loads over a slew or load limit after the repair"

# Repair hold on the new paths with delay cells on new nets
# Every net is estimated from placement first, so that the new nets have parasitics, and the released wires'
# extraction then replaces the estimates of the nets that it holds. Sign-off extracts the routed result.
source flow/timing_report.tcl
timing_report $build_dir/reports/eco1_timing_placed.txt
proc new_endpoints {} {
  # Data inputs of new registers, and register inputs on nets that new cells drive
  set pins {}
  foreach name $::eco1_new_cells {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$inst getMaster] isSequential]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal] && [[[$other getInst] getMaster] isSequential]} {
            lappend pins "[[$other getInst] getName]/[[$other getMTerm] getName]"
          }
        }
      }
    }
  }
  return [lsort -unique $pins]
}
set delay_cells 0
foreach corner_mode {func shift} {
  if {$corner_mode eq "shift"} {
    read_sdc constraints/shift.sdc
    set_propagated_clock [all_clocks]
  }
  for {set pass 1} {$pass <= $eco1_hold_passes} {incr pass} {
    set short {}
    foreach pin_name [new_endpoints] {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq "" || [get_property $pin direction] ne "input"} continue
      if {[lsearch -exact {CLK RESET_B SET_B SCE} [get_property $pin lib_pin_name]] >= 0} continue
      set path [find_timing_paths -to $pin -path_delay min -corner fast]
      if {$path eq ""} continue
      set slack [get_property $path slack]
      if {$slack < $hold_margin} { lappend short [list $pin_name $slack] }
    }
    puts "eco1: $corner_mode hold pass $pass, [llength [new_endpoints]] new endpoints, [llength $short] under [expr {$hold_margin * 1000}] ps: $short"
    if {![llength $short]} break
    set names_before [cell_names]
    foreach item $short {
      set pin [get_pins [lindex $item 0]]
      set net [get_nets -of_objects $pin]
      incr delay_cells
      insert_buffer -buffer_cell $eco1_hold_cell -net $net -load_pins $pin \
        -buffer_name eco1_hold_$delay_cells -net_name eco1_hold_net_$delay_cells
    }
    adopt_new_cells $names_before
    foreach inst [$block getInsts] {
      if {![dict exists $new_set $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    read_parasitics
  }
}
puts "eco1: $delay_cells delay cells added for hold"
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_parasitics
timing_report $build_dir/reports/eco1_timing_repaired.txt

# Route again every net that touches a new cell or a changed pin
global_route -end_incremental
set touched [dict create]
foreach name $eco1_new_cells {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach name $eco1_rerouted_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set touched $name $net }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
set handle [open $eco_dir/eco_nets_1.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle
puts "eco1: [dict size $touched] nets to route, $rerouted of them had wires"
write_guides $eco_dir/eco_1.guide
write_db $eco_dir/eco_placed_1.odb
