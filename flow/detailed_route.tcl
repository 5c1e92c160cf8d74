# Citrine-SRP detailed routing, antenna repair and fill

source flow/config.tcl
source flow/views.tcl
set route_dir $build_dir/route
file mkdir $route_dir $build_dir/reports
set_thread_count $threads
set route_args [list -droute_end_iter $drt_iterations -verbose 1]

# Route signals and clocks on met1 to met4
# The first route is kept, so that a later failure restarts from it.
if {[file exists $route_dir/detailed.odb] && [file exists $route_dir/detailed.sha]
    && [exec cat $route_dir/detailed.sha] eq [exec sha256sum $route_dir/global.odb $route_dir/route.guide]} {
  read_db $route_dir/detailed.odb
  puts "detailed_route: first route read from detailed.odb"
} else {
  read_db $route_dir/global.odb
  read_guides $route_dir/route.guide
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set start [clock seconds]
  detailed_route {*}$route_args -output_drc $build_dir/reports/detailed_route_drc.rpt
  puts "detailed_route: route [expr {[clock seconds] - $start}] s"
  write_db $route_dir/detailed.odb
  exec sha256sum $route_dir/global.odb $route_dir/route.guide > $route_dir/detailed.sha
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1

# Protect the gates of long nets on the real wires, and route the diodes
# The memories' input pins carry an antenna gate area in their run-time views, so their nets are repaired too.
# On detailed wires repair_antennas takes one iteration: further ones see the same wires and add diodes again,
# which gave 6,421 diodes for 931 nets (runs/route-3.rst).
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $build_dir/reports/detailed_route_antenna_$round.rpt]
  puts "detailed_route: antenna round $round, $violations nets in violation"
  if {$violations == 0} break
  set start [clock seconds]
  repair_antennas -iterations 1 -ratio_margin $antenna_margin

  # Take the wires off the nets of the pins that an earlier attempt could not reach
  # The incremental route finds no access point for a pin whose net kept its wires and is ripped up later
  # (DRT-1231); routed afresh, such a net gets its access points computed with the rest.
  set pins_file $route_dir/reroute_pins.txt
  if {[file exists $pins_file]} {
    set block [ord::get_db_block]
    foreach pin [split [string trim [exec cat $pins_file]] \n] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "detailed_route: no cell for the pin $pin" }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} { error "detailed_route: no pin $pin" }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "detailed_route: wires of [$net getName] taken off for $pin"
      }
    }
  }
  detailed_route {*}$route_args -output_drc $build_dir/reports/detailed_route_drc_$round.rpt
  puts "detailed_route: antenna round $round [expr {[clock seconds] - $start}] s"
  write_db $route_dir/antenna_$round.odb
}
set violations [check_antennas -report_file $build_dir/reports/detailed_route_antenna.rpt]
puts "detailed_route: $violations nets in antenna violation after repair"

# Fill the rows with decap and filler cells
# The tie cells' padding serves legalisation only, so it is cleared before the check with fill in the rows.
filler_placement [concat $decap_cells $filler_cells]
global_connect
set_placement_padding -masters $tie_cell -left 0 -right 0
check_placement -verbose
foreach net {vccd1 vssd1} {
  if {![check_power_grid -net $net]} { error "detailed_route: $net does not reach every cell" }
}

write_db $route_dir/routed.odb
