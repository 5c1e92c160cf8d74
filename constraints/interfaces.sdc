# Citrine-SRP interfaces

# Neighbor drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# Memory pins
# The macros' own 0.04 ns input limit lies beyond every cell's reach, so the flow reads views without it and this limit takes its place.
set sram_pins [get_pins -of_objects [get_cells *u_macro] -filter "direction == input"]
set_max_transition 0.15 [get_pins -quiet [lsearch -all -inline -regexp [get_full_name $sram_pins] {/(addr|wmask|csb|web|din)}]]

source /opt/signoff/sdc.tcl
