# Citrine-SRP scan flop replacement

source flow/config.tcl
source flow/views.tcl
set scan_dir $build_dir/scan
file mkdir $scan_dir $build_dir/reports

read_verilog $build_dir/synth/$design.v
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# Find the controllers by their output mux
set controllers {}
foreach inst [$block getInsts] {
  if {[string match $scan_controller_pattern [$inst getName]]} {
    lappend controllers [$inst getName]
  }
}
if {[llength $controllers] != 2} {
  error "expected two clock controllers, found [llength $controllers]: $controllers"
}

# Name each controller's domain from the port that feeds its functional input
set domain_of_mux {}
foreach mux_name $controllers {
  set mux [$block findInst $mux_name]
  set net [[$mux findITerm A0] getNet]
  set port ""
  for {set depth 0} {$depth < 8 && $port eq ""} {incr depth} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set cell [$driver getInst]
    set clock_input [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$cell findITerm $clock_input] getNet]
  }
  dict set domain_of_mux $mux_name $port
}
puts "scan: controllers [dict get $domain_of_mux]"

# Trace a flop's clock back through buffers and gates to a controller mux
proc clock_domain {inst} {
  global domain_of_mux
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "port:[join [lmap bterm [$net getBTerms] {$bterm getName}]]" }
    set cell [$driver getInst]
    if {[dict exists $domain_of_mux [$cell getName]]} {
      return [dict get $domain_of_mux [$cell getName]]
    }
    set clock_input [expr {[$cell findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$cell findITerm $clock_input] getNet]
  }
  return ""
}

# Load the scan masters
set twin_of $scan_twins
foreach {functional scan} $scan_twins {
  if {[$db findMaster $scan] eq "NULL"} { error "scan master $scan not found" }
}
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# Replace every functional flop outside the controllers by its scan twin
# The masters differ in pins, so each flop is rebuilt under its own name and reconnected.
set counts {}
set skipped {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twin_of $master]} continue
  set domain [clock_domain $inst]
  if {$domain ni {clk_fe clk_core}} {
    dict lappend skipped $domain [$inst getName]
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $twin_of $master]] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  dict incr counts $domain
}

# Report flops by domain
set handle [open $build_dir/reports/scan_flops.txt w]
foreach domain {clk_fe clk_core} {
  set line "scan: $domain [dict get $counts $domain] scan flops"
  puts $line
  puts $handle $line
}
dict for {domain names} $skipped {
  set line "scan: left unscanned on [expr {$domain eq "" ? "no clock" : $domain}]: [llength $names]"
  puts $line
  puts $handle $line
  foreach name $names { puts $handle "  $name" }
}
close $handle

# Only the controllers' own flops may stay functional
set prefixes [lmap mux_name $controllers {string range $mux_name 0 [string last . $mux_name]}]
dict for {domain names} $skipped {
  foreach name $names {
    set own [llength [lmap prefix $prefixes {expr {[string first $prefix $name] == 0 ? 1 : [continue]}}]]
    if {!$own} { error "flop $name is outside the controllers and has no controller clock ($domain)" }
  }
}

write_db $scan_dir/$design.odb
