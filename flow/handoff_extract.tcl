# Citrine-SRP hand-off parasitics

source flow/config.tcl
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
set corner $::env(HANDOFF_CORNER)

# Take the kit's rules of the corner's RC: maximum at ss, nominal at tt, minimum at ff
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
read_db $build_dir/final/$design.odb

# The technology LEF gives the cuts no resistance, so each gets the platform's figure (ohms per cut)
dict for {layer ohms} $eco_cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract the routed wires
define_process_corner -ext_model_index 0 $corner
set start [clock seconds]
extract_parasitics -ext_model_file $rules
write_spef $handoff_dir/$design.$corner.spef
puts "handoff_extract: $corner parasitics with the $rc rules in [expr {[clock seconds] - $start}] s"
