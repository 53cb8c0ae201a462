# Full rebuild and sign-off of both levels, included by the root Makefile

SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_STEPS_DIR := $(SIGNOFF_OUT)/steps
SIGNOFF_SUMMARY := $(SIGNOFF_OUT)/summary.txt

# Steps call make through this name rather than $(MAKE) itself, so that
# make -n signoff lists them without running the sub-makes.
SIGNOFF_MAKE = $(MAKE) --no-print-directory

# The maps quote drop against the 0.7 V that sign-off's ir check uses.
IR_MAP_SUPPLY ?= 0.7

# The top's scan shift joins the list once a makefile defines it.
SCAN_SHIFT_TOP := $(if $(shell grep -l '^scan-shift-top *:' $(MAKEFILE_LIST) 2>/dev/null),scan-shift-top)

SIGNOFF_STEPS := backend-subcore backend-top power-sources signoff-subcore signoff-top \
	scan-shift-subcore $(SCAN_SHIFT_TOP) xstate targets-subcore targets-top \
	flat-timing ir-map-subcore ir-map-top combined-ir

# Cores for each signoff run, kept low so that a level's sign-off can run
# beside the other level's build under make -j2.
SIGNOFF_JOBS ?= 4

# OPEN and PARTIAL exit 0 as well, so a level passes on a PASS verdict only.
signoff_level = signoff run signoff/$(1).toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(1) \
	&& grep -q '"verdict": "PASS"' $(SIGNOFF_OUT)/$(1)/report.json

ir_map = python3 scripts/ir_map.py $(2) $(IR_MAP_SUPPLY) \
	$(SIGNOFF_OUT)/$(1)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/$(1)/ir/VSS.voltage.csv

# step commands
step.backend-subcore = $(SIGNOFF_MAKE) gds-subcore views-subcore
step.backend-top = $(SIGNOFF_MAKE) backend-top
# The committed bump sources must be the ones that the top's grid gives.
step.power-sources = diff <(tail -n +2 $(BUILD)/eland_tc/bumps/power_sources.toml) <(tail -n +3 signoff/eland_tc.power.toml)
step.signoff-subcore = $(call signoff_level,eland_subcore)
step.signoff-top = $(call signoff_level,eland_tc)
step.scan-shift-subcore = $(SIGNOFF_MAKE) scan-shift-subcore
step.scan-shift-top = $(SIGNOFF_MAKE) scan-shift-top
step.xstate = bash tests/xstate/run.sh
step.targets-subcore = $(SIGNOFF_MAKE) targets-subcore
step.targets-top = $(SIGNOFF_MAKE) targets-top
step.flat-timing = bash scripts/flat_timing.sh --out $(BUILD)/flat_timing
step.ir-map-subcore = $(call ir_map,eland_subcore,runs/subcore_ir.png)
step.ir-map-top = $(call ir_map,eland_tc,runs/top_ir.png)
step.combined-ir = $(SIGNOFF_MAKE) combined-ir COMBINED_IR_PICTURE=runs/combined_ir.png

# What each step reads. The top's levels check reads the partition's report.
step_after.backend-top = backend-subcore
step_after.power-sources = backend-top
step_after.signoff-subcore = backend-subcore
step_after.signoff-top = backend-top signoff-subcore
step_after.scan-shift-subcore = backend-subcore
step_after.scan-shift-top = backend-top
step_after.targets-subcore = backend-subcore
step_after.targets-top = backend-top
step_after.flat-timing = backend-top
step_after.ir-map-subcore = signoff-subcore
step_after.ir-map-top = signoff-top
step_after.combined-ir = signoff-subcore signoff-top

# Each step runs into its log and keeps pass or fail. The recipe itself
# always succeeds, so a failed step never stops the ones after it.
SIGNOFF_RESULTS := $(SIGNOFF_STEPS:%=$(SIGNOFF_STEPS_DIR)/%.result)
.SECONDEXPANSION:
$(SIGNOFF_RESULTS): $(SIGNOFF_STEPS_DIR)/%.result: $$(foreach step,$$(step_after.$$*),$(SIGNOFF_STEPS_DIR)/$$(step).result)
	@echo "signoff step $* ($$(date +%H:%M))"
	@if ( $(step.$*) ) > $(SIGNOFF_STEPS_DIR)/$*.log 2>&1; then echo pass; else echo "fail (exit $$?)"; fi > $@.new
	@mv $@.new $@
	@echo "signoff step $*: $$(cat $@) ($$(date +%H:%M))"

# One line a step with the last line of its log. A step without a result
# counts as failed.
define signoff_summary
	@for step in $(SIGNOFF_STEPS); do \
	    result=$$(cat $(SIGNOFF_STEPS_DIR)/$$step.result 2>/dev/null); \
	    last=$$(grep -v '^[[:space:]]*$$' $(SIGNOFF_STEPS_DIR)/$$step.log 2>/dev/null | tail -n 1 | cut -c 1-200); \
	    if [ "$$result" = pass ]; then word=pass; else word=FAIL; fi; \
	    printf '%-5s %-19s %s\n' $$word $$step "$${result:-no result}: $${last:-no output}"; \
	done > $(SIGNOFF_SUMMARY)
	@failed=$$(grep -c '^FAIL' $(SIGNOFF_SUMMARY)); \
	    echo "$$failed of $(words $(SIGNOFF_STEPS)) steps failed; logs in $(SIGNOFF_STEPS_DIR)" >> $(SIGNOFF_SUMMARY); \
	    cat $(SIGNOFF_SUMMARY); \
	    [ $$failed -eq 0 ]
endef

# Every step runs again on each make signoff. Under make -j2 the partition's
# checks run beside the top's build.
.PHONY: signoff signoff-steps signoff-summary flat-timing
signoff:
	@rm -rf $(SIGNOFF_STEPS_DIR) $(SIGNOFF_SUMMARY)
	@mkdir -p $(SIGNOFF_STEPS_DIR)
	@$(MAKE) --no-print-directory signoff-steps
	$(signoff_summary)

signoff-steps: $(SIGNOFF_RESULTS)

signoff-summary:
	$(signoff_summary)

flat-timing:
	bash scripts/flat_timing.sh --out $(BUILD)/flat_timing

# hold budgets at the partitions' pins on the routed top, and the delay
# cells of each level
.PHONY: partition-budgets delay-cells
partition-budgets:
	python3 scripts/partition_budgets.py $(TOP_BUILD)/final.odb --spef $(TOP_BUILD)/parasitics/eland_tc.spef \
	    --out $(BUILD)/partition_budgets
delay-cells:
	openroad -python -exit -no_splash scripts/delay_cells.py $(SUBCORE)/final.odb
	openroad -python -exit -no_splash scripts/delay_cells.py $(TOP_BUILD)/final.odb
