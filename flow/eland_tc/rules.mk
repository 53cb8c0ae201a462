# eland_tc top-level flow, included by the root Makefile

TOP_FLOW := flow/eland_tc
TOP_BUILD ?= $(or $(BUILD),build)/eland_tc
TOP_THREADS ?= 4
TOP_RTL_FILES ?= rtl/common/eland_pkg.sv $(filter-out rtl/common/eland_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)))
# provisional abstract until the partition flow writes eland_subcore.lef and its Liberty
SUBCORE_ABSTRACT ?= $(TOP_BUILD)/abstract
IR_POWER_SCALE ?= 1.0

TOP_ENV = FLOW_COMMON=$(abspath flow/common) TOP_BUILD=$(abspath $(TOP_BUILD)) \
	SUBCORE_ABSTRACT=$(abspath $(SUBCORE_ABSTRACT)) TOP_FLOW=$(abspath $(TOP_FLOW)) \
	OMP_NUM_THREADS=$(TOP_THREADS)
TOP_OPENROAD = $(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS)

.PHONY: abstract-top synth-top floorplan-top pdn-top ir-early-top place-top clean-top

abstract-top: $(SUBCORE_ABSTRACT)/eland_subcore.lef
synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/floorplan.odb
pdn-top: $(TOP_BUILD)/pdn.odb
ir-early-top: $(TOP_BUILD)/ir_early/summary.txt
place-top: $(TOP_BUILD)/place.odb

# Each stage reruns when the content of its inputs changes (content_stamp in
# the root Makefile), and after the stage before it has been rebuilt.
TOP_COMMON = flow/common/libraries.tcl
SUBCORE_VIEWS = $(SUBCORE_ABSTRACT)/eland_subcore.lef $(SUBCORE_ABSTRACT)/eland_subcore_slow.lib

$(TOP_BUILD)/abstract.inputs: FORCE
	$(call content_stamp,$(TOP_FLOW)/subcore_abstract.py)

$(TOP_BUILD)/synth.inputs: FORCE | $(SUBCORE_ABSTRACT)/eland_subcore.lef
	$(call content_stamp,$(TOP_COMMON) $(TOP_FLOW)/synth.tcl $(TOP_RTL_FILES) $(SUBCORE_VIEWS))

$(TOP_BUILD)/floorplan.inputs: FORCE | $(SUBCORE_ABSTRACT)/eland_subcore.lef
	$(call content_stamp,$(TOP_COMMON) $(TOP_FLOW)/floorplan.py $(TOP_FLOW)/floorplan_plan.py $(TOP_FLOW)/views.tcl $(SUBCORE_VIEWS))

$(TOP_BUILD)/pdn.inputs: FORCE
	$(call content_stamp,$(TOP_COMMON) $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.py $(TOP_FLOW)/views.tcl)

$(TOP_BUILD)/ir_early.inputs: FORCE
	$(call content_stamp,$(TOP_COMMON) $(TOP_FLOW)/ir_early.tcl $(TOP_FLOW)/current_map.py $(TOP_FLOW)/ir_check.py $(TOP_FLOW)/views.tcl)

$(TOP_BUILD)/place.inputs: FORCE | $(SUBCORE_ABSTRACT)/eland_subcore.lef
	$(call content_stamp,$(TOP_COMMON) $(TOP_FLOW)/place.tcl $(TOP_FLOW)/views.tcl constraints/eland_tc.func.sdc $(SUBCORE_VIEWS))

$(TOP_BUILD)/abstract/eland_subcore.lef: $(TOP_BUILD)/abstract.inputs
	python3 $(TOP_FLOW)/subcore_abstract.py --out $(TOP_BUILD)/abstract

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	mkdir -p $(TOP_BUILD)
	$(TOP_ENV) TOP_RTL_FILES="$(TOP_RTL_FILES)" yosys -c $(TOP_FLOW)/synth.tcl > $(TOP_BUILD)/synth.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/synth.log; false)
	grep -E "^ +[0-9]+ .* cells$$" $(TOP_BUILD)/synth_stat.txt | tail -1

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_BUILD)/floorplan.inputs
	$(TOP_OPENROAD) -python $(TOP_FLOW)/floorplan.py > $(TOP_BUILD)/floorplan.log 2>&1 || (tail -20 $(TOP_BUILD)/floorplan.log; false)
	tail -1 $(TOP_BUILD)/floorplan.log

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/pdn.inputs
	$(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl > $(TOP_BUILD)/pdn.log 2>&1 || (tail -20 $(TOP_BUILD)/pdn.log; false)
	$(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS) -python $(TOP_FLOW)/bumps.py \
		> $(TOP_BUILD)/bumps.log 2>&1 || (tail -20 $(TOP_BUILD)/bumps.log; false)
	tail -3 $(TOP_BUILD)/bumps.log

$(TOP_BUILD)/ir_early/summary.txt: $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/ir_early.inputs
	mkdir -p $(TOP_BUILD)/ir_early
	$(TOP_ENV) IR_POWER_SCALE=$(IR_POWER_SCALE) python3 $(TOP_FLOW)/current_map.py
	$(TOP_OPENROAD) $(TOP_FLOW)/ir_early.tcl > $(TOP_BUILD)/ir_early/ir.log 2>&1 || (tail -20 $(TOP_BUILD)/ir_early/ir.log; false)
	$(TOP_ENV) python3 $(TOP_FLOW)/ir_check.py

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/place.inputs
	$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/place.log 2>&1 || (tail -20 $(TOP_BUILD)/place.log; false)
	grep -E "^(placed|setup|hold)" $(TOP_BUILD)/place.log

clean-top:
	rm -rf $(TOP_BUILD)
