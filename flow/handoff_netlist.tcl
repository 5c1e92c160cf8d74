# Citrine-SRP hand-off netlists

source flow/config.tcl
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
read_db $build_dir/final/$design.odb

# Write the netlist with and without the supply ports
write_verilog $handoff_dir/$design.v
write_verilog -include_pwr_gnd $handoff_dir/$design.pwr.v
puts "handoff_netlist: netlists in $handoff_dir"
