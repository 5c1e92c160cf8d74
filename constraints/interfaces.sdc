# Citrine-SRP interfaces

# Neighbor drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]

# Transition limit
# The memories' own 0.04 ns input limit lies beyond every cell's reach, so the flow reads views without it.
# OpenSTA takes no limit on a pin, so this design-wide limit is the one that their address, mask and control pins are held to.
set_max_transition 0.5 [current_design]

source /opt/signoff/sdc.tcl
