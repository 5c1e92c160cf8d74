# Citrine-SRP placement picture data

source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_view_dir/$master.lef
}
read_db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$build_dir/place/placed.odb"}]
set block [ord::get_db_block]

# Write the die, every macro and every placed cell with its unit
# A cell's unit is the first level of its name. Cells that synthesis or repair named freely have none.
proc microns {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.2f [ord::dbu_to_microns $value]}]
}
set handle [open $build_dir/reports/placed_cells.txt w]
puts $handle "die [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {![$inst isPlaced]} continue
  set name [$inst getName]
  if {[$master isBlock]} {
    puts $handle "macro [lindex [split $name .] 0] [microns [$inst getBBox]]"
  } else {
    set unit [expr {[regexp {^(u_[a-z0-9_]+)\.} $name -> prefix] ? $prefix : "-"}]
    puts $handle "cell $unit [microns [$inst getBBox]]"
  }
}
close $handle
puts "picture: cells written"
