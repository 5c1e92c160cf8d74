# Citrine-SRP layout picture

source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_view_dir/$master.lef
}
read_db [expr {[info exists ::env(PICTURE_DB)] ? $::env(PICTURE_DB) : "$build_dir/place/placed.odb"}]

# Save the whole die with supplies hidden
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::fit
gui::save_image $build_dir/reports/placed.png 1600
exit
