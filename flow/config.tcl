# Citrine-SRP flow settings

# Kit and views
set design citrine_srp
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/citrine_srp"}]
set threads 8
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set lib_slow $lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set lib_fast $lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set sram_view_dir $build_dir/views
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set port_buffer sky130_fd_sc_hd__buf_4

# Cells never placed by synthesis or repair
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
  sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_*
  sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfbbp_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dlxbn_* sky130_fd_sc_hd__dlxbp_*
}

# Synthesis
# delay: ABC maps for delay with a Kogge-Stone carry map; noabc: -noabc fine mapping, adders left as gates
set synth_mode delay
# ABC's delay target in ps, equal to the fastest period (10.416 ns). ABC sees neither the flop's clock-to-output
# and setup, the scan mux, nor wires.
set abc_delay_ps 10416
set abc_separate_modules {bearing modes_receiver cordic pulse_detector association tracker}

# Scan: functional flop master and its scan twin
set scan_twins {
  sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2 sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4 sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4 sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__sdfstp_4
  sky130_fd_sc_hd__dfrtn_1 sky130_fd_sc_hd__sdfrtn_1
}
set scan_max_chain 300
set scan_controller_pattern {*u_clock_mux}

# Floorplan
# The outline is frozen: die and core boxes in um (x0 y0 x1 y1), as the freeze's floorplan made them from 45%
# starting utilization and 1.3:1. A netlist change cannot move them. The floorplan check still measures the
# starting utilization and the aspect against the two targets below.
set die_area {0 0 1982.915 2571.79}
set core_area {10.12 10.88 1972.48 2559.52}
set core_utilization 0.45
set utilization_tolerance 0.02
set aspect_ratio 1.3
set bus_channel_width 180.0
set macro_gap 60.0
set macro_halo 5.0
# Track halves in the middle row (row, with their orientation) or stacked in the east column with a gap
set track_layout column
set track_orientation R0
set track_gap 100.0
# Soft blockage over the gap between the track halves, reaching this far west of the column (um)
set track_gap_keepout_west 0.0
set tap_distance 14

# Power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 54.4
set met5_pitch 54.4
set ring_width 1.6
set ring_spacing 1.7
set ring_margin 3.0

# Placement
set place_density 0.55
# Module, side of the track row and depth of its fence in um
set placement_fences {}
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set layer_adjustments {met1 0.45 met2 0.35 met3 0.2 met4 0.1}
set setup_margin 0.0
# Placement estimates read clk_core about 1.5 ns better than global-route parasitics (runs/route-3.rst),
# so setup repair ahead of routing works to a margin
set estimate_setup_margin 1.0
set estimate_repair_passes 10
set hold_margin 0.05

