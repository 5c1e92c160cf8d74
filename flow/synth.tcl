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
read_slang -D SYNTHESIS --ignore-assertions --best-effort-hierarchy --top $top {*}$defines {*}$sources
hierarchy -check -top $top
setattr -unset init

# Map the front end's datapath units apart
# ABC maps a flat design for its slowest path and then trades every faster path for area up to that delay, which
# turned the bearing adder into a ripple chain. Mapped as their own modules, these units keep their fast adders.
set separate_patterns [lmap module $abc_separate_modules {string cat $module {$*}}]
setattr -mod -set keep_hierarchy 1 {*}$separate_patterns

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
set handle [open flow/abc_delay.script]
set abc_script [string map [list "{D}" $abc_delay_ps] [read $handle]]
close $handle
set handle [open $synth_dir/abc.script w]
puts -nonewline $handle $abc_script
close $handle
abc -script $synth_dir/abc.script -liberty $lib_slow -constr $constraint_file \
  {*}[concat {*}[lmap cell $dont_use {list -dont_use $cell}]]

# Flatten the separately mapped units
# Their gates take public names first, so that they keep the unit's instance name as a prefix for placement fences.
foreach pattern $separate_patterns {
  yosys rename -enumerate -pattern gate_% $pattern/t:* $pattern/t:sky130_fd_sc_hd__df* %d
}
setattr -mod -unset keep_hierarchy {*}$separate_patterns
flatten

# Clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf sky130_fd_sc_hd__buf_2 A X
# The alias buffers are named here and put in a fixed order once written (flow/alias_buffers.py)
yosys rename -enumerate -pattern alias_buffer_% {c:$auto$insbuf*}
yosys rename -wire -suffix _reg t:sky130_fd_sc_hd__df*
opt_clean -purge

# Report and write
tee -o $report_dir/synth_check.txt check
tee -o $report_dir/synth_stat.txt stat -liberty $lib_slow
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $synth_dir/$design.v
puts [exec python3 flow/alias_buffers.py $synth_dir/$design.v]
