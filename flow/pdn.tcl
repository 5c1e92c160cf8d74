# Citrine-SRP power grid

source flow/config.tcl
source flow/views.tcl
set pdn_dir $build_dir/pdn
file mkdir $pdn_dir $build_dir/reports
read_db $build_dir/floorplan/$design.odb

# Connect cells, taps and memories to the block supplies
add_global_connection -net vccd1 -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -pin_pattern {^VPB$}
add_global_connection -net vccd1 -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -pin_pattern {^VNB$}
add_global_connection -net vssd1 -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power vccd1 -ground vssd1

# Standard cell grid
# Rails on met1, vertical straps on met4 in the bands and channels, horizontal met5 over everything.
# The block's supply pins are the straps where they meet the die edge.
define_pdn_grid -name core_grid -voltage_domains Core -pins {met4 met5}
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}] -extend_to_boundary
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# Memory grid
# The core grid's met5 straps run on across the macros, and this grid drops their vias onto each macro's own met4 ring.
define_pdn_grid -name sram_grid -voltage_domains Core -macro -cells $sram_masters \
  -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# Check every supply reaches the grid
set handle [open $build_dir/reports/pdn.txt w]
foreach net {vccd1 vssd1} {
  set result [check_power_grid -net $net]
  puts "pdn: $net check_power_grid $result"
  puts $handle "$net check_power_grid $result"
}
close $handle

write_db $pdn_dir/$design.odb
