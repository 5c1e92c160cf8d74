# Citrine-SRP clock controllers

# Find each controller's output mux
set fe_clock_mux [get_full_name [get_pins u_clock_controller_fe.u_clock_mux/X]]
set core_clock_mux [get_full_name [get_pins u_clock_controller_core.u_clock_mux/X]]
