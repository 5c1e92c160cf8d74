# Citrine-SRP clock trees

source flow/config.tcl
set view_corners {slow fast}
source flow/views.tcl
set cts_dir $build_dir/cts
file mkdir $cts_dir $build_dir/reports
read_db $build_dir/place/placed.odb
read_sdc constraints/func.sdc
set_thread_count $threads
set block [ord::get_db_block]

# Wire models and layers
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1

# Take the memory clock pins off their nets
# The tree builder would give the memories a macro tree of their own, clocked well before the registers. They are
# hung on the register trees once those are built.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk0 clk1}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend memory_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $memory_pins] memory clock pins taken off their nets"

# Buffer each clock port ahead of its controllers
# Each port reaches its controller's flops and clock gates over a wire of up to 1.4 mm. The buffer stands at the
# port, inside the core, and drives that wire; the tree below each controller is built as before.
set core_box [$block getCoreArea]
set port_buffer_master [[ord::get_db] findMaster $clock_port_buffer]
foreach port {clk_fe clk_core scan_clk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax] - [ord::microns_to_dbu 10.0])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax] - [ord::microns_to_dbu 5.0])}]
  set buffer [odb::dbInst_create $block $port_buffer_master ${port}_port_buffer]
  set net [odb::dbNet_create $block ${port}_port_buffer_net]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s buffered at (%.1f, %.1f) um" $port [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Build a tree below each controller's output buffer
# The port nets reach only the controllers' own cells, so no tree is built there.
set tree_roots {}
foreach prefix {u_clock_controller_fe u_clock_controller_core} {
  lappend tree_roots [[[$block findInst $prefix.u_clock_buffer] findITerm X] getNet]
}
set tree_nets [lmap net $tree_roots {$net getName}]
set start [clock seconds]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels -clk_nets $tree_nets
puts "cts: tree [expr {[clock seconds] - $start}] s"

# Put the registers that the tree builder hung on a net of buffers behind a leaf buffer of their own
# The builder leaves a cluster of one or two registers on the net that feeds the leaf buffers: one such net drove
# eleven leaf buffers, a dummy load and two registers, whose clock edge was 267 ps at tt against 150 ps (28 pins in
# all), and another register on such a net arrived 0.63 ns before the mean of the port registers at ss (signoff-3).
# Each of those registers now sits behind a buffer of the same master as its siblings' leaf buffers, at the
# registers' centroid, so that it sees the same number of levels as they do. The builder's dummy loads
# (clkload*), buffers or inverters that drive nothing, stay where they are and count as no tree buffer: counted
# as one, they made a first version buffer whole leaf clusters again, 0.37 ns later than their siblings.
proc is_tree_buffer {iterm} {
  set inst [$iterm getInst]
  if {![string match sky130_fd_sc_hd__clkbuf* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} {
    return 0
  }
  set output [[$inst findITerm X] getNet]
  expr {$output ne "NULL" && [llength [$output getITerms]] > 1}
}
proc leaf_stray_sinks {root_net} {
  set block [ord::get_db_block]
  set count 0
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffers {}
    set strays {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[is_tree_buffer $iterm]} {
        lappend buffers [$iterm getInst]
        set output_net [[[$iterm getInst] findITerm X] getNet]
        if {$output_net ne "NULL"} { lappend pending $output_net }
      } elseif {![string match clkload* [[$iterm getInst] getName]]} {
        lappend strays $iterm
      }
    }
    if {![llength $buffers] || ![llength $strays]} continue
    set sum_x 0
    set sum_y 0
    foreach iterm $strays {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set master [[lindex $buffers 0] getMaster]
    set name "clkbuf_stray_[$net getName]"
    set buffer [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block "${name}_net"]
    $new_net setSigType CLOCK
    foreach iterm $strays {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $new_net
    $buffer setLocation [expr {$sum_x / [llength $strays]}] [expr {$sum_y / [llength $strays]}]
    $buffer setPlacementStatus PLACED
    incr count [llength $strays]
  }
  return $count
}
foreach net $tree_roots {
  puts "cts: [leaf_stray_sinks $net] registers below [$net getName] moved behind a leaf buffer of their own"
}

# Find the last buffers of a tree, those that drive registers, each with its level below the root (the root's
# own driver is level 0)
proc leaf_buffers {root_net} {
  set leaves {}
  set pending [list [list $root_net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net level
    set pending [lrange $pending 1 end]
    set drives_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sky130_fd_sc_hd__clkbuf* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set output_net [[$inst findITerm X] getNet]
        if {$output_net ne "NULL"} { lappend pending [list $output_net [expr {$level + 1}]] }
      } else {
        set drives_register 1
      }
    }
    if {$drives_register} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend leaves [list [$iterm getInst] $level] }
      }
    }
  }
  return $leaves
}

