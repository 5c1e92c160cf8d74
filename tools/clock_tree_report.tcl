# Clock tree arrivals per sink

source flow/config.tcl
set database $::env(CLOCK_TREE_DB)
set mode $::env(CLOCK_TREE_MODE)
set report $::env(CLOCK_TREE_REPORT)

# Load the slow corner on the database
read_db $database
read_liberty $lib_slow
foreach master $sram_masters {
  read_liberty $sram_view_dir/$master.lib
}
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
if {[info exists ::env(CLOCK_TREE_SPEF)] && $::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef $::env(CLOCK_TREE_SPEF)
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set handle [open $report w]
puts $handle "mode $mode"

# Walk each tree from its controller mux through buffers, inverters and gates to the sinks
# Every load that is not a tree cell counts as a sink, so SRAM clock pins are included.
set tree_cell {sky130_fd_sc_hd__(clkbuf|buf|clkinv|inv|clkdlybuf|dlygate|dlclkp|sdlclkp)\w*}
foreach {domain mux_name} {clk_fe u_clock_controller_fe.u_clock_mux clk_core u_clock_controller_core.u_clock_mux} {
  set mux [$block findInst $mux_name]
  if {$mux eq "NULL"} {
    puts $handle "error $domain controller mux $mux_name not found"
    continue
  }
  set root [[$mux findITerm X] getNet]
  set nets [list $root]
  set buffers 0
  set largest 0
  set sinks {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      incr fanout
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp "^$tree_cell\$" $master]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    set largest [expr {max($largest, $fanout)}]
  }
  puts $handle "tree $domain buffers $buffers largest_fanout $largest sinks [llength $sinks] root [$root getName]"
  set mux_arrival [get_property [get_pins $mux_name/X] arrival_max_rise]
  puts $handle "controller $domain $mux_arrival"

  # Latest and earliest rising arrival at each sink
  foreach sink $sinks {
    set pin [get_pins -quiet $sink]
    if {$pin eq ""} {
      puts $handle "sink $domain $sink none none"
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq ""} { set late none }
    if {$early eq ""} { set early none }
    puts $handle "sink $domain $sink $late $early"
  }
}
close $handle
puts "clock_tree_report: $mode arrivals written to $report"
