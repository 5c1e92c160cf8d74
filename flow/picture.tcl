# Citrine-SRP placed DEF for the picture

source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_view_dir/$master.lef
}
read_db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$build_dir/place/placed.odb"}]
write_def $build_dir/reports/placed.def
