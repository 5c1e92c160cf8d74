# Citrine-SRP scan shift mode

# Select shift
# Hold test mode on: resets come from the pins, so shifted data never resets a domain
set_case_analysis 1 [get_ports scan_mode]
# Hold shift on: the controllers pass scan_clk and every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# Select the tree clocks
# Both trees run from scan_clk, so paths between them are timed as one synchronous clock at 25 MHz.
set fe_tree_master scan_clk
set core_tree_master scan_clk
array set tree_setup_uncertainty {clk_fe_tree 1.2 clk_core_tree 1.2}

set constraint_dir [file dirname [info script]]
source $constraint_dir/controllers.sdc
source $constraint_dir/clocks.sdc
source $constraint_dir/interfaces.sdc

# Scan data ports, against each domain's tree as scan_clk reaches it
set fe_outside [at_mean_arrival clk_fe_tree]
set_input_delay {*}$fe_outside -max 10.0 [get_ports {scan_fe_in[*]}]
set_input_delay {*}$fe_outside -min 0.0 [get_ports {scan_fe_in[*]}]
set_output_delay {*}$fe_outside -max 10.0 [get_ports {scan_fe_out[*]}]
set_output_delay {*}$fe_outside -min 0.0 [get_ports {scan_fe_out[*]}]
set core_outside [at_mean_arrival clk_core_tree]
set_input_delay {*}$core_outside -max 10.0 [get_ports {scan_core_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_core_in[*]}]
set_output_delay {*}$core_outside -max 10.0 [get_ports {scan_core_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_core_out[*]}]

# Functional ports during shift
# The tester holds the functional ports still while it shifts. They keep their budgets against the shift clock,
# so that no register input or output is left unconstrained.
source $constraint_dir/functional_ports.sdc
source $constraint_dir/asynchronous.sdc
