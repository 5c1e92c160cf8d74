# Citrine-SRP functional ECO settings

# Fill and decap cells are taken out within this reach of a new cell's starting place (um)
set eco1_fill_reach_x 10
set eco1_fill_reach_y 5.44

# Hold on new paths: delay cell and passes
set eco1_hold_cell sky130_fd_sc_hd__dlygate4sd3_1
set eco1_hold_passes 3

# Buffer ahead of the new loads of a released net
set eco1_isolation_buffer sky130_fd_sc_hd__buf_2
