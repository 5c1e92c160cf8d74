# Citrine-SRP scan shift mode

# Select shift
# Hold test mode on: resets come from the pins, so shifted data never resets a domain
set_case_analysis 1 [get_ports scan_mode]
# Hold shift on: the controllers pass scan_clk and every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.sdc
source $constraint_dir/interfaces.sdc

# Tester budgets against scan_clk
# The tester drives the scan inputs and strobes the scan outputs and the functional outputs 10 ns after scan_clk at
# the pins, and the functional outputs toggle with the chain data. Each budget counts from the mean arrival of
# scan_clk at the registers, so the chip's test timing adds only its own clock insertion to it.
set shift_outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_fe_in[*] scan_core_in[*]}]
set strobed_outputs [get_ports {scan_fe_out[*] scan_core_out[*] host_rx_ready host_tx_data[*] host_tx_valid host_alarm xmtr_step[*] xmtr_trigger bus_out[*]}]
set_input_delay {*}$shift_outside -max 10.0 $scan_inputs
set_input_delay {*}$shift_outside -min 0.0 $scan_inputs
set_output_delay {*}$shift_outside -max 10.0 $strobed_outputs
set_output_delay {*}$shift_outside -min 0.0 $strobed_outputs

# Functional inputs during shift
# Every scan flop takes its scan input in shift, so no register captures a functional input and the tester's
# values on them are never used. The limits give them no budget in shift, so each keeps a bound of the 30 ns left
# of the cycle after the tester's 10 ns instead of a port delay, which would hold their unused D inputs to a hold
# check against the late end of the scan clock tree.
set functional_inputs [get_ports {adc_i[*] adc_q[*] adc_chan[*] adc_valid host_rx_data[*] host_rx_valid host_tx_ready bus_in[*]}]
# Bound each functional input to its register by the tester's 30 ns
set_max_delay 30.0 -ignore_clock_latency -from $functional_inputs
# Keep a hold bound on each functional input
set_min_delay 0.0 -ignore_clock_latency -from $functional_inputs

source $constraint_dir/asynchronous.sdc
