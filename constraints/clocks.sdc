# Citrine-SRP clocks

# Port clocks, created in every mode
# No clock is created inside the block. Each controller passes its port clock, or scan_clk in shift, through its
# clock gate and output mux under the mode's case analysis, so every register is timed against a port clock.
create_clock -name clk_fe -period 10.416 [get_ports clk_fe]
create_clock -name clk_core -period 12.5 [get_ports clk_core]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Uncertainty
set_clock_uncertainty -setup 0.30 [get_clocks clk_fe]
set_clock_uncertainty -setup 0.35 [get_clocks clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their arcs take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
