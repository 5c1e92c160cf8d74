# Citrine-SRP check of the ECO's last routes

source flow/config.tcl
source flow/views.tcl
set eco_dir $build_dir/eco
read_db $eco_dir/eco_$eco_rounds.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# Read the slow corner's extraction of the last round's routes
# Each round reroutes the nets that it changed, and a reroute can lengthen a net that the round judged on its old
# wires (a memory output grew from 15.6 to 28.6 fF of wire in eco-trial-1), so the last routes are read once more.
set spef $eco_dir/slow_[expr {$eco_rounds + 1}].spef
if {![file exists $spef]} { error "eco_check: no extraction of the last round's routes, $spef" }
read_spef $spef

# Report what the last routes leave over a limit
set file $build_dir/reports/eco_check_electrical.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
set count [llength [lsearch -all -regexp [split [exec cat $file] \n] {VIOLATED}]]
puts "eco_check: $count pins over a slew, load or fanout limit at ss on the last routes, listed in $file"
source flow/timing_report.tcl
memory_transition_report $build_dir/reports/eco_check_memory_transitions.txt
