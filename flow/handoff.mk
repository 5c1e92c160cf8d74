# Citrine-SRP hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_FROM := $(BUILD)/final
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES := func shift capture
HANDOFF_OPENROAD := openroad -no_splash -threads 4 -exit
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN).$(corner).spef)
HANDOFF_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN).$(corner).lib)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN).$(mode).sdc)
# The views that handoff/ holds and sign-off holds equal to the built ones
HANDOFF_COMMITTED := $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).pins.csv $(HANDOFF_LIB) $(HANDOFF_SDC)

.PHONY: views views_commit integration_check

# The views are built from the final stage as it stands, so the final database is a plain prerequisite here and
# make signoff builds it first.
views: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v $(HANDOFF_COMMITTED) $(HANDOFF_SPEF)

# Layout and netlists
# The GDS is copied with the database that the same final stage wrote.
$(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).pwr.v &: $(HANDOFF_FROM)/$(DESIGN).odb flow/handoff_netlist.tcl
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_FROM)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).gds
	$(HANDOFF_OPENROAD) -log $(HANDOFF)/netlist.log flow/handoff_netlist.tcl

# Abstract and pin order
$(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).pins.csv &: $(HANDOFF_FROM)/$(DESIGN).odb flow/handoff_layout.py
	@mkdir -p $(HANDOFF)
	openroad -python -no_splash -exit flow/handoff_layout.py $< --lef $(HANDOFF)/$(DESIGN).lef --pins $(HANDOFF)/$(DESIGN).pins.csv

# Parasitics with the kit's rules, one corner a session
$(HANDOFF)/$(DESIGN).%.spef: $(HANDOFF_FROM)/$(DESIGN).odb flow/handoff_extract.tcl flow/config.tcl
	@mkdir -p $(HANDOFF)
	HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) -log $(HANDOFF)/extract_$*.log flow/handoff_extract.tcl

# Flat constraints of each mode, read with every corner's parasitics
$(HANDOFF)/$(DESIGN).%.sdc: $(HANDOFF_FROM)/$(DESIGN).odb $(HANDOFF_SPEF) flow/handoff_sdc.tcl $(wildcard constraints/*.sdc)
	HANDOFF_MODE=$* $(HANDOFF_OPENROAD) -log $(HANDOFF)/sdc_$*.log flow/handoff_sdc.tcl

# Timing models, one corner a session
# The clock pins' transitions behind the neighbor's driver come from a session of their own
$(HANDOFF)/$(DESIGN).%.lib: $(HANDOFF_FROM)/$(DESIGN).odb $(HANDOFF)/$(DESIGN).%.spef $(HANDOFF)/$(DESIGN).func.sdc flow/handoff_timing.tcl flow/handoff_clock_slew.tcl
	HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) -log $(HANDOFF)/clock_slew_$*.log flow/handoff_clock_slew.tcl
	HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) -log $(HANDOFF)/timing_$*.log flow/handoff_timing.tcl

# Copy the built views into handoff/ for a commit
views_commit: views
	cp $(HANDOFF_COMMITTED) handoff/

# The block as integration reads it, and the same check on a broken view
integration_check: views
	python3 tools/integration_check.py --views $(HANDOFF)
	python3 tools/integration_check.py --views $(HANDOFF) --self-test
