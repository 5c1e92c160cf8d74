# Citrine-SRP scan shift mode

# Select shift
# Hold test mode on: resets come from the pins, so shifted data never resets a domain
set_case_analysis 1 [get_ports scan_mode]
# Hold shift on: the controllers pass scan_clk and every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.sdc
source $constraint_dir/interfaces.sdc

source $constraint_dir/scan_ports.sdc

# Functional ports during shift
# The tester drives and strobes the functional ports on scan_clk while it shifts, 10 ns after the edge at the pins.
# The limits give these ports no budget in shift, so each is bounded by the 30 ns left of the cycle, as the scan
# data ports are, instead of by a port delay.
set functional_inputs [get_ports {adc_i[*] adc_q[*] adc_chan[*] adc_valid host_rx_data[*] host_rx_valid host_tx_ready bus_in[*]}]
set functional_outputs [get_ports {host_rx_ready host_tx_data[*] host_tx_valid host_alarm xmtr_step[*] xmtr_trigger bus_out[*]}]
# Bound each functional input to its register by the tester's 30 ns
set_max_delay 30.0 -ignore_clock_latency -from $functional_inputs
# Keep a hold bound on each functional input
set_min_delay 0.0 -ignore_clock_latency -from $functional_inputs
# Bound each functional output from its register by the tester's 30 ns
set_max_delay 30.0 -ignore_clock_latency -to $functional_outputs
# Keep a hold bound on each functional output
set_min_delay 0.0 -ignore_clock_latency -to $functional_outputs

source $constraint_dir/asynchronous.sdc
