# Citrine-SRP sign-off configuration
include = "signoff/citrine_srp.limits.toml"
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

# memories
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# scan chains and their ports are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_fe_out*", "scan_core_out*", "scan_fe_in*", "scan_core_in*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after synthesis"
