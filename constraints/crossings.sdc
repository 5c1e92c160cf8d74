# Citrine-SRP crossings

# Front end to core and back
# clk_fe and clk_core are asynchronous. Each crossing is a Gray pointer, a toggle or a word held under a request,
# so its wires need only settle within one period of the faster clock (clk_fe, 10.416 ns) before the far side samples it.

# Bound the pulse and Mode S FIFO pointers and the alarm request to one clk_fe period
set_max_delay 10.416 -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core]
# Bound the marker toggle, the configuration word and its request to one clk_fe period
set_max_delay 10.416 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe]
# Drop hold into the core: no phase relation exists between the two clocks
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
# Drop hold into the front end: no phase relation exists between the two clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
