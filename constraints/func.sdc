# Citrine-SRP functional mode

# Hold the test controls inactive
# Hold test mode off: the controllers pass their functional clocks and resets come through their synchronizers
set_case_analysis 0 [get_ports scan_mode]
# Hold shift off: every scan flop takes its D input
set_case_analysis 0 [get_ports scan_en]

set constraint_dir [file dirname [info script]]
source $constraint_dir/clocks.sdc
source $constraint_dir/interfaces.sdc
source $constraint_dir/functional_ports.sdc
source $constraint_dir/scan_ports.sdc
source $constraint_dir/crossings.sdc
source $constraint_dir/asynchronous.sdc
