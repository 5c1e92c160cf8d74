# Citrine-SRP asynchronous inputs

# Asynchronous inputs
# Resets and capture triggers change at any time and pass two-flop synchronizers, so they take the same one-period bound without hold.
set async_inputs [get_ports {rst_fe_n rst_core_n scan_trigger_fe scan_trigger_core}]
set_max_delay 10.416 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
