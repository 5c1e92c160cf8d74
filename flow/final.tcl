# Citrine-SRP final database and netlist

source flow/config.tcl
source flow/views.tcl
set final_dir $build_dir/final
file mkdir $final_dir
read_db $build_dir/eco/eco.odb

# Write the database, the DEF for the GDS and the netlist for the own simulations
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
