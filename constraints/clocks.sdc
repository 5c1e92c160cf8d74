# Citrine-SRP clocks

# Port clocks, created in every mode
create_clock -name clk_fe -period 10.416 [get_ports clk_fe]
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Tree clocks behind the controllers
# Each controller's output mux gets one combinational generated clock, from the clock that the mode's case analysis selects.
# Its registers then form their own clock, apart from the controller's synchronizer flops on the port clock.

# Name the front-end tree at its controller's mux
create_generated_clock -name clk_fe_tree -combinational \
  -source [get_ports $fe_tree_master] -master_clock $fe_tree_master \
  [get_pins $fe_clock_mux]
# Name the core tree at its controller's mux
create_generated_clock -name clk_core_tree -combinational \
  -source [get_ports $core_tree_master] -master_clock $core_tree_master \
  [get_pins $core_clock_mux]

# Uncertainty
set_clock_uncertainty -setup 0.30 [get_clocks clk_fe]
set_clock_uncertainty -setup 0.35 [get_clocks clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -setup $tree_setup_uncertainty(clk_fe_tree) [get_clocks clk_fe_tree]
set_clock_uncertainty -setup $tree_setup_uncertainty(clk_core_tree) [get_clocks clk_core_tree]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their arcs take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
