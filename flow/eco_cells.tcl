# Citrine-SRP ECO: the clock controllers' cells

# Keep the clock controllers' cells fixed where the floorplan put them
# Legalisation and antenna repair can leave a controller cell placed instead of fixed; check_floorplan fails on it.
proc fix_controller_cells {when} {
  set refixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_clock_controller_* [$inst getName]] && ![$inst isFixed]} {
      $inst setPlacementStatus FIRM
      incr refixed
    }
  }
  puts "eco: $refixed clock controller cells fixed again $when"
}
