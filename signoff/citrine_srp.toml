# Citrine-SRP sign-off configuration
include = ["signoff/citrine_srp.limits.toml", "signoff/citrine_srp.power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/citrine_srp/synth/citrine_srp.v"
odb = "build/citrine_srp/final/citrine_srp.odb"
gds = "build/citrine_srp/final/citrine_srp.gds"

# modes, each with its own constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Memories
# The layout was made with run-time copies of the kit's LEFs that give each input pin an antenna gate area. Timing
# reads the kit's own typical Liberty, so its 0.04 ns input transition limit stays in view under timing.macro_pin.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/citrine_srp/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/citrine_srp/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# Memory input pins held to the SDC's transition limit
[[timing.macro_pin]]
name = ["u_pulse_list_*.u_macro/*", "u_modes_buf_*.u_macro/*", "u_modec_list.u_macro/*", "u_assoc_table.u_macro/*", "u_track_range.u_macro/*", "u_track_alt.u_macro/*"]
reason = "the memories' Liberty limits every input to a 0.04 ns transition, which no kit cell can drive at the slow corner; their clock, address, data, mask and control pins are held to the SDC's 0.5 ns instead"

# scan chains and their ports are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_fe_out*", "scan_core_out*", "scan_fe_in*", "scan_core_in*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after synthesis"
