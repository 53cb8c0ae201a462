# Combined static IR of the top and its partitions by location, included by the root Makefile

COMBINED_IR_TOP ?= $(BUILD)/eland_tc/final.odb
COMBINED_IR_TOP_SIGNOFF ?= $(BUILD)/signoff/eland_tc
COMBINED_IR_PARTITION ?= $(BUILD)/eland_subcore/final.odb
COMBINED_IR_PARTITION_SIGNOFF ?= $(BUILD)/signoff/eland_subcore
COMBINED_IR_OUT ?= $(BUILD)/combined_ir
COMBINED_IR_PICTURE ?= $(COMBINED_IR_OUT)/combined_ir.png
COMBINED_IR_THREADS ?= 4

COMBINED_IR_INPUTS = $(COMBINED_IR_TOP) $(COMBINED_IR_TOP_SIGNOFF) $(COMBINED_IR_PARTITION) $(COMBINED_IR_PARTITION_SIGNOFF)

# The script runs the top's and the partition's solver sessions side by side,
# each with half of COMBINED_IR_THREADS.
.PHONY: combined-ir combined-ir-rejects
combined-ir:
	$(OPENROAD) -python -exit -no_splash -threads 1 scripts/combined_ir.py \
	    --top $(COMBINED_IR_TOP) --top-signoff $(COMBINED_IR_TOP_SIGNOFF) \
	    --partition $(COMBINED_IR_PARTITION) --partition-signoff $(COMBINED_IR_PARTITION_SIGNOFF) \
	    --out $(COMBINED_IR_OUT) --picture $(COMBINED_IR_PICTURE) --threads $(COMBINED_IR_THREADS)

combined-ir-rejects:
	env OPENROAD=$(OPENROAD) THREADS=$(COMBINED_IR_THREADS) bash tests/combined_ir_rejects.sh \
	    $(COMBINED_IR_INPUTS) $(BUILD)/combined_ir_rejects
