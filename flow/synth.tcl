# Citrine-SRP synthesis

yosys -import
package require json
source flow/config.tcl

set synth_dir $build_dir/synth
set report_dir $build_dir/reports
file mkdir $synth_dir $report_dir

# Read the source list in the order the design file gives
set design_file [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set handle [open $design_file]
set design_info [::json::json2dict [read $handle]]
close $handle
set top [dict get $design_info top]
set sources [dict get $design_info files]
set defines {}
if {[dict exists $design_info defines] && [dict get $design_info defines] ne "null"} {
  foreach define [dict get $design_info defines] { lappend defines -D $define }
}

# Read kit cells and the memories as black boxes
read_liberty -lib -overwrite $lib_slow
foreach master $sram_masters {
  read_liberty -lib -overwrite $sram_view_dir/$master.lib
}

# Elaborate
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$defines {*}$sources
hierarchy -check -top $top
setattr -unset init

# Map generic logic
# Flattening keeps the triplicated copies apart because each copy is fed by its own kept voter cell.
if {$synth_mode eq "noabc"} {
  synth -top $top -flatten -noabc
} else {
  synth -top $top -flatten -extra-map +/choices/kogge-stone.v
}
chformal -remove
opt -purge

# Map flops without scan or enable variants
dfflibmap -liberty $lib_slow {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]
opt
setundef -zero

# Map logic for delay at the fastest clock
set constraint_file $synth_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_1"
puts $handle "set_load 5"
close $handle
abc -script flow/abc_delay.script -liberty $lib_slow -constr $constraint_file -D 10416 \
  {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
yosys rename -wire -suffix _reg t:sky130_fd_sc_hd__df*
opt_clean -purge

# Report and write
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat -liberty $lib_slow
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $synth_dir/$design.v
