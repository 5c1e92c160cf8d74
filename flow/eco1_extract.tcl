# Citrine-SRP parasitics of the released database for the functional ECO, one corner a session
# ECO_CORNER names the view corner (slow or fast); the kit's rules for it come from config.tcl.

source flow/config.tcl
set eco_dir $build_dir/eco
file mkdir $eco_dir
set corner $::env(ECO_CORNER)
if {![dict exists $eco_extraction_rules $corner]} { error "eco1_extract: no extraction rules for corner $corner" }
read_db $::env(RELEASE_DB)

# Give the cuts the platform's resistance, as the release's ECO extraction does
dict for {layer ohms} $eco_cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [dict get $eco_extraction_rules $corner]
write_spef $eco_dir/release_$corner.spef
puts "eco1_extract: $corner parasitics of the released database written"
