# Citrine-SRP asynchronous inputs

# Resets and capture triggers
# They change at any time and pass two-flop synchronizers, so they take the one clk_fe period bound of the crossings.
set async_inputs [get_ports {rst_fe_n rst_core_n scan_trigger_fe scan_trigger_core}]

# Bound the resets and triggers to one clk_fe period from the pin
set_max_delay 10.416 -ignore_clock_latency -from $async_inputs
# Drop hold from the resets and triggers: they have no clock to hold against
set_false_path -hold -from $async_inputs
