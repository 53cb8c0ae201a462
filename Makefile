# Eland-TC implementation flow

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 6
BUILD ?= build
OPENROAD ?= openroad
YOSYS ?= yosys
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
TIME := /usr/bin/time -f "%e s, %M kB"

export FLOW_HOME

# A stage reruns when the content of its inputs changes. Each stamp holds the
# checksums of one stage's inputs and is rewritten only when they differ, so
# a fresh checkout or a touched file alone rebuilds nothing.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one tool step into a log, report time and peak memory, and show the log's
# end on failure.
define logged
	@mkdir -p $(@D)
	@echo "$(1) -> $(2)"
	@if $(TIME) -o $(2).time $(1) > $(2) 2>&1; then cat $(2).time; else tail -40 $(2); cat $(2).time; exit 1; fi
endef

.PHONY: FORCE
FORCE:

SYNTH_COMMON := flow/common/libraries.tcl flow/common/abc_delay.script
PLATFORM_COMMON := flow/common/libraries.tcl flow/common/platform.tcl

# ---------------------------------------------------------------- eland_subcore

SUBCORE := $(BUILD)/eland_subcore
SUBCORE_FLOW := flow/eland_subcore
SUBCORE_RTL ?= $(sort $(wildcard rtl/common/*.sv rtl/sram/*.sv rtl/subcore/*.sv))
SUBCORE_SDC := constraints/eland_subcore.func.sdc constraints/eland_subcore.shift.sdc
SUBCORE_ENV := BUILD_DIR=$(SUBCORE)

$(SUBCORE)/synth.inputs: FORCE
	$(call content_stamp,$(SUBCORE_RTL) $(SYNTH_COMMON) $(SUBCORE_FLOW)/design.tcl $(SUBCORE_FLOW)/synth.tcl)

$(SUBCORE)/floorplan.inputs: FORCE
	$(call content_stamp,$(PLATFORM_COMMON) $(SUBCORE_FLOW)/design.tcl $(SUBCORE_FLOW)/config.tcl $(SUBCORE_FLOW)/floorplan.py)

$(SUBCORE)/pdn.inputs: FORCE
	$(call content_stamp,$(PLATFORM_COMMON) $(SUBCORE_FLOW)/design.tcl $(SUBCORE_FLOW)/config.tcl $(SUBCORE_FLOW)/pdn.tcl)

$(SUBCORE)/place.inputs: FORCE
	$(call content_stamp,$(PLATFORM_COMMON) $(SUBCORE_FLOW)/design.tcl $(SUBCORE_FLOW)/config.tcl $(SUBCORE_FLOW)/place.tcl $(SUBCORE_SDC))

$(SUBCORE)/synth.v: $(SUBCORE)/synth.inputs
	$(call logged,env $(SUBCORE_ENV) RTL_FILES="$(SUBCORE_RTL)" $(YOSYS) -c $(SUBCORE_FLOW)/synth.tcl,$(SUBCORE)/synth.log)
	@awk '/design hierarchy/ {top = 1} top && NF == 3 && $$3 ~ /ASAP7/ {cells += $$1; area += $$2; if ($$3 ~ /^DFF/) flops += $$1} \
	    END {printf "standard cells %d, area %.1f um2, flops %d\n", cells, area, flops}' $(SUBCORE)/synth_stat.txt

$(SUBCORE)/floorplan.odb: $(SUBCORE)/synth.v $(SUBCORE)/floorplan.inputs
	$(call logged,env $(SUBCORE_ENV) $(OPENROAD) -python -exit -threads $(THREADS) $(SUBCORE_FLOW)/floorplan.py,$(SUBCORE)/floorplan.log)

$(SUBCORE)/pdn.odb: $(SUBCORE)/floorplan.odb $(SUBCORE)/pdn.inputs
	$(call logged,env $(SUBCORE_ENV) $(OPENROAD) -exit -threads $(THREADS) $(SUBCORE_FLOW)/pdn.tcl,$(SUBCORE)/pdn.log)

$(SUBCORE)/place.odb: $(SUBCORE)/pdn.odb $(SUBCORE)/place.inputs
	$(call logged,env $(SUBCORE_ENV) $(OPENROAD) -exit -threads $(THREADS) $(SUBCORE_FLOW)/place.tcl,$(SUBCORE)/place.log)
	@head -3 $(SUBCORE)/place_timing.rpt

$(SUBCORE)/place.png: $(SUBCORE)/place.odb $(SUBCORE_FLOW)/image.py
	$(call logged,$(KLAYOUT_PYTHON) $(SUBCORE_FLOW)/image.py $(SUBCORE)/place.def $@,$(SUBCORE)/image.log)

.PHONY: synth-subcore floorplan-subcore pdn-subcore place-subcore image-subcore check-subcore ci-subcore early-subcore clean-subcore
synth-subcore: $(SUBCORE)/synth.v
floorplan-subcore: $(SUBCORE)/floorplan.odb
pdn-subcore: $(SUBCORE)/pdn.odb
place-subcore: $(SUBCORE)/place.odb
image-subcore: $(SUBCORE)/place.png

# constraints, placement legality and supply connections, then the floorplan
# targets, then the floorplan check's own test on a deliberately broken layout
check-subcore: $(SUBCORE)/place.odb
	$(call logged,env $(SUBCORE_ENV) CHECK_MODE=func $(OPENROAD) -exit -threads $(THREADS) $(SUBCORE_FLOW)/check.tcl,$(SUBCORE)/check_func.log)
	@tail -12 $(SUBCORE)/check_func.log
	$(call logged,env $(SUBCORE_ENV) CHECK_MODE=shift $(OPENROAD) -exit -threads $(THREADS) $(SUBCORE_FLOW)/check.tcl,$(SUBCORE)/check_shift.log)
	@tail -12 $(SUBCORE)/check_shift.log
	$(call logged,$(OPENROAD) -python -exit -threads 1 scripts/check_floorplan.py $(SUBCORE)/place.odb,$(SUBCORE)/check_floorplan.log)
	@tail -20 $(SUBCORE)/check_floorplan.log
	$(call logged,env $(SUBCORE_ENV) bash tests/check_floorplan_rejects.sh,$(SUBCORE)/check_floorplan_rejects.log)
	@tail -8 $(SUBCORE)/check_floorplan_rejects.log

ci-subcore: check-subcore

early-subcore: $(SUBCORE)/place.odb
	signoff run signoff/eland_subcore.toml --early $(SUBCORE)/place.odb --out $(BUILD)/signoff_early_subcore

clean-subcore:
	rm -rf $(SUBCORE)

# ---------------------------------------------------------------- top level

-include flow/eland_tc/rules.mk
-include flow/check_top.mk

# ---------------------------------------------------------------- back end and tests

-include flow/eland_subcore/backend.mk

# the project's own checks: model unit tests, DOT_LENGTH elaboration, four-state
# reset, the top testbench at DOT_LENGTH 8
.PHONY: test
test:
	python3 -m unittest discover -s tests/model
	bash tests/elaboration/check_dot_length.sh
	bash tests/xstate/run.sh
	bash tests/dot_length/run.sh

# scan shift through every chain of the routed partition
.PHONY: scan-shift-subcore
scan-shift-subcore: $(SUBCORE)/final.odb
	python3 tests/scan/scan_shift.py $(SUBCORE)/final.odb $(SUBCORE)/scan_chains.tsv --out $(BUILD)/scan_shift_subcore

# the specification's targets that the sign-off does not measure
.PHONY: targets-subcore targets-top
targets-subcore: $(SUBCORE)/final.odb
	openroad -python -exit -no_splash scripts/check_targets.py partition $(SUBCORE)/final.odb
targets-top: $(TOP_BUILD)/place.odb
	openroad -python -exit -no_splash scripts/check_targets.py top $(TOP_BUILD)/place.odb
	bash tests/check_targets_rejects.sh $(TOP_BUILD)/place.odb

# full rebuild and sign-off of both levels, outside CI
-include flow/signoff.mk
-include flow/combined_ir.mk

# hand-off views and timing excerpts
-include flow/handoff.mk
