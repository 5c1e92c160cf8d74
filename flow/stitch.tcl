# Citrine-SRP scan chain stitching

# Read the chain counts from the package
set handle [open rtl/citrine_pkg.sv]
set package_text [read $handle]
close $handle
foreach {domain parameter} {clk_fe SCAN_FE_CHAINS clk_core SCAN_CORE_CHAINS} {
  if {![regexp "parameter\\s+int\\s+$parameter\\s*=\\s*(\\d+)" $package_text -> count]} {
    error "stitch: $parameter not found in the package"
  }
  set chain_count($domain) $count
}
set port_prefix(clk_fe) scan_fe
set port_prefix(clk_core) scan_core

set block [ord::get_db_block]

# Find the net that scan_mode drives, past its port buffer if it has one
set scan_mode_net [[$block findBTerm scan_mode] getNet]
foreach iterm [$scan_mode_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq $port_buffer} {
    set scan_mode_net [[[$iterm getInst] findITerm X] getNet]
    break
  }
}

# Gather placed scan flops by their domain
# A flop's domain is the controller mux at the root of its clock net.
proc scan_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    if {[string match $::scan_controller_pattern [$cell getName]]} { return [$cell getName] }
    set clock_input [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$cell findITerm $clock_input] getNet]
  }
  return ""
}
proc domain_of_root {root} {
  set net [[[[ord::get_db_block] findInst $root] findITerm A0] getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set cell [$iterm getInst] }
    }
    set clock_input [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$cell findITerm $clock_input] getNet]
  }
  return ""
}
set flops(clk_fe) {}
set flops(clk_core) {}
set root_domain {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
  set root [scan_root $inst]
  if {![dict exists $root_domain $root]} { dict set root_domain $root [domain_of_root $root] }
  set domain [dict get $root_domain $root]
  if {$domain ni {clk_fe clk_core}} { error "stitch: [$inst getName] has no controller clock" }
  lassign [$inst getLocation] x y
  lappend flops($domain) [list $inst $x $y]
}

# Tell a synchronizer's first stage by its D input: a port, a tie cell or a flop of the other domain
foreach domain {clk_fe clk_core} {
  foreach item $flops($domain) { set domain_of([[lindex $item 0] getName]) $domain }
}
proc first_stage {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match sky130_fd_sc_hd__conb* [[$driver getMaster] getName]]} { return 1 }
    if {[info exists ::domain_of([$driver getName])] && $::domain_of([$driver getName]) ne $domain} { return 1 }
  }
  return 0
}

# Order flops along a serpentine of horizontal stripes, then cut the path into equal chains
# Stripes of about 50 um keep each hop short.
set stripe [ord::microns_to_dbu 50.0]
set chain_report {}
foreach domain {clk_fe clk_core} {
  set ordered {}
  foreach item $flops($domain) {
    lassign $item inst x y
    set row [expr {$y / $stripe}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend ordered [list $row $key $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 0 $ordered]
  set total [llength $ordered]
  set chains $chain_count($domain)
  set length [expr {int(ceil(double($total) / $chains))}]
  if {$length > $::scan_max_chain} {
    error "stitch: $domain needs $length flops a chain in $chains chains, over $::scan_max_chain"
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lmap item [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {lindex $item 2}]
    if {![llength $members]} { error "stitch: $domain chain $chain is empty" }

    # End the chain on a reset flop that is no synchronizer's first stage
    # The scan output then leaves reset known, and no chain ends on a first stage.
    set last [expr {[llength $members] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      set member [lindex $members $index]
      if {![first_stage $member $domain] && ([$member findITerm RESET_B] ne "NULL" || [$member findITerm SET_B] ne "NULL")} break
    }
    if {$index < 0} {
      for {set index $last} {$index >= 0 && [first_stage [lindex $members $index] $domain]} {incr index -1} {}
    }
    if {$index < 0} { error "stitch: $domain chain $chain holds only synchronizer first stages" }
    if {$index != $last} {
      set moved [lindex $members $index]
      set members [lreplace $members $index $index]
      lappend members $moved
    }

    # Connect the scan input port to the first flop
    set in_net [$block findNet "$port_prefix($domain)_in\[$chain\]"]
    if {$in_net eq "NULL"} {
      set in_net [[$block findBTerm "$port_prefix($domain)_in\[$chain\]"] getNet]
    }
    [[lindex $members 0] findITerm SCD] connect $in_net

    # Connect each flop's output to the next flop's scan input
    for {set index 1} {$index < [llength $members]} {incr index} {
      set previous [[[lindex $members [expr {$index - 1}]] findITerm Q] getNet]
      [[lindex $members $index] findITerm SCD] connect $previous
    }

    # Drive the scan output port from the last flop through its port buffer
    set out_net [[$block findBTerm "$port_prefix($domain)_out\[$chain\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set last_q [[[lindex $members end] findITerm Q] getNet]

    # Hold the scan output low outside test mode
    # In functional mode the last flop may load memory read data, which is unknown until the first read, so the
    # port follows the chain only while scan_mode is high and otherwise stays low, as the RTL's tie gives it.
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1] "scan_out_gate_${domain}_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_${domain}_$chain"]
    [$gate findITerm A] connect $last_q
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm X] connect $gated
    lassign [[lindex $members end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set last_q $gated
    if {$driver ne "" && [[$driver getMaster] getName] eq "sky130_fd_sc_hd__buf_2"} {
      set input [$driver findITerm A]
      $input disconnect
      $input connect $last_q
    } else {
      if {$driver ne ""} { [$driver findITerm [expr {[$driver findITerm LO] ne "NULL" ? "LO" : "X"}]] disconnect }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_${domain}_$chain"]
      [$buffer findITerm A] connect $last_q
      [$buffer findITerm X] connect $out_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    lappend chain_report [list $domain $chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
  puts "stitch: $domain $total flops in $chains chains of at most $length"
}

# Write the chain list for the checks
set handle [open $build_dir/reports/scan_chains.txt w]
foreach item $chain_report {
  puts $handle [join $item " "]
}
close $handle