# Hang each memory clock pin on its own buffer beside it, fed like the nearest leaf buffer of its tree
# The memory then sees the same number of levels as the registers around it. Only the leaves at the tree's full
# depth count: the builder also leaves a few buffers that drive registers one level higher, and the nearest leaf
# of u_track_alt's clk0 was one of them, so that pin was clocked 0.29 ns before the earliest register and alone
# set clk_core's skew at 0.852 ns (runs/cts-trial-5.rst).
set buffer_master [[ord::get_db] findMaster $clock_memory_buffer]
foreach item $memory_pins {
  lassign $item iterm net_name
  set root_net [$block findNet $net_name]
  set leaves [leaf_buffers $root_net]
  if {![llength $leaves]} { error "cts: no leaf buffer found below $net_name" }
  set depth [tcl::mathfunc::max {*}[lmap leaf $leaves {lindex $leaf 1}]]
  set leaves [lmap leaf $leaves {expr {[lindex $leaf 1] == $depth ? [lindex $leaf 0] : [continue]}}]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} { set nearest $leaf; set best $distance }
  }
  set feed [[$nearest findITerm A] getNet]
  set name "[[$iterm getInst] getName].[[$iterm getMTerm] getName]_buffer"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s fed from %s (level %d), %.0f um from its leaf" $name [$nearest getName] $depth \
    [ord::dbu_to_microns $best]]
}

# Delay the scan clock on its way into the front-end controller
# In shift both trees carry scan_clk, and the front-end tree, with a third of the sinks, reached its registers
# about 1.2 ns before the core tree did (at ss, medians 3.856 and 5.052 ns), so scan_clk's skew in shift was
# 1.557 ns against 0.6 ns. Delay cells between the front-end scan clock gate and its mux's scan input delay that
# tree in shift only: in func and capture the mux takes the functional clock. The delay is fixed by the cells,
# not measured here: a placement that moves either tree by more than about 0.1 ns needs other cells.
set delay_net [[[$block findInst u_clock_controller_fe.u_clock_mux] findITerm A1] getNet]
set mux_iterm [[$block findInst u_clock_controller_fe.u_clock_mux] findITerm A1]
lassign [[$block findInst u_clock_controller_fe.u_clock_mux] getLocation] mux_x mux_y
set index 0
foreach master_name $shift_fe_delay_cells {
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] fe_scan_clock_delay_$index]
  set net [odb::dbNet_create $block fe_scan_clock_delay_${index}_net]
  $net setSigType CLOCK
  $mux_iterm disconnect
  [$delay findITerm A] connect $delay_net
  [$delay findITerm X] connect $net
  $mux_iterm connect $net
  set delay_net $net
  $delay setLocation $mux_x $mux_y
  $delay setPlacementStatus PLACED
  $delay setDoNotTouch 1
  incr index
}
puts "cts: $index delay cells on the front-end controller's scan clock: $shift_fe_delay_cells"

# Legalize the tree and connect its supplies
detailed_placement
global_connect
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Read the constraints again with the tree in place
# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
source constraints/func.sdc
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup at the slow corner and hold at the fast one
# Case analysis holds the test controls in every mode, so repair would leave their nets alone, scan_en with about
# 9,900 loads on one port buffer. They are released for this repair only.
set start [clock seconds]
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
repair_timing -setup -setup_margin $cts_setup_margin -max_passes 10 -repair_tns 50
repair_timing -hold -hold_margin $hold_margin -max_utilization 70
puts "cts: repair [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Stop on a cell that the grid does not reach
foreach net {vccd1 vssd1} {
  if {![check_power_grid -net $net]} { error "cts: $net does not reach every cell" }
}

# Report slack per clock
source flow/timing_report.tcl
timing_report $build_dir/reports/cts_timing.txt

write_db $cts_dir/cts_func.odb
