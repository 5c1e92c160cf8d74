# Citrine-SRP sign-off

FINAL := $(BUILD)/final
FINAL_NETLIST := $(FINAL)/$(DESIGN).v
FINAL_DB := $(FINAL)/$(DESIGN).odb
FINAL_SPEF := $(FINAL)/$(DESIGN).spef
SCAN_CHAINS := $(BUILD)/reports/scan_chains.txt
OWN := $(BUILD)/reports/own
# The floorplan and the placement before the tree, which an ECO takes over from the release
BASE_BUILD ?= $(BUILD)
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

.PHONY: signoff signoff_scripts

# Extra arguments for the sign-off run, such as --record after a change that moves its figures
SIGNOFF_ARGS ?=

# Run one command, show and keep its output, and record its exit status
# The status goes to a file because a pipe through tee would hide it. Nothing here stops on a failure, so one run
# reports every failure.
own_run = @echo "signoff_scripts: running $(1)"; { $(2); echo "$(1) $$? $(OWN)/$(1).log" >> $(OWN)/status.txt; } 2>&1 | tee $(OWN)/$(1).log

# The project's own scripts on the final results, each once more on its deliberate fault
# The SPEF is looked for when the recipe runs, since the final stage of the same make run may write it.
define own_scripts
$(call own_run,scan_shift_sim,python3 tools/scan_shift_sim.py $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --work $(OWN)/scan_shift_sim)
$(call own_run,scan_shift_sim_self_test,python3 tools/scan_shift_sim.py $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --self-test --work $(OWN)/scan_shift_sim_self_test)
$(call own_run,reset_x_sim,python3 tools/reset_x_sim.py $(FINAL_NETLIST) --work $(OWN)/reset_x_sim)
$(call own_run,reset_x_sim_self_test,python3 tools/reset_x_sim.py $(FINAL_NETLIST) --self-test --work $(OWN)/reset_x_sim_self_test)
$(call own_run,controller_sim,python3 tools/controller_sim.py $(FINAL_NETLIST) --work $(OWN)/controller_sim)
$(call own_run,controller_sim_self_test,python3 tools/controller_sim.py $(FINAL_NETLIST) --self-test --work $(OWN)/controller_sim_self_test)
$(call own_run,voter_upset_sim,python3 tools/voter_upset_sim.py $(FINAL_NETLIST) --work $(OWN)/voter_upset_sim)
$(call own_run,voter_upset_sim_self_test,python3 tools/voter_upset_sim.py $(FINAL_NETLIST) --self-test --work $(OWN)/voter_upset_sim_self_test)
$(call own_run,clock_tree_report,python3 tools/clock_tree_report.py $(FINAL_DB) $$(test -f $(FINAL_SPEF) && echo --spef $(FINAL_SPEF)) --work $(OWN)/clock_tree_report)
$(call own_run,clock_tree_report_self_test,python3 tools/clock_tree_report.py $(FINAL_DB) $$(test -f $(FINAL_SPEF) && echo --spef $(FINAL_SPEF)) --before-tree $(BASE_BUILD)/place/placed.odb --self-test --work $(OWN)/clock_tree_report_self_test)
$(call own_run,check_floorplan,openroad -python -exit tools/check_floorplan.py $(FINAL_DB) --floorplan $(BASE_BUILD)/floorplan/$(DESIGN).odb)
$(call own_run,check_floorplan_self_test,openroad -python -exit tools/check_floorplan.py $(FINAL_DB) --floorplan $(BASE_BUILD)/floorplan/$(DESIGN).odb --self-test)
$(call own_run,integration_check,python3 tools/integration_check.py --views $(HANDOFF) --work $(OWN)/integration_check)
$(call own_run,integration_check_self_test,python3 tools/integration_check.py --views $(HANDOFF) --self-test --work $(OWN)/integration_check_self_test)
endef

# Print one line per run with the last line of its log, and fail if any run failed
own_summary = @echo "signoff_scripts: summary"; failed=0; \
  while read name code log; do \
    if [ "$$code" = 0 ]; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
    printf 'signoff_scripts: %-28s %s, %s\n' "$$name" "$$verdict" "$$(tail -n 1 $$log)"; \
  done < $(OWN)/status.txt; \
  runs=$$(ls $(OWN)/*.log | wc -l); \
  if [ $$(wc -l < $(OWN)/status.txt) -ne $$runs ]; then echo "signoff_scripts: a run left no exit status"; failed=$$((failed + 1)); fi; \
  echo "signoff_scripts: $$failed of $$runs runs failed, logs in $(OWN)"; \
  test $$failed -eq 0

signoff_scripts: views
	@rm -rf $(OWN) && mkdir -p $(OWN)
	$(own_scripts)
	$(own_summary)

# Sign-off of the final design beside the project's own scripts
# The two read the same final results and write apart, so a sub-make runs them side by side: sign-off takes about
# an hour, most of it in its DRC deck, and the own scripts about twenty minutes, which no longer follow it.
# SIGNOFF OPEN exits 0, so open items on the pending list do not fail the target.
.PHONY: signoff_run signoff_own signoff_after_eco
signoff: $(FINAL)/$(DESIGN).gds views
	@rm -rf $(OWN) && mkdir -p $(OWN)
	@$(MAKE) --no-print-directory -j2 signoff_run signoff_own
	$(own_summary)
signoff_run:
	$(call own_run,signoff,signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS))

# The same on a final database that the caller has built, such as the ECO's (flow/eco1.mk)
signoff_after_eco: views
	@rm -rf $(OWN) && mkdir -p $(OWN)
	@$(MAKE) --no-print-directory -j2 signoff_run signoff_own
	$(own_summary)
signoff_own:
	$(own_scripts)
