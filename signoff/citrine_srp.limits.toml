# Citrine-SRP: the specification's limits for the flat block

kind = "block"
kit = "sky130hd"

# ceiling: twice the planned 37,000 cells
cells = 74000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# clocks, in every mode that creates them
[[timing.clock]]
name = "clk_core"
modes = ["func", "shift", "capture"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "clk_fe"
modes = ["func", "shift", "capture"]
period_ns = 10.416
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "scan_clk"
modes = ["func", "shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# west: ADC samples on clk_fe
[[timing.port]]
name = "adc_*"
modes = ["func", "capture"]
input_ns = [0.0, 4.2]

# east: host link on clk_core
[[timing.port]]
name = "host_*"
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# east: transmitter step and trigger
[[timing.port]]
name = "xmtr_*"
modes = ["func", "capture"]
output_ns = [0.0, 5.6]

# north to south: display bus
[[timing.port]]
name = "bus_*"
modes = ["func", "capture"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

# every port: neighbor's driver and load
[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# IR analysis at the slow corner of every target, 5 mW per active macro
[power]
corner = "ss_100C_1v60"

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

# sustained association rate at the planned eight comparators
[[goal]]
figure = "bench_assoc_cycles_per_reply"
max = 8.0

# outline at the RTL freeze: 45% starting utilization, 1.3:1 along the bus
[[goal]]
figure = "die_area_um2"
max = 5100000
