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

$(TOP_BUILD)/abstract/eland_subcore.lef: $(TOP_FLOW)/subcore_abstract.py
	python3 $< --out $(TOP_BUILD)/abstract

$(TOP_BUILD)/synth.v: $(TOP_FLOW)/synth.tcl $(TOP_RTL_FILES) $(SUBCORE_ABSTRACT)/eland_subcore.lef
	mkdir -p $(TOP_BUILD)
	$(TOP_ENV) TOP_RTL_FILES="$(TOP_RTL_FILES)" yosys -c $< > $(TOP_BUILD)/synth.log 2>&1 \
		|| (tail -20 $(TOP_BUILD)/synth.log; false)
	grep -E "^ +[0-9]+ .* cells$$" $(TOP_BUILD)/synth_stat.txt | tail -1

$(TOP_BUILD)/floorplan.odb: $(TOP_FLOW)/floorplan.py $(TOP_FLOW)/floorplan_plan.py $(TOP_FLOW)/views.tcl $(TOP_BUILD)/synth.v
	$(TOP_OPENROAD) -python $< > $(TOP_BUILD)/floorplan.log 2>&1 || (tail -20 $(TOP_BUILD)/floorplan.log; false)
	tail -1 $(TOP_BUILD)/floorplan.log

$(TOP_BUILD)/pdn.odb: $(TOP_FLOW)/pdn.tcl $(TOP_BUILD)/floorplan.odb
	$(TOP_OPENROAD) $< > $(TOP_BUILD)/pdn.log 2>&1 || (tail -20 $(TOP_BUILD)/pdn.log; false)
	$(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS) -python $(TOP_FLOW)/bumps.py \
		> $(TOP_BUILD)/bumps.log 2>&1 || (tail -20 $(TOP_BUILD)/bumps.log; false)
	tail -3 $(TOP_BUILD)/bumps.log

$(TOP_BUILD)/ir_early/summary.txt: $(TOP_FLOW)/ir_early.tcl $(TOP_FLOW)/current_map.py $(TOP_BUILD)/pdn.odb
	mkdir -p $(TOP_BUILD)/ir_early
	$(TOP_ENV) IR_POWER_SCALE=$(IR_POWER_SCALE) python3 $(TOP_FLOW)/current_map.py
	$(TOP_OPENROAD) $< > $(TOP_BUILD)/ir_early/ir.log 2>&1 || (tail -20 $(TOP_BUILD)/ir_early/ir.log; false)
	$(TOP_ENV) python3 $(TOP_FLOW)/ir_check.py

$(TOP_BUILD)/place.odb: $(TOP_FLOW)/place.tcl $(TOP_BUILD)/pdn.odb constraints/eland_tc.func.sdc
	$(TOP_OPENROAD) $< > $(TOP_BUILD)/place.log 2>&1 || (tail -20 $(TOP_BUILD)/place.log; false)
	grep -E "^(placed|setup|hold)" $(TOP_BUILD)/place.log

clean-top:
	rm -rf $(TOP_BUILD)