# Clock tree
# Buffer of the leaves and of the levels above them, and each tree's splits from its root to its leaves: 512
# leaves of about 13 core registers and 256 of about 12 front-end registers
# With 26 core registers a leaf, 17 leaves had clock edges over 150 ps at tt on placement estimates (cts-trial-6).
# At ss a buf_16 is 55 to 65 ps faster than a clkbuf_16 at the same load and input edge (0.320 against 0.376 ns
# at 0.2 ns and 0.1 pF), for 13.3 fF of input against 7.5 fF, which the four to ten loads of a net above the
# leaves carry well. Swapped into release-1.0's levels above the leaves, it took clk_core's latest register from
# 3.513 to 3.448 ns on sign-off's extraction at ss.
set clock_tree_master sky130_fd_sc_hd__clkbuf_16
set clock_trunk_master sky130_fd_sc_hd__buf_16
set clock_tree_branching {fe_tree {4 4 4 4} core_tree {4 4 8 4}}
# Widest leaf, as the half perimeter of its registers and its buffer (um); a wider one is split in two, once
# At 450 um, a leaf of sweep address registers with a cluster 450 um away set clk_core's skew at 0.667 ns on
# global-route parasitics (review finding R3-2); splits repeated down to 300 um hung 18 leaves on one net above
# them, which set clk_core's insertion at 3.757 ns once routed (cts-trial-6).
set clock_leaf_span 400
# Clearance of a tree buffer from a macro or a blockage (um), except the leaf at a memory clock pin
set clock_tree_macro_clearance 30.0
# Setup repair after the tree, on placement estimates (ns)
set cts_setup_margin 1.0
# Longest wire that slew and load repair leaves unbuffered, from the tree stage on (um)
# The ECO's driver buffers drove loads 650 um away from their others on routes of up to 870 um, 0.58 to 0.60 ns
# at ss against 0.5 ns (signoff-7), which their placement estimates had put under the limit.
set max_wire_length 500
# Clock ports whose long wire gets a buffer at the port, each with the loads that the buffer drives
# Each port reached its controller's flops and clock gates over an unbuffered wire of up to 1.4 mm: 374 ps clock
# edges at tt, and sign-off found registers with no tree between them and the port (signoff-1).
set clock_port_buffer sky130_fd_sc_hd__clkbuf_16
set clock_port_buffered {clk_fe * scan_clk u_clock_controller_fe.*}
# Unbuffered clock ports, each with its controller, whose registers get a buffer of their own
set clock_port_registers {clk_core u_clock_controller_core}
set clock_register_buffer sky130_fd_sc_hd__clkbuf_4
# Buffer beside each memory input pin, and a stronger one where no row stands beside the pin (um)
set memory_input_buffer sky130_fd_sc_hd__buf_4
set memory_input_far_buffer sky130_fd_sc_hd__buf_16
set memory_input_far_distance 30
# Extra hold margin in shift on the paths between the two trees (ns)
# Repaired to 0.05 ns on placement estimates, the write pointer synchronizer's shift paths missed hold by 0.063 ns
# at ff and 0.081 ns at tt once routed (signoff-1): the trees' skew of about 1 ns grows with the real wires, and
# tt is not repaired at all.
set shift_tree_hold_margin 0.3

# Global route
set route_adjustments {met1 0.45 met2 0.35 met3 0.2 met4 0.1}
set grt_congestion_iterations 30
# Share of nets, by worst slack, that global routing orders first and keeps off detours (percent)
set grt_critical_nets 10
# Passes of setup repair on global-route parasitics
set grt_repair_passes 20
# Slew and load repair on global-route parasitics, in percent below the limits
# Repair on placement estimates alone left 2,104 pins over the 0.5 ns limit at ss after routing, up to 1.46 ns,
# and 17 memory outputs over their 27.56 fF (signoff-1). What the routed wires and antenna diodes still break is
# left to the ECO. Margins of 50 and 30 kept repair_design in its first round for minutes on end, and one run of
# them ended in a segmentation fault (runs/signoff-4.rst).
set grt_slew_margin 20
set grt_cap_margin 20
# Rounds of that repair, each followed by a new route; one round left 276 pins over on the new routes (route-5)
set grt_design_rounds 3
# Antenna repair on the global routes, ahead of detailed routing: iterations and ratio margin (percent)
set grt_antenna_iterations 5
set antenna_margin 30

# Detailed route
# Rounds of check, repair and incremental detailed route after the first detailed route
set antenna_rounds 1
set drt_iterations 64
# Attempts of the route, each after the last stopped with DRT-1231 on a pin whose net then loses its wires
set route_attempts 4
set filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}

