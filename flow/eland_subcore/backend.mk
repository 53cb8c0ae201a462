# eland_subcore back end: scan, clock tree, routing, finishing and views

BACKEND_THREADS ?= 4
SCAN_COMMON := $(PLATFORM_COMMON) $(SUBCORE_FLOW)/design.tcl $(SUBCORE_FLOW)/config.tcl
BACKEND_COMMON := $(SCAN_COMMON) $(SUBCORE_FLOW)/backend.tcl
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

# LEFs and cell layouts for streaming, as flow/common/libraries.tcl reads them
STREAM_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeram_256x128.lef
STREAM_GDS := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SUBCORE)/scan.inputs: FORCE
	$(call content_stamp,$(SCAN_COMMON) $(SUBCORE_FLOW)/scan.py $(SUBCORE_SDC))

$(SUBCORE)/cts.inputs: FORCE
	$(call content_stamp,$(BACKEND_COMMON) $(SUBCORE_FLOW)/cts.tcl $(SUBCORE_SDC))

$(SUBCORE)/route.inputs: FORCE
	$(call content_stamp,$(BACKEND_COMMON) $(SUBCORE_FLOW)/route.tcl $(SUBCORE_SDC))

$(SUBCORE)/eco.inputs: FORCE
	$(call content_stamp,$(BACKEND_COMMON) $(SUBCORE_FLOW)/eco.tcl $(SUBCORE_SDC))

$(SUBCORE)/finish.inputs: FORCE
	$(call content_stamp,$(BACKEND_COMMON) $(SUBCORE_FLOW)/finish.tcl $(SUBCORE_SDC))

$(SUBCORE)/views.inputs: FORCE
	$(call content_stamp,$(BACKEND_COMMON) $(SUBCORE_FLOW)/views.tcl $(SUBCORE_SDC))

$(SUBCORE)/view_margins.inputs: FORCE
	$(call content_stamp,$(BACKEND_COMMON) $(SUBCORE_FLOW)/views.tcl $(SUBCORE_FLOW)/view_margins.tcl $(SUBCORE_SDC))

$(SUBCORE)/scan.odb: $(SUBCORE)/place.odb $(SUBCORE)/scan.inputs
	$(call logged,env $(SUBCORE_ENV) $(OPENROAD) -python -exit -threads $(BACKEND_THREADS) $(SUBCORE_FLOW)/scan.py,$(SUBCORE)/scan.log)
	@grep '^scan:' $(SUBCORE)/scan.log
	@head -3 $(SUBCORE)/scan_timing.rpt

$(SUBCORE)/scan_chains.tsv: $(SUBCORE)/scan.odb

$(SUBCORE)/cts.odb: $(SUBCORE)/scan.odb $(SUBCORE)/cts.inputs
	$(call logged,env $(SUBCORE_ENV) $(OPENROAD) -exit -threads $(BACKEND_THREADS) $(SUBCORE_FLOW)/cts.tcl,$(SUBCORE)/cts.log)
	@head -12 $(SUBCORE)/cts_timing.rpt

$(SUBCORE)/route.odb: $(SUBCORE)/cts.odb $(SUBCORE)/route.inputs
	$(call logged,env $(SUBCORE_ENV) $(OPENROAD) -exit -threads $(BACKEND_THREADS) $(SUBCORE_FLOW)/route.tcl,$(SUBCORE)/route.log)
	@grep -E '^route:|GRT-0096|Total' $(SUBCORE)/route.log | tail -4

# timing ECO on the routed database
$(SUBCORE)/eco.odb: $(SUBCORE)/route.odb $(SUBCORE)/eco.inputs
	$(call logged,env $(SUBCORE_ENV) $(OPENROAD) -exit -threads $(BACKEND_THREADS) $(SUBCORE_FLOW)/eco.tcl,$(SUBCORE)/eco.log)
	@grep -E '^eco:' $(SUBCORE)/eco.log
	@head -4 $(SUBCORE)/eco_before_timing.rpt

# One recipe writes the database, the DEF and the SPEF, so the GDS follows
# every new finish (with the DEF as a rule of its own, a rebuilt partition
# kept an older GDS).
$(SUBCORE)/final.odb $(SUBCORE)/final.def $(SUBCORE)/parasitics/eland_subcore.spef &: $(SUBCORE)/eco.odb $(SUBCORE)/finish.inputs
	$(call logged,env $(SUBCORE_ENV) $(OPENROAD) -exit -threads $(BACKEND_THREADS) $(SUBCORE_FLOW)/finish.tcl,$(SUBCORE)/finish.log)
	@head -4 $(SUBCORE)/final_timing.rpt


