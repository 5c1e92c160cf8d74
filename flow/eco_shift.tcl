# Citrine-SRP hold ECO in scan shift on the routed database

source flow/config.tcl
set view_corners {slow fast}
source flow/views.tcl
set eco_dir $build_dir/eco
file mkdir $eco_dir $build_dir/reports

# Pass the routed database through while the ECO is off
if {!$eco_enabled} {
  puts "eco_shift: off"
  exit
}
read_db $build_dir/route/routed.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set_thread_count $threads
source $platform_dir/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
set_dont_use $dont_use
set_placement_padding -masters $tie_cell -left 1 -right 1
set block [ord::get_db_block]

# Take out the fill and decap cells, then extract the routed wires
# remove_fillers leaves the decap cells, which fill the rows, so new cells found no room. Fill removed after the
# parasitics are estimated leaves them inconsistent, and repair stops with EST-0104.
set fill_masters [concat $decap_cells $filler_cells]
set removed 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "eco_shift: $removed fill and decap cells taken out"
estimate_parasitics -placement
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/routed.spef
foreach corner $view_corners {
  read_spef -corner $corner $eco_dir/routed.spef
}
source flow/timing_report.tcl
timing_report $build_dir/reports/eco_shift_timing_before.txt

# Repair hold under the shift constraints, moving only the new cells
# Routing added delay to the paths into synchronizer stages that shift times as same-clock paths. The nets touched
# here are routed again by flow/eco.tcl, which reads the list below.
set names_before {}
foreach inst [$block getInsts] {
  lappend names_before [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
repair_timing -hold -hold_margin $hold_margin -max_utilization 75
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
set before [dict create]
foreach name $names_before { dict set before $name 1 }
set handle [open $eco_dir/shift_cells.txt w]
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { puts $handle [$inst getName]; incr added }
}
close $handle
puts "eco_shift: $added hold buffers added"
estimate_parasitics -placement
timing_report $build_dir/reports/eco_shift_timing.txt

write_db $eco_dir/eco_shift.odb
