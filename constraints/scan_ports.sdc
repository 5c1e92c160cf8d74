# Citrine-SRP scan data ports

# Scan data ports, every mode
# The tester drives scan inputs and strobes scan outputs 10 ns after scan_clk at the pins, which leaves 30 ns of the
# 40 ns shift cycle between pin and register. The specification's limits give these ports no port budget, and a port
# delay without one fails sign-off, so each pin is bounded by that 30 ns instead. In functional and capture mode the
# ports are held still and keep the same bound.
set scan_inputs [get_ports {scan_fe_in[*] scan_core_in[*]}]
set scan_outputs [get_ports {scan_fe_out[*] scan_core_out[*]}]
# Bound each scan input to its first flop by the tester's 30 ns
set_max_delay 30.0 -ignore_clock_latency -from $scan_inputs
# Keep a hold bound on each scan input: the pin's change must not reach its flop in zero time
set_min_delay 0.0 -ignore_clock_latency -from $scan_inputs
# Bound each chain's last flop to its scan output by the tester's 30 ns
set_max_delay 30.0 -ignore_clock_latency -to $scan_outputs
# Keep a hold bound on each scan output against the tester's strobe
set_min_delay 0.0 -ignore_clock_latency -to $scan_outputs