# The technology file's LEF paths count from the DEF's folder, or the
# stream loses its vias with only a warning.
$(SUBCORE)/klayout.lyt: $(ASAP7_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	    --lef-files $(STREAM_LEFS) --reference-dir $(SUBCORE)

# The SRAMs have no layout, so their cells stay empty.
$(SUBCORE)/final.gds: $(SUBCORE)/final.def $(SUBCORE)/klayout.lyt
	$(call logged,env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=eland_subcore \
	    -rd in_def=$(SUBCORE)/final.def -rd in_files="$(STREAM_GDS)" -rd seal_file= \
	    -rd out_file=$@ -rd tech_file=$(SUBCORE)/klayout.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py,$(SUBCORE)/gds.log)

# one session for each corner's timing model
$(SUBCORE)/eland_subcore_%.lib: $(SUBCORE)/final.odb $(SUBCORE)/views.inputs
	$(call logged,env $(SUBCORE_ENV) VIEW_CORNER=$(VIEW_CORNER_$*) $(OPENROAD) -exit -threads $(BACKEND_THREADS) $(SUBCORE_FLOW)/views.tcl,$(SUBCORE)/views_$*.log)

# what each view leaves out, for the top's repair at the partition pins
$(SUBCORE)/eland_subcore_%_margins.tsv: $(SUBCORE)/eland_subcore_%.lib $(SUBCORE)/view_margins.inputs
	$(call logged,env $(SUBCORE_ENV) VIEW_CORNER=$(VIEW_CORNER_$*) $(OPENROAD) -exit -threads $(BACKEND_THREADS) $(SUBCORE_FLOW)/view_margins.tcl,$(SUBCORE)/view_margins_$*.log)
	@grep '^view margins' $(SUBCORE)/view_margins_$*.log

VIEW_CORNER_ss := slow
VIEW_CORNER_tt := typical
VIEW_CORNER_ff := fast

$(SUBCORE)/eland_subcore.lef $(SUBCORE)/eland_subcore.v: $(SUBCORE)/eland_subcore_ss.lib

# Chain check: the self-test of the synchronizer rule, the routed chains
# against the list, and the placed database, which has no chains and must fail.
check-scan-subcore: $(SUBCORE)/final.odb
	$(call logged,env $(SUBCORE_ENV) SCAN_SELF_TEST=1 $(OPENROAD) -python -exit -threads 1 $(SUBCORE_FLOW)/scan.py,$(SUBCORE)/scan_self_test.log)
	@tail -1 $(SUBCORE)/scan_self_test.log
	$(call logged,env $(SUBCORE_ENV) SCAN_CHECK=$(SUBCORE)/final.odb $(OPENROAD) -python -exit -threads 1 $(SUBCORE_FLOW)/scan.py,$(SUBCORE)/scan_check.log)
	@tail -1 $(SUBCORE)/scan_check.log
	@if env $(SUBCORE_ENV) SCAN_CHECK=$(SUBCORE)/place.odb $(OPENROAD) -python -exit -threads 1 $(SUBCORE_FLOW)/scan.py \
	    > $(SUBCORE)/scan_check_rejects.log 2>&1; then \
	    echo "scan check passed a database without chains"; exit 1; \
	else tail -1 $(SUBCORE)/scan_check_rejects.log; fi

.PHONY: scan-subcore cts-subcore route-subcore eco-subcore finish-subcore gds-subcore views-subcore backend-subcore check-scan-subcore
scan-subcore: $(SUBCORE)/scan.odb
cts-subcore: $(SUBCORE)/cts.odb
route-subcore: $(SUBCORE)/route.odb
eco-subcore: $(SUBCORE)/eco.odb
finish-subcore: $(SUBCORE)/final.odb
gds-subcore: $(SUBCORE)/final.gds
views-subcore: $(foreach corner,ss tt ff,$(SUBCORE)/eland_subcore_$(corner).lib $(SUBCORE)/eland_subcore_$(corner)_margins.tsv)
backend-subcore: gds-subcore views-subcore
