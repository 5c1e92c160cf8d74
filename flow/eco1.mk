# Citrine-SRP release 1.1: functional ECO on the released database

ECO1 := build/$(DESIGN)_eco1
ECO1_PATCH := eco/release-1.1.patch
ECO1_ENV := BUILD_DIR=$(ECO1) RELEASE_DB=$(BUILD)/final/$(DESIGN).odb
RELEASE_FILES := design.json $(SOURCES) $(shell find tb model tests -type f -not -name '*.pyc' | sort)
LIB_SLOW := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: eco1_sources eco1_synth eco1 eco1_final eco1_views eco1_views_commit signoff_eco1 release_1.1

# The views and sign-off of the ECO run in a sub-make whose BUILD is the ECO's folder, where the rules below would
# stand on the same files as the release's stage rules.
ifneq ($(BUILD),$(ECO1))

# Patched copy of the sources
# The copied design.json names the copy's files, so that synthesis and sign-off read the patched design.
# The hash stands beside the copy, since each copy starts from an empty folder.
$(ECO1)/src.sha: $(ECO1_PATCH) $(RELEASE_FILES) flow/eco1_sources.py FORCE
	$(call hash,Functional ECO)
$(ECO1)/src/design.json: $(ECO1)/src.sha
	python3 flow/eco1_sources.py --patch $(ECO1_PATCH) --out $(ECO1)/src
eco1_sources: $(ECO1)/src/design.json
$(addprefix $(ECO1)/src/,$(SOURCES)): $(ECO1)/src/design.json

# Synthesis of the patched RTL with the release's script
$(ECO1)/views/%: $(BUILD)/views/%
	@mkdir -p $(@D)
	cp $< $@
$(ECO1)/synth/inputs.sha: $(ECO1)/src/design.json $(addprefix $(ECO1)/src/,$(SOURCES)) flow/synth.tcl flow/abc_delay.script flow/alias_buffers.py $(subst $(BUILD),$(ECO1),$(VIEWS)) FORCE
	$(call hash,Synthesis)
$(ECO1)/synth/$(DESIGN).v: $(ECO1)/synth/inputs.sha
	BUILD_DIR=$(ECO1) DESIGN_JSON=$(ECO1)/src/design.json $(YOSYS) -c flow/synth.tcl -l $(ECO1)/synth/synth.log
eco1_synth: $(ECO1)/synth/$(DESIGN).v

# The edit, its placement and hold repair, and its route
# The released database is read, never written. flow/eco_route.sh and flow/eco_route.tcl are the release's ECO
# route, run here on the ECO's folder.
$(ECO1)/eco/inputs.sha: $(BUILD)/final/$(DESIGN).odb $(BUILD)/synth/$(DESIGN).v $(BUILD)/reports/scan_chains.txt $(ECO1)/synth/$(DESIGN).v flow/eco1_patch.py flow/eco1_netlist.py flow/eco1.tcl flow/eco1_config.tcl flow/eco1_extract.tcl flow/eco_route.sh flow/eco_route.tcl flow/eco_cells.tcl flow/timing_report.tcl flow/views.tcl $(wildcard constraints/*.sdc) FORCE
	$(call hash,Detailed route|ECO)
$(ECO1)/eco/eco.odb: $(ECO1)/eco/inputs.sha
	@mkdir -p $(ECO1)/patch $(ECO1)/eco $(ECO1)/reports
	openroad -python -no_splash -exit flow/eco1_patch.py --release-synth $(BUILD)/synth/$(DESIGN).v \
	  --patched-synth $(ECO1)/synth/$(DESIGN).v --db $(BUILD)/final/$(DESIGN).odb --liberty $(LIB_SLOW) \
	  --chains $(BUILD)/reports/scan_chains.txt --chains-out $(ECO1)/reports/scan_chains.txt --work $(ECO1)/patch \
	  | tee $(ECO1)/patch/patch.log
	$(ECO1_ENV) ECO_CORNER=slow $(OPENROAD) -log $(ECO1)/eco/extract_slow.log flow/eco1_extract.tcl
	$(ECO1_ENV) ECO_CORNER=fast $(OPENROAD) -log $(ECO1)/eco/extract_fast.log flow/eco1_extract.tcl
	$(ECO1_ENV) $(OPENROAD) -log $(ECO1)/eco/eco1.log flow/eco1.tcl
	$(ECO1_ENV) flow/eco_route.sh 1 $(ECO1)/eco $(OPENROAD)
	cp $(ECO1)/eco/eco_1.odb $@
eco1: $(ECO1)/eco/eco.odb

# Final database, netlist, DEF and GDS, by the release's final stage
$(ECO1)/final/inputs.sha: $(ECO1)/eco/eco.odb flow/final.tcl flow/gds.py flow/views.tcl $(VIEWS) FORCE
	$(call hash,Final)
$(ECO1)/final/$(DESIGN).gds: $(ECO1)/final/inputs.sha
	BUILD_DIR=$(ECO1) $(OPENROAD) -log $(ECO1)/final/final.log flow/final.tcl
	$(PYTHON_EXE) flow/gds.py --def $(ECO1)/final/$(DESIGN).def --out $@
eco1_final: $(ECO1)/final/$(DESIGN).gds

# Hand-off views of the ECO, by the release's view rules on the ECO's folder
eco1_views: eco1_final
	BUILD_DIR=$(ECO1) $(MAKE) --no-print-directory views BUILD=$(ECO1)
eco1_views_commit: eco1_views
	mkdir -p handoff/release-1.1
	cp $(subst $(BUILD),$(ECO1),$(HANDOFF_COMMITTED)) handoff/release-1.1/

# Sign-off of the ECO and the project's own scripts on its results
# The floorplan and the placement before the tree are the release's, which the ECO keeps.
signoff_eco1: eco1_final
	BUILD_DIR=$(ECO1) $(MAKE) --no-print-directory signoff_after_eco BUILD=$(ECO1) BASE_BUILD=$(BUILD) \
	  SIGNOFF_CONFIG=signoff/$(DESIGN)_eco1.toml

# Release 1.1: the release's sign-off, then the ECO's, one after the other
release_1.1:
	$(MAKE) --no-print-directory signoff
	$(MAKE) --no-print-directory signoff_eco1
endif
