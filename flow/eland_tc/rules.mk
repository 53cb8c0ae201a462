# eland_tc top-level flow, included by the root Makefile

TOP_FLOW := flow/eland_tc
TOP_BUILD ?= $(or $(BUILD),build)/eland_tc
TOP_THREADS ?= 4
TOP_RTL_FILES ?= rtl/common/eland_pkg.sv $(filter-out rtl/common/eland_pkg.sv,$(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)))
IR_POWER_SCALE ?= 1.0

# The partition's views as its own flow writes them, so that the partition
# is built first. Work ahead of those views points SUBCORE_ABSTRACT at a
# folder of interim views instead (interim-views-top, abstract-top). The
# same views named through another path, such as the build folder's real
# location, are taken as they stand, without the partition's own rules.
SUBCORE_ABSTRACT ?= $(SUBCORE)
SUBCORE_LEF = $(SUBCORE_ABSTRACT)/eland_subcore.lef
SUBCORE_LIBS = $(foreach tag,ss tt ff,$(SUBCORE_ABSTRACT)/eland_subcore_$(tag).lib)
SUBCORE_GDS = $(SUBCORE_ABSTRACT)/final.gds
SUBCORE_MARGINS = $(foreach tag,ss tt ff,$(SUBCORE_ABSTRACT)/eland_subcore_$(tag)_margins.tsv)

TOP_ENV = FLOW_COMMON=$(abspath flow/common) TOP_BUILD=$(abspath $(TOP_BUILD)) \
	SUBCORE_ABSTRACT=$(abspath $(SUBCORE_ABSTRACT)) TOP_FLOW=$(abspath $(TOP_FLOW)) \
	OMP_NUM_THREADS=$(TOP_THREADS)
TOP_OPENROAD = env $(TOP_ENV) openroad -no_init -exit -threads $(TOP_THREADS)

.PHONY: abstract-top interim-views-top synth-top floorplan-top pdn-top ir-early-top place-top \
	scan-top cts-top global-route-top route-top eco-top eco-swap-top eco-fix-top eco-fix-swap-top eco-touch-top finish-top gds-top views-top backend-top check-scan-top clean-top

abstract-top: $(TOP_BUILD)/abstract/eland_subcore.lef
synth-top: $(TOP_BUILD)/synth.v
floorplan-top: $(TOP_BUILD)/floorplan.odb
pdn-top: $(TOP_BUILD)/pdn.odb
ir-early-top: $(TOP_BUILD)/ir_early/summary.txt
place-top: $(TOP_BUILD)/place.odb
scan-top: $(TOP_BUILD)/scan.odb
cts-top: $(TOP_BUILD)/cts.odb
global-route-top: $(TOP_BUILD)/global_route.odb
route-top: $(TOP_BUILD)/route.odb
eco-top: $(TOP_BUILD)/eco.odb
eco-swap-top: $(TOP_BUILD)/eco_swap.odb
eco-fix-top: $(TOP_BUILD)/eco_fix.odb
eco-fix-swap-top: $(TOP_BUILD)/eco_fix_swap.odb
eco-touch-top: $(TOP_BUILD)/eco_touch.odb
finish-top: $(TOP_BUILD)/final.odb
gds-top: $(TOP_BUILD)/final.gds
views-top: $(foreach tag,ss tt ff,$(TOP_BUILD)/eland_tc_$(tag).lib) $(TOP_BUILD)/eland_tc.sdc
backend-top: gds-top views-top

# Each stage reruns when the content of its inputs changes (content_stamp in
# the root Makefile), and after the stage before it has been rebuilt. The
# partition's views are order-only here, so that they exist before their
# content is taken.
TOP_COMMON = flow/common/libraries.tcl $(TOP_FLOW)/views.tcl
TOP_BACKEND = $(TOP_COMMON) $(TOP_FLOW)/backend.tcl constraints/eland_tc.func.sdc $(SUBCORE_LIBS)

$(TOP_BUILD)/abstract.inputs: FORCE
	$(call content_stamp,$(TOP_FLOW)/subcore_abstract.py)

