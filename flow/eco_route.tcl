# Citrine-SRP ECO route: the nets that an ECO round touched, its antennas and fill
# Reads the round's legalised database (flow/eco.tcl), in which only the touched nets have lost their wires, and
# routes them on the round's guides, with the nets of the pins listed in eco_reroute_pins_ROUND.txt as well.
# ECO_FULL_ROUTE=1 takes every net's wires off first and routes the whole block again (flow/eco_route.sh).
source flow/config.tcl
source flow/views.tcl
set eco_dir $build_dir/eco
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round < 1 || $round > $eco_rounds} { error "eco_route: round $round is not one of 1 to $eco_rounds" }
set full [expr {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE) eq "1"}]
set tag [expr {$round == 1 ? "eco" : "eco$round"}]
set output_db $eco_dir/eco_$round.odb
file delete -force $output_db

if {!$eco_enabled} {
  set input_db [expr {$round == 1 ? "$build_dir/route/routed.odb" : "$eco_dir/eco_[expr {$round - 1}].odb"}]
  file copy -force $input_db $output_db
  puts "eco_route: off, routed database passed through"
  exit
}
read_db $eco_dir/eco_placed_$round.odb
read_guides $eco_dir/eco_$round.guide
set_thread_count $threads
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]
source flow/eco_cells.tcl

# The whole block again, on request
# The changed nets alone, with their row neighbours, were once rerouted on signoff-3's routes, and the router stopped
# in its first iteration with DRT-1231 (a pin without an access point) on a register whose cell, neighbours and net
# had not changed; the session ended with it, so the error can't be caught in the same run. With every wire taken
# off, the router computes its pin access on the cells alone, as in the first detailed route.
if {$full} {
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "eco_route: round $round, every net routed again ($rerouted nets)"
} else {
  # Take the wires off the nets of the pins that an earlier attempt could not reach
  set pins_file $eco_dir/eco_reroute_pins_$round.txt
  if {[file exists $pins_file]} {
    foreach pin [split [string trim [exec cat $pins_file]] \n] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "eco_route: no cell for the pin $pin" }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} { error "eco_route: no pin $pin" }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco_route: wires of [$net getName] taken off for $pin"
      }
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  puts "eco_route: round $round, $unrouted nets to route, the others keep their wires"
}

# Count the violations that a route leaves in its report
proc route_violations {report} {
  if {![file exists $report]} { error "eco_route: the router wrote no report $report" }
  set count 0
  foreach line [split [exec cat $report] \n] {
    if {[string match "violation type:*" $line]} { incr count }
  }
  return $count
}

set route_args [list -droute_end_iter $drt_iterations -verbose 1]
set start [clock seconds]
set report $build_dir/reports/${tag}_drc.rpt
detailed_route {*}$route_args -output_drc $report
set violations [route_violations $report]
puts "eco_route: detailed route [expr {[clock seconds] - $start}] s, $violations violations"
if {$violations > 0} { error "eco_route: the route left $violations violations" }
write_db $eco_dir/eco_routed_$round.odb

# Repair the antennas that the new wires break, as after the first detailed route
# One round left 2 of 16 nets in violation in signoff-4, so rounds go on until none is left or the rounds run out.
for {set pass 1} {$pass <= $eco_antenna_rounds} {incr pass} {
  set antennas [check_antennas -report_file $build_dir/reports/${tag}_antenna_$pass.rpt]
  puts "eco_route: antenna round $pass, $antennas nets in violation"
  if {$antennas == 0} break
  set start [clock seconds]
  repair_antennas -iterations 1 -ratio_margin $antenna_margin
  set report $build_dir/reports/${tag}_drc_$pass.rpt
  detailed_route {*}$route_args -output_drc $report
  set violations [route_violations $report]
  puts "eco_route: antenna round $pass [expr {[clock seconds] - $start}] s, $violations violations"
  if {$violations > 0} { error "eco_route: antenna round $pass left $violations route violations" }
}
set antennas [check_antennas -report_file $build_dir/reports/${tag}_antenna.rpt]
puts "eco_route: $antennas nets in antenna violation after repair"

# The controllers' cells again: in signoff-5, u_clock_controller_core.u_scan_gate.u_cell was fixed in the
# legalised database and placed, at the same spot, in the ECO's result, after the route and antenna repair, and
# check_floorplan failed on it.
fix_controller_cells "after the antenna repair"

# Fill the rows again
# The tie cells' padding serves legalisation only, so it is cleared before the check with fill in the rows.
filler_placement [concat $decap_cells $filler_cells]
global_connect
set_placement_padding -masters $tie_cell -left 0 -right 0
check_placement -verbose
foreach net {vccd1 vssd1} {
  if {![check_power_grid -net $net]} { error "eco_route: $net does not reach every cell" }
}

# Slack on the rerouted wires is left to sign-off, which extracts the final layout itself.
write_db $output_db
