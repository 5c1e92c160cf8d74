# Citrine-SRP functional port budgets

# West: ADC samples
set fe_outside [at_mean_arrival clk_fe]
set_input_delay {*}$fe_outside -max 4.2 [get_ports {adc_i[*] adc_q[*] adc_chan[*] adc_valid}]
set_input_delay {*}$fe_outside -min 0.0 [get_ports {adc_i[*] adc_q[*] adc_chan[*] adc_valid}]

# East: host link and transmitter
set core_outside [at_mean_arrival clk_core]
set host_inputs [get_ports {host_rx_data[*] host_rx_valid host_tx_ready}]
set host_outputs [get_ports {host_rx_ready host_tx_data[*] host_tx_valid host_alarm}]
set_input_delay {*}$core_outside -max 5.0 $host_inputs
set_input_delay {*}$core_outside -min 0.0 $host_inputs
set_output_delay {*}$core_outside -max 5.0 $host_outputs
set_output_delay {*}$core_outside -min 0.0 $host_outputs
set_output_delay {*}$core_outside -max 5.6 [get_ports {xmtr_step[*] xmtr_trigger}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {xmtr_step[*] xmtr_trigger}]

# North to south: display bus
set_input_delay {*}$core_outside -max 6.2 [get_ports {bus_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {bus_in[*]}]
set_output_delay {*}$core_outside -max 6.2 [get_ports {bus_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {bus_out[*]}]
