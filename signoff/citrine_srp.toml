# Citrine-SRP sign-off configuration
include = ["signoff/citrine_srp.limits.toml", "signoff/citrine_srp.power.toml", "signoff/citrine_srp.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/citrine_srp/synth/citrine_srp.v"
odb = "build/citrine_srp/final/citrine_srp.odb"
gds = "build/citrine_srp/final/citrine_srp.gds"

# Hand-off views, built by make views and copied into handoff/ by make views_commit
[[rebuilt]]
committed = "handoff/citrine_srp.lef"
built = "build/citrine_srp/handoff/citrine_srp.lef"

[[rebuilt]]
committed = "handoff/citrine_srp.pins.csv"
built = "build/citrine_srp/handoff/citrine_srp.pins.csv"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/citrine_srp/handoff/*.lib"

[[rebuilt]]
committed = "handoff/*.sdc"
built = "build/citrine_srp/handoff/*.sdc"

