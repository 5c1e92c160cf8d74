# Citrine-SRP release 1.1 sign-off configuration
# The ECO of the release's routed database. The frozen table comes from the ECO's own run (make eco1) and is held
# equal to it below.
include = ["signoff/citrine_srp.limits.toml", "signoff/citrine_srp.power.toml", "signoff/citrine_srp.common.toml", "signoff/citrine_srp_eco1.frozen.toml"]
design = "build/citrine_srp_eco1/src/design.json"
patience = 4

[files]
synth = "build/citrine_srp_eco1/synth/citrine_srp.v"
odb = "build/citrine_srp_eco1/final/citrine_srp.odb"
gds = "build/citrine_srp_eco1/final/citrine_srp.gds"

# ECO targets, from the patched netlist's cone before the first ECO run
# The changed and new register inputs read a cone of 366 cells from 191 register outputs, so at most twice the
# cone's cells may be added. No released cell may move. Each cone cell's output net and each net that the cone reads
# may be routed again, and the router may move one neighbour for each, so 2 x (366 + 191) nets bound the reroute.
[[goal]]
figure = "cells_added"
max = 732

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1114

# The ECO's own hand-off views, built by make eco1_views and copied by make eco1_views_commit
[[rebuilt]]
committed = "handoff/release-1.1/citrine_srp.lef"
built = "build/citrine_srp_eco1/handoff/citrine_srp.lef"

[[rebuilt]]
committed = "handoff/release-1.1/citrine_srp.pins.csv"
built = "build/citrine_srp_eco1/handoff/citrine_srp.pins.csv"

[[rebuilt]]
committed = "handoff/release-1.1/*.lib"
built = "build/citrine_srp_eco1/handoff/*.lib"

[[rebuilt]]
committed = "handoff/release-1.1/*.sdc"
built = "build/citrine_srp_eco1/handoff/*.sdc"

[[rebuilt]]
committed = "signoff/citrine_srp_eco1.frozen.toml"
built = "build/citrine_srp_eco1/patch/frozen.toml"