$(TOP_BUILD)/synth.inputs: FORCE | $(SUBCORE_LIBS)
	$(call content_stamp,$(TOP_COMMON) $(TOP_FLOW)/synth.tcl $(TOP_RTL_FILES) $(SUBCORE_ABSTRACT)/eland_subcore_ss.lib)

$(TOP_BUILD)/floorplan.inputs: FORCE | $(SUBCORE_LEF)
	$(call content_stamp,$(TOP_COMMON) $(TOP_FLOW)/floorplan.py $(TOP_FLOW)/floorplan_plan.py $(SUBCORE_LEF))

$(TOP_BUILD)/pdn.inputs: FORCE
	$(call content_stamp,$(TOP_COMMON) $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.py)

$(TOP_BUILD)/ir_early.inputs: FORCE
	$(call content_stamp,$(TOP_COMMON) $(TOP_FLOW)/ir_early.tcl $(TOP_FLOW)/current_map.py $(TOP_FLOW)/ir_check.py)

$(TOP_BUILD)/place.inputs: FORCE | $(SUBCORE_LIBS)
	$(call content_stamp,$(TOP_COMMON) $(TOP_FLOW)/place.tcl constraints/eland_tc.func.sdc $(SUBCORE_ABSTRACT)/eland_subcore_ss.lib)

$(TOP_BUILD)/scan.inputs: FORCE | $(SUBCORE_LIBS)
	$(call content_stamp,$(TOP_BACKEND) $(TOP_FLOW)/scan.py)

$(TOP_BUILD)/cts.inputs: FORCE | $(SUBCORE_LIBS)
	$(call content_stamp,$(TOP_BACKEND) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/shift_hold.tcl constraints/eland_tc.shift.sdc)

$(TOP_BUILD)/global_route.inputs: FORCE | $(SUBCORE_LIBS)
	$(call content_stamp,$(TOP_BACKEND) $(TOP_FLOW)/global_route.tcl)

$(TOP_BUILD)/route.inputs: FORCE | $(SUBCORE_LIBS)
	$(call content_stamp,$(TOP_BACKEND) $(TOP_FLOW)/route.tcl)

$(TOP_BUILD)/eco.inputs: FORCE | $(SUBCORE_LIBS)
	$(call content_stamp,$(TOP_BACKEND) $(TOP_FLOW)/eco.tcl)

$(TOP_BUILD)/eco_swap.inputs: FORCE | $(SUBCORE_LIBS) $(SUBCORE_MARGINS)
	$(call content_stamp,$(TOP_BACKEND) $(TOP_FLOW)/eco_swap.tcl $(TOP_FLOW)/partition_margins.tcl $(SUBCORE_MARGINS))

$(TOP_BUILD)/eco_fix.inputs: FORCE | $(SUBCORE_LIBS) $(SUBCORE_MARGINS)
	$(call content_stamp,$(TOP_BACKEND) $(TOP_FLOW)/eco_fix.tcl $(TOP_FLOW)/partition_margins.tcl $(SUBCORE_MARGINS))

$(TOP_BUILD)/eco_touch.inputs: FORCE | $(SUBCORE_LIBS) $(SUBCORE_MARGINS)
	$(call content_stamp,$(TOP_BACKEND) $(TOP_FLOW)/eco_touch.tcl $(TOP_FLOW)/partition_margins.tcl $(SUBCORE_MARGINS))

$(TOP_BUILD)/finish.inputs: FORCE | $(SUBCORE_LIBS)
	$(call content_stamp,$(TOP_BACKEND) $(TOP_FLOW)/finish.tcl constraints/eland_tc.shift.sdc)

$(TOP_BUILD)/views.inputs: FORCE | $(SUBCORE_LIBS) $(SUBCORE_LEF)
	$(call content_stamp,$(TOP_BACKEND) $(TOP_FLOW)/handoff.tcl $(SUBCORE_LEF))

$(TOP_BUILD)/abstract/eland_subcore.lef: $(TOP_BUILD)/abstract.inputs
	python3 $(TOP_FLOW)/subcore_abstract.py --out $(TOP_BUILD)/abstract

