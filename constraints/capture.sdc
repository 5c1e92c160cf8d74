# Citrine-SRP capture mode

# Select at-speed capture
# Hold test mode on: the controllers give two functional-rate pulses per trigger and resets come from the pins
set_case_analysis 1 [get_ports scan_mode]
# Hold shift off: every scan flop takes its D input for capture
set_case_analysis 0 [get_ports scan_en]

set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.sdc
source $constraint_dir/interfaces.sdc
source $constraint_dir/functional_ports.sdc
source $constraint_dir/scan_ports.sdc
source $constraint_dir/crossings.sdc
source $constraint_dir/asynchronous.sdc
