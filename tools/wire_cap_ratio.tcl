# Ratio of extracted to estimated wire capacitance on a routed database
# Reads RATIO_DB (a routed database) and RATIO_SPEF (its parasitics at ss), estimates every twentieth routed signal
# net from placement on the platform's met2 figures, reads the SPEF over it, and prints the ratio of the two wire
# capacitances, over all sampled nets and over those above 50 fF extracted. The ECO's wire capacitance for the nets
# it changes (eco_wire_capacitance in flow/config.tcl) is the platform's met2 figure times this ratio.
#   RATIO_DB=build/citrine_srp/eco/eco.odb RATIO_SPEF=build/signoff/citrine_srp/parasitics/ss_100C_1v60.spef \
#     openroad -no_splash -exit tools/wire_cap_ratio.tcl

source flow/config.tcl
foreach name {RATIO_DB RATIO_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { error "wire_cap_ratio: $name names no file" }
}
read_db $::env(RATIO_DB)
read_liberty $lib_slow
foreach master $sram_masters { read_liberty $sram_view_dir/$master.lib }
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer met2
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set nets {}
set index 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {[incr index] % 20} continue
  lappend nets [$net getName]
}
estimate_parasitics -placement
set estimated [dict create]
foreach name $nets {
  set net [get_nets -quiet $name]
  if {$net ne ""} { dict set estimated $name [$net wire_capacitance $scene max] }
}
read_spef $::env(RATIO_SPEF)
set sum_estimated 0.0
set sum_extracted 0.0
set large_estimated 0.0
set large_extracted 0.0
dict for {name estimate} $estimated {
  set extracted [[get_nets $name] wire_capacitance $scene max]
  set sum_estimated [expr {$sum_estimated + $estimate}]
  set sum_extracted [expr {$sum_extracted + $extracted}]
  if {$extracted > 50e-15} {
    set large_estimated [expr {$large_estimated + $estimate}]
    set large_extracted [expr {$large_extracted + $extracted}]
  }
}
if {$sum_estimated <= 0 || $large_estimated <= 0} { error "wire_cap_ratio: no estimated wire capacitance to compare" }
puts [format "wire_cap_ratio: %d nets, extracted/estimated %.3f; over 50 fF %.3f" [dict size $estimated] \
  [expr {$sum_extracted / $sum_estimated}] [expr {$large_extracted / $large_estimated}]]