# ECO
# Repair on the routed database, on parasitics extracted from its wires with the kit's rules for each corner
set eco_enabled 1
set eco_extraction_rules [dict create \
  slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
# Cut resistance in ohms, as sign-off's extraction sets it (the script of its parasitics step); the platform's
# setRC.tcl gives via3 and via4 a ninth and a sixtieth of those figures, which read clk_core's latest register
# 12 ps earlier than sign-off at ss on release-1.0's routes
set eco_cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
# Rounds of extraction and repair: each after the first extracts the last one's routes, on which signoff-6 left 34
# pins over the slew limit at ss that its own repair had put under it on placement estimates
set eco_rounds 2
# Wire resistance and capacitance per micron for the nets that a round creates or changes: the platform's met2
# resistance, and its met2 capacitance times 1.5, the ratio of extracted to estimated wire capacitance on the
# larger nets of signoff-6's routes (1.41 over all sampled nets, 1.58 over those above 50 fF)
set eco_wire_resistance 8.929e-04
set eco_wire_capacitance 2.04e-04
# Delay cells ahead of the clock trees' early leaves, each with its delay at ss driving a leaf (ns), the margin
# below the latest sink that they aim at and the shortfall below which a leaf is left alone (ns), and each tree's
# leaves besides its last level. On a routed tree they took clk_core's registers from 0.614 to 0.408 ns apart
# (runs/cts-trial-6.rst).
set eco_clock_delay_cells {sky130_fd_sc_hd__clkbuf_2 0.23 sky130_fd_sc_hd__clkdlybuf4s15_2 0.40 sky130_fd_sc_hd__clkdlybuf4s25_1 0.55}
set eco_clock_balance_margin 0.15
set eco_clock_balance_threshold 0.10
set eco_clock_extra_leaves {fe_tree {} core_tree {*u_macro.clk*_buffer}}
# Lift of each tree's target above its own latest sink (ns)
# In shift both trees run on scan_clk, and the front end's path from the port is 0.29 ns longer than in func, the
# core's 0.03 ns: the front-end registers came 0.62 ns before the latest core register (eco-trial-2). The lift
# delays every front-end leaf by about 0.25 ns, so that in shift the front end falls inside the core tree's
# spread, and clk_fe's insertion in func stays near 3.05 ns.
set eco_clock_tree_lift {fe_tree 0.40 core_tree 0.0}
# Register clock edge at ss over which a tree leaf moves to its registers' centroid (ns)
# Sign-off holds clock pins to 150 ps at tt. On eco-trial-2's routes the register pins read 1.51 to 1.55 times
# slower at ss than at tt (0.232 ns against 0.150, 0.381 against 0.252), so 0.22 ns at ss is about 0.143 ns at tt.
set eco_clock_edge_limit 0.22
# Edge at ss at a memory clock leaf's input over which the leaf moves half way to its branch buffer (ns), under the
# 0.5 ns limit by the margin that the reroute of its two nets may take
set eco_clock_branch_limit 0.45
set eco_slew_margin 10
set eco_cap_margin 10
# Rounds of slew and load repair; one round left 39 of 801 pins over on signoff-3's routes
set eco_design_rounds 3
# Buffer beside the driver of each net that those rounds leave over a limit, and beside a memory output
# buf_16: at ss, buf_8's output transition reaches 0.575 ns at 0.232 pF by its Liberty table, and a buf_8 that the
# ECO put beside a driver in signoff-6 drove 0.24 pF at 0.587 ns; buf_16 gives 0.370 ns at that load
set eco_net_buffer sky130_fd_sc_hd__buf_16
set eco_macro_output_buffer sky130_fd_sc_hd__buf_4
# Load on a memory output, in pF at ss, above which it is buffered beside the memory as well: 58% of its 27.56 fF.
# Each round routes every net again, and a route can move far from the one extracted: at 80% (22 fF),
# u_track_range.u_macro/dout1[1], at 18.2 fF on the first round's routes, came out of the second round's route at
# 31.4 fF, its wire to a buffer 45 um away grown from 15.6 to 28.6 fF (runs/eco-trial-1.rst).
set eco_macro_output_load 0.016
# Rounds of antenna check, repair and detailed route after the ECO's own route
set eco_antenna_rounds 3
# Routes of an ECO round that keep the untouched nets' wires, before one that routes every net again
# The router can stop with DRT-1231 on a pin of a net that it ripped up near the new cells; each attempt after the
# first takes those nets' wires off too.
set eco_route_attempts 4
set eco_setup_margin 0.05
set eco_repair_passes 10
