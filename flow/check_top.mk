# eland_tc floorplan checks, included by the root Makefile after the top's rules

# pin edges, layers and spacing, then the check's own test on broken copies
.PHONY: check-floorplan-top
check-floorplan-top: $(TOP_BUILD)/floorplan.odb
	$(call logged,openroad -python -exit -threads 1 scripts/check_floorplan.py $(TOP_BUILD)/floorplan.odb,$(TOP_BUILD)/check_floorplan.log)
	@grep -E "^(pins|check_floorplan)" $(TOP_BUILD)/check_floorplan.log
	$(call logged,env TOP_BUILD=$(TOP_BUILD) bash tests/check_floorplan_rejects.sh top,$(TOP_BUILD)/check_floorplan_rejects.log)
	@cat $(TOP_BUILD)/check_floorplan_rejects.log
