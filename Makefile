# Citrine-SRP build

DESIGN := citrine_srp
BUILD := build/$(DESIGN)
OPENROAD := openroad -no_splash -threads 8 -exit
YOSYS := TMPDIR=/tmp yosys -q
PYTHON_EXE ?= python3
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC := $(filter-out constraints/shift.sdc constraints/capture.sdc,$(wildcard constraints/*.sdc))
VIEWS := $(foreach m,$(SRAMS),$(BUILD)/views/$(m).lib $(BUILD)/views/$(m).lef)

# ci, ci_function and ci_flow are listed below
.PHONY: ci ci_function ci_flow ci_place all synth scan floorplan pdn place cts global_route detailed_route eco final reports early check check_faults picture ci_flow clean FORCE
all: place

# Stage settings: the common block of flow/config.tcl and the stage's own block
settings = awk '/^\# (Synthesis|Scan|Floorplan|Power grid|Placement|Clock tree|Global route|Detailed route|ECO)/ {keep = ($$0 ~ /^\# ($(1))/)} /^\# (Kit and views|Cells never placed)/ {keep = 1} keep' flow/config.tcl

# Rewrite a stage's input hash only when the inputs' content changes, so that make's time rules follow content
define hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(filter-out FORCE,$^); $(call settings,$(1)) | sha256sum; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$@: inputs changed"; fi
endef

# Memory views for the tools
# The Liberty copy drops the 0.04 ns input transition limit, which the SDC replaces. The LEF copy gives every input a gate area, so that antenna repair sees the pins.
$(BUILD)/views/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@
$(BUILD)/views/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Synthesis
$(BUILD)/synth/inputs.sha: design.json $(SOURCES) flow/synth.tcl flow/abc_delay.script flow/alias_buffers.py $(VIEWS) FORCE
	$(call hash,Synthesis)
$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(YOSYS) -c flow/synth.tcl -l $(BUILD)/synth/synth.log
synth: $(BUILD)/synth/$(DESIGN).v

# Scan flop replacement
$(BUILD)/scan/inputs.sha: $(BUILD)/synth/$(DESIGN).v flow/scan.tcl flow/views.tcl $(VIEWS) FORCE
	$(call hash,Scan)
$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha
	$(OPENROAD) -log $(BUILD)/scan/scan.log flow/scan.tcl
scan: $(BUILD)/scan/$(DESIGN).odb

# Floorplan, macros, pins and taps
$(BUILD)/floorplan/inputs.sha: $(BUILD)/scan/$(DESIGN).odb flow/floorplan.tcl flow/views.tcl FORCE
	$(call hash,Floorplan)
$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	$(OPENROAD) -log $(BUILD)/floorplan/floorplan.log flow/floorplan.tcl
floorplan: $(BUILD)/floorplan/$(DESIGN).odb

# Power grid
$(BUILD)/pdn/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb flow/pdn.tcl flow/views.tcl FORCE
	$(call hash,Power grid)
$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha
	$(OPENROAD) -log $(BUILD)/pdn/pdn.log flow/pdn.tcl
pdn: $(BUILD)/pdn/$(DESIGN).odb

# Placement, scan stitching and repair
$(BUILD)/place/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb flow/place.tcl flow/stitch.tcl flow/timing_report.tcl flow/views.tcl rtl/citrine_pkg.sv $(FLOW_SDC) FORCE
	$(call hash,Placement)
$(BUILD)/place/placed.odb: $(BUILD)/place/inputs.sha
	$(OPENROAD) -log $(BUILD)/place/place.log flow/place.tcl
place: $(BUILD)/place/placed.odb

# Clock trees and repair
$(BUILD)/cts/inputs.sha: $(BUILD)/place/placed.odb flow/cts.tcl flow/clock_tree.tcl flow/cts_shift.tcl flow/cts_shift_trees.tcl flow/timing_report.tcl flow/views.tcl $(wildcard constraints/*.sdc) FORCE
	$(call hash,Clock tree)
$(BUILD)/cts/cts.odb: $(BUILD)/cts/inputs.sha
	$(OPENROAD) -log $(BUILD)/cts/cts.log flow/cts.tcl
	$(OPENROAD) -log $(BUILD)/cts/cts_shift.log flow/cts_shift.tcl
	$(OPENROAD) -log $(BUILD)/cts/cts_shift_trees.log flow/cts_shift_trees.tcl
cts: $(BUILD)/cts/cts.odb

# Global routing, repair, antennas and fill
$(BUILD)/route/global.sha: $(BUILD)/cts/cts.odb flow/global_route.tcl flow/timing_report.tcl flow/views.tcl $(FLOW_SDC) FORCE
	$(call hash,Global route)
$(BUILD)/route/global.odb: $(BUILD)/route/global.sha
	$(OPENROAD) -log $(BUILD)/route/global_route.log flow/global_route.tcl
global_route: $(BUILD)/route/global.odb

# Detailed routing
$(BUILD)/route/routed.sha: $(BUILD)/route/global.odb flow/detailed_route.sh flow/detailed_route.tcl flow/views.tcl FORCE
	$(call hash,Global route|Detailed route)
$(BUILD)/route/routed.odb: $(BUILD)/route/routed.sha
	flow/detailed_route.sh $(BUILD)/route $(OPENROAD)
detailed_route: $(BUILD)/route/routed.odb

# Timing ECO on the routed database
$(BUILD)/eco/inputs.sha: $(BUILD)/route/routed.odb flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh flow/eco_cells.tcl flow/eco_check.tcl flow/clock_balance.tcl flow/timing_report.tcl flow/views.tcl $(wildcard constraints/*.sdc) FORCE
	$(call hash,Clock tree|Global route|Detailed route|ECO)
# Each round extracts the last one's routes and repairs on them; the number of rounds is eco_rounds in config.tcl.
# A round's route keeps the untouched nets' wires, and routes every net again only where its attempts fail.
# The last round's routes are extracted once more and checked.
ECO_ROUNDS = $(shell awk '$$1 == "set" && $$2 == "eco_rounds" {print $$3}' flow/config.tcl)
$(BUILD)/eco/eco.odb: $(BUILD)/eco/inputs.sha
	@test -n "$(ECO_ROUNDS)" || { echo "eco: no eco_rounds in flow/config.tcl"; exit 1; }
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  ECO_ROUND=$$round ECO_CORNER=slow $(OPENROAD) -log $(BUILD)/eco/eco_extract_slow_$$round.log flow/eco_extract.tcl && \
	  ECO_ROUND=$$round ECO_CORNER=fast $(OPENROAD) -log $(BUILD)/eco/eco_extract_fast_$$round.log flow/eco_extract.tcl && \
	  ECO_ROUND=$$round $(OPENROAD) -log $(BUILD)/eco/eco_$$round.log flow/eco.tcl || exit 1; \
	  flow/eco_route.sh $$round $(BUILD)/eco $(OPENROAD) || exit 1; \
	done
	ECO_ROUND=$$(($(ECO_ROUNDS) + 1)) ECO_CORNER=slow $(OPENROAD) -log $(BUILD)/eco/eco_extract_slow_last.log flow/eco_extract.tcl
	$(OPENROAD) -log $(BUILD)/eco/eco_check.log flow/eco_check.tcl
	cp $(BUILD)/eco/eco_$(ECO_ROUNDS).odb $@
eco: $(BUILD)/eco/eco.odb

# Final database, netlist, DEF and GDS
$(BUILD)/final/inputs.sha: $(BUILD)/eco/eco.odb flow/final.tcl flow/gds.py flow/views.tcl $(VIEWS) FORCE
	$(call hash,Final)
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/inputs.sha
	$(OPENROAD) -log $(BUILD)/final/final.log flow/final.tcl
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final/$(DESIGN).def --out $@
final: $(BUILD)/final/$(DESIGN).gds


# Placement reports: slack per clock, bus legs, memory pins, global route overflow
$(BUILD)/reports/inputs.sha: $(BUILD)/place/placed.odb flow/reports.tcl flow/timing_report.tcl $(FLOW_SDC) FORCE
	$(call hash,Placement)
$(BUILD)/reports/congestion.rpt: $(BUILD)/reports/inputs.sha
	$(OPENROAD) -log $(BUILD)/reports/reports.log flow/reports.tcl
	sed -n '/GRT-0096/,/^Total/p' $(BUILD)/reports/reports.log > $(BUILD)/reports/overflow.txt
	cat $(BUILD)/reports/overflow.txt
reports: $(BUILD)/reports/congestion.rpt

# Floorplan and scan targets on the placed design
# CI gives its own placement and report folder.
PLACED ?= $(BUILD)/place/placed.odb
CHECK_REPORTS ?= $(BUILD)/reports
CHECK = openroad -python -exit tools/check_floorplan.py $(PLACED) --floorplan $(BUILD)/floorplan/$(DESIGN).odb
check: $(PLACED)
	$(CHECK)

# Break each target in memory once and require the check to fail
# Each fault is a target of its own, so that make -j runs them side by side. A fault counts as caught only when
# the check ran to its end and failed, since a crash says nothing about the target.
FAULTS := orientation channel pin_side bus_order utilization chain_length layers controller
FAULT_CHECKS := $(addprefix check_fault_,$(FAULTS))
.PHONY: $(FAULT_CHECKS)
check_faults: $(FAULT_CHECKS)
$(FAULT_CHECKS): check_fault_%: $(PLACED)
	@mkdir -p $(CHECK_REPORTS)
	@if $(CHECK) --fault $* > $(CHECK_REPORTS)/fault_$*.txt 2>&1; then \
	  echo "check_faults: $* passed unseen"; exit 1; \
	elif ! grep -q '^check: [1-9][0-9]* failures' $(CHECK_REPORTS)/fault_$*.txt; then \
	  echo "check_faults: $* did not run to its end, see $(CHECK_REPORTS)/fault_$*.txt"; exit 1; \
	else echo "check_faults: $* caught"; fi

# Layout picture
$(BUILD)/reports/placed.png: $(BUILD)/place/placed.odb flow/picture.tcl flow/picture.py
	$(OPENROAD) flow/picture.tcl
	$(PYTHON_EXE) flow/picture.py
picture: $(BUILD)/reports/placed.png

# Constraints and taps before routing
EARLY_OUT ?= build/so_early
early: $(PLACED)
	signoff run signoff/$(DESIGN).toml --early $(PLACED) --out $(EARLY_OUT)

# Continuous integration
# The function checks and the flow run side by side, each pinned to a core set of its own, since the sign-off run
# would otherwise start as many simulations and proofs as the machine has cores. The sign-off run is given one job,
# and the flow's OpenROAD runs one thread, for each core of its set. The eight cores of the two sets leave a shared
# machine the rest.
CI_FUNCTION_CORES ?= 0-4
CI_FLOW_CORES ?= 5-7
CI_FUNCTION_JOBS = $(shell taskset -c $(CI_FUNCTION_CORES) nproc)
CI_FLOW_THREADS = $(shell taskset -c $(CI_FLOW_CORES) nproc)
CI_BUILD := $(BUILD)/ci
CI_SETTINGS := PLACED=$(CI_BUILD)/place/placed.odb CHECK_REPORTS=$(CI_BUILD)/reports EARLY_OUT=build/signoff/ci_early

# CI's placement: the place stage for wirelength and without its repairs, in a folder of its own
$(CI_BUILD)/place/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb flow/place.tcl flow/stitch.tcl flow/timing_report.tcl flow/views.tcl rtl/citrine_pkg.sv $(FLOW_SDC) FORCE
	$(call hash,Placement)
$(CI_BUILD)/place/placed.odb: $(CI_BUILD)/place/inputs.sha
	@test -n "$(CI_FLOW_THREADS)" || { echo "ci_place: no cores in CI_FLOW_CORES=$(CI_FLOW_CORES)"; exit 1; }
	PLACE_MODE=ci PLACE_THREADS=$(CI_FLOW_THREADS) openroad -no_splash -threads $(CI_FLOW_THREADS) -exit -log $(CI_BUILD)/place/place.log flow/place.tcl
ci_place: $(CI_BUILD)/place/placed.odb

# The flow through global placement and scan stitching, the floorplan check with its faults, and the early sign-off
# The place stage stops on an illegal placement or an unconnected supply, and the early run on an unconstrained
# endpoint or a constraint that matches nothing.
ci_flow:
	taskset -c $(CI_FLOW_CORES) $(MAKE) --no-print-directory -j$(CI_FLOW_THREADS) $(CI_SETTINGS) early check check_faults

# Model self-test, bench, coverage and mutants under signoff
ci_function:
	python3 -m pytest -q model/test_model.py
	taskset -c $(CI_FUNCTION_CORES) signoff run signoff/$(DESIGN).toml -j $(CI_FUNCTION_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# The test command
# The function checks and the flow up to the floorplan check run side by side, each line marked with its half. The
# early sign-off comes last, alone on both sets, because it takes 8 minutes on the flow's three cores and 3.5 on eight.
# It is left out when the placement failed, and the command fails if any part fails.
ci: SHELL := /bin/bash
ci:
	@set -o pipefail; \
	{ $(MAKE) --no-print-directory ci_function 2>&1 | sed -u 's/^/function: /'; } & function_job=$$!; \
	{ taskset -c $(CI_FLOW_CORES) $(MAKE) --no-print-directory -j$(CI_FLOW_THREADS) $(CI_SETTINGS) check check_faults 2>&1 | \
	  sed -u 's/^/flow: /'; } & flow_job=$$!; \
	wait $$function_job; function_status=$$?; \
	wait $$flow_job; flow_status=$$?; \
	early_status=skipped; \
	if [ -f $(CI_BUILD)/place/placed.odb ]; then \
	  taskset -c $(CI_FUNCTION_CORES),$(CI_FLOW_CORES) $(MAKE) --no-print-directory $(CI_SETTINGS) early 2>&1 | sed -u 's/^/early: /'; \
	  early_status=$$?; \
	fi; \
	echo "ci: function checks exit $$function_status, flow exit $$flow_status, early sign-off exit $$early_status"; \
	test $$function_status -eq 0 -a $$flow_status -eq 0 -a "$$early_status" = 0

clean:
	rm -rf $(BUILD)

# Supply feed points for sign-off, from the power grid
power_sources: $(BUILD)/pdn/$(DESIGN).odb
	openroad -python -no_splash -exit tools/power_sources.py $< signoff/$(DESIGN).power.toml
include flow/signoff.mk
include flow/handoff.mk