# Interim views for work ahead of the partition's own: the abstract LEF of
# the partition database INTERIM_SOURCE, and Liberty from the same database
# once it has its clock tree (INTERIM_TIMING=1), else provisional budgets.
INTERIM_SOURCE ?= $(SUBCORE)/place.odb
INTERIM_TIMING ?= 0
interim-views-top:
	@test "$(abspath $(SUBCORE_ABSTRACT))" != "$(abspath $(SUBCORE))" || \
	    (echo "interim views need a SUBCORE_ABSTRACT folder of their own"; false)
	mkdir -p $(SUBCORE_ABSTRACT)
	env INTERIM_SOURCE=$(INTERIM_SOURCE) INTERIM_CORNER=slow INTERIM_TIMING=0 \
	    $(TOP_OPENROAD) $(TOP_FLOW)/interim_views.tcl > $(SUBCORE_ABSTRACT)/interim_lef.log 2>&1
	if [ "$(INTERIM_TIMING)" = 1 ]; then \
	    for corner in slow typical fast; do \
	        env INTERIM_SOURCE=$(INTERIM_SOURCE) INTERIM_CORNER=$$corner INTERIM_TIMING=1 \
	            $(TOP_OPENROAD) $(TOP_FLOW)/interim_views.tcl > $(SUBCORE_ABSTRACT)/interim_$$corner.log 2>&1 || exit 1; \
	    done; \
	else \
	    python3 $(TOP_FLOW)/subcore_abstract.py --liberty-only --out $(SUBCORE_ABSTRACT); \
	fi

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/synth.inputs
	$(call logged,env $(TOP_ENV) TOP_RTL_FILES="$(TOP_RTL_FILES)" yosys -c $(TOP_FLOW)/synth.tcl,$(TOP_BUILD)/synth.log)
	@grep -E "^ +[0-9]+ .* cells$$" $(TOP_BUILD)/synth_stat.txt | tail -1

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_BUILD)/floorplan.inputs
	$(call logged,$(TOP_OPENROAD) -python $(TOP_FLOW)/floorplan.py,$(TOP_BUILD)/floorplan.log)
	@tail -1 $(TOP_BUILD)/floorplan.log

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/pdn.inputs
	$(call logged,$(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl,$(TOP_BUILD)/pdn.log)
	$(call logged,$(TOP_OPENROAD) -python $(TOP_FLOW)/bumps.py,$(TOP_BUILD)/bumps.log)
	@tail -3 $(TOP_BUILD)/bumps.log

$(TOP_BUILD)/ir_early/summary.txt: $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/ir_early.inputs
	mkdir -p $(TOP_BUILD)/ir_early
	env $(TOP_ENV) IR_POWER_SCALE=$(IR_POWER_SCALE) python3 $(TOP_FLOW)/current_map.py
	$(call logged,$(TOP_OPENROAD) $(TOP_FLOW)/ir_early.tcl,$(TOP_BUILD)/ir_early/ir.log)
	env $(TOP_ENV) python3 $(TOP_FLOW)/ir_check.py

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/place.inputs
	$(call logged,$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl,$(TOP_BUILD)/place.log)
	@grep -E "^(placed|setup|hold)" $(TOP_BUILD)/place.log

$(TOP_BUILD)/scan.odb: $(TOP_BUILD)/place.odb $(TOP_BUILD)/scan.inputs
	$(call logged,$(TOP_OPENROAD) -python $(TOP_FLOW)/scan.py,$(TOP_BUILD)/scan.log)
	@grep -E '^scan: (chain|[0-9])' $(TOP_BUILD)/scan.log
	@head -4 $(TOP_BUILD)/scan_timing.rpt

$(TOP_BUILD)/scan_chains.tsv: $(TOP_BUILD)/scan.odb

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/scan.odb $(TOP_BUILD)/cts.inputs
	$(call logged,$(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl,$(TOP_BUILD)/cts.log)
	@cat $(TOP_BUILD)/cts_clock.rpt
	@head -4 $(TOP_BUILD)/cts_timing.rpt
	$(call logged,$(TOP_OPENROAD) $(TOP_FLOW)/shift_hold.tcl,$(TOP_BUILD)/shift_hold.log)
	@head -4 $(TOP_BUILD)/cts_shift_timing.rpt
	@cat $(TOP_BUILD)/cts_hold_cells.rpt

# Global routing stops on overflow, so detailed routing starts only from a
# clean global route.
$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/cts.odb $(TOP_BUILD)/global_route.inputs
	$(call logged,$(TOP_OPENROAD) $(TOP_FLOW)/global_route.tcl,$(TOP_BUILD)/global_route.log)
	@grep -E 'GRT-0096|Total' $(TOP_BUILD)/global_route.log | tail -3
	@head -4 $(TOP_BUILD)/global_route_repair_timing.rpt

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/global_route.odb $(TOP_BUILD)/route.inputs
	$(call logged,$(TOP_OPENROAD) $(TOP_FLOW)/route.tcl,$(TOP_BUILD)/route.log)
	@grep -E '^route:' $(TOP_BUILD)/route.log

# Clock and timing ECO on the routed database, from the parasitics that a
# session of its own extracts first; finishing reads its database.
$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb $(TOP_BUILD)/eco.inputs
	$(call logged,env ECO_STEP=extract ECO_DB=route $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/eco_extract.log)
	$(call logged,env ECO_STEP=edit $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/eco.log)
	@grep -E '^eco:' $(TOP_BUILD)/eco.log

# Vt swaps on the ECO's routed database, from its own extraction
$(TOP_BUILD)/eco_swap.odb: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco_swap.inputs
	$(call logged,env ECO_STEP=extract ECO_DB=eco $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/eco_swap_extract.log)
	$(call logged,$(TOP_OPENROAD) $(TOP_FLOW)/eco_swap.tcl,$(TOP_BUILD)/eco_swap.log)
	@grep -E '^eco:' $(TOP_BUILD)/eco_swap.log

# Last fixes on the swapped database from its own extraction: slew,
# port-register skew and hold, and a route from the guides
$(TOP_BUILD)/eco_fix.odb: $(TOP_BUILD)/eco_swap.odb $(TOP_BUILD)/eco_fix.inputs
	$(call logged,env ECO_STEP=extract ECO_DB=eco_swap $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/eco_fix_extract.log)
	$(call logged,$(TOP_OPENROAD) $(TOP_FLOW)/eco_fix.tcl,$(TOP_BUILD)/eco_fix.log)
	@grep -E '^(eco|partition margins):' $(TOP_BUILD)/eco_fix.log

# Vt swaps again, on the last fixes' route
$(TOP_BUILD)/eco_fix_swap.odb: $(TOP_BUILD)/eco_fix.odb $(TOP_BUILD)/eco_swap.inputs
	$(call logged,env ECO_STEP=extract ECO_DB=eco_fix $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl,$(TOP_BUILD)/eco_fix_swap_extract.log)
	$(call logged,env SWAP_SOURCE=eco_fix $(TOP_OPENROAD) $(TOP_FLOW)/eco_swap.tcl,$(TOP_BUILD)/eco_fix_swap.log)
	@grep -E '^eco: [0-9]' $(TOP_BUILD)/eco_fix_swap.log

# Vt swaps for setup under a wider target, every wire kept
$(TOP_BUILD)/eco_touch.odb: $(TOP_BUILD)/eco_fix_swap.odb $(TOP_BUILD)/eco_touch.inputs
	$(call logged,$(TOP_OPENROAD) $(TOP_FLOW)/eco_touch.tcl,$(TOP_BUILD)/eco_touch.log)
	@grep -E '^eco:' $(TOP_BUILD)/eco_touch.log

# One recipe writes the database, the DEF and the SPEF, so the GDS follows
# every new finish.
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/parasitics/eland_tc.spef &: $(TOP_BUILD)/eco_touch.odb $(TOP_BUILD)/finish.inputs
	$(call logged,$(TOP_OPENROAD) $(TOP_FLOW)/finish.tcl,$(TOP_BUILD)/finish.log)
	@head -4 $(TOP_BUILD)/final_timing.rpt
	@head -4 $(TOP_BUILD)/final_timing_shift.rpt


# The technology file's LEF paths count from the DEF's folder, or the
# stream loses its vias with only a warning.
TOP_ASAP7 := $(FLOW_HOME)/platforms/asap7
TOP_STREAM_LEFS = $(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(TOP_ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(TOP_ASAP7)/lef/fakeram_256x128.lef $(SUBCORE_LEF)
TOP_STREAM_GDS = $(foreach vt,L R SL,$(TOP_ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_BUILD)/klayout.lyt: $(TOP_ASAP7)/KLayout/asap7.lyt $(SUBCORE_LEF)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(TOP_STREAM_LEFS) --reference-dir $(TOP_BUILD)

# The staging banks have no layout, so their cells stay empty. The
# partition's layout replaces its abstract.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_BUILD)/klayout.lyt $(SUBCORE_GDS)
	$(call logged,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=eland_tc \
	    -rd in_def=$(TOP_BUILD)/final.def -rd in_files="$(TOP_STREAM_GDS) $(SUBCORE_GDS)" -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py,$(TOP_BUILD)/gds.log)

# Hand-off views, one session for each corner's timing model
$(TOP_BUILD)/eland_tc_%.lib: $(TOP_BUILD)/final.odb $(TOP_BUILD)/views.inputs
	$(call logged,env VIEW_CORNER=$(TOP_VIEW_CORNER_$*) $(TOP_OPENROAD) $(TOP_FLOW)/handoff.tcl,$(TOP_BUILD)/views_$*.log)

TOP_VIEW_CORNER_ss := slow
TOP_VIEW_CORNER_tt := typical
TOP_VIEW_CORNER_ff := fast

$(TOP_BUILD)/eland_tc.lef $(TOP_BUILD)/eland_tc.v: $(TOP_BUILD)/eland_tc_ss.lib

$(TOP_BUILD)/eland_tc.sdc: $(TOP_BUILD)/final.odb $(TOP_BUILD)/views.inputs
	$(call logged,env VIEW_CORNER=slow VIEW_SDC=1 $(TOP_OPENROAD) $(TOP_FLOW)/handoff.tcl,$(TOP_BUILD)/views_sdc.log)

# Chain check: the self-test of the synchronizer rule, the routed chains
# against the list, and the placed database, which has no chains and must fail.
check-scan-top: $(TOP_BUILD)/final.odb
	$(call logged,env $(TOP_ENV) SCAN_SELF_TEST=1 openroad -no_init -exit -threads 1 -python $(TOP_FLOW)/scan.py,$(TOP_BUILD)/scan_self_test.log)
	@tail -1 $(TOP_BUILD)/scan_self_test.log
	$(call logged,env $(TOP_ENV) SCAN_CHECK=$(TOP_BUILD)/final.odb openroad -no_init -exit -threads 1 -python $(TOP_FLOW)/scan.py,$(TOP_BUILD)/scan_check.log)
	@tail -1 $(TOP_BUILD)/scan_check.log
	@if env $(TOP_ENV) SCAN_CHECK=$(TOP_BUILD)/place.odb openroad -no_init -exit -threads 1 -python $(TOP_FLOW)/scan.py \
	    > $(TOP_BUILD)/scan_check_rejects.log 2>&1; then \
	    echo "scan check passed a database without chains"; exit 1; \
	else tail -1 $(TOP_BUILD)/scan_check_rejects.log; fi

# Scan shift through every chain at the top's pins, with the partitions
# simulated from their own netlist. Each partition chain is shifted together
# with the register that the top adds on either side of it.
.PHONY: scan-shift-top
scan-shift-top: $(TOP_BUILD)/final.odb $(TOP_BUILD)/scan_chains.tsv $(SUBCORE)/eland_subcore.v $(SUBCORE)/scan_chains.tsv
	python3 tests/scan/scan_shift.py $(TOP_BUILD)/final.odb $(TOP_BUILD)/scan_chains.tsv \
	    --partition $(SUBCORE)/eland_subcore.v $(SUBCORE)/scan_chains.tsv \
	    --simulator verilator --out $(BUILD)/scan_shift_top

clean-top:
	rm -rf $(TOP_BUILD)
