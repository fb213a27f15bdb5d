# Cell counts of both levels after each stage, and of the flat design

CELLS := $(BUILD)/cells
CELL_LEFS := $(LEFS) $(BUILD)/hha_partition/abstract/hha_partition.lef

# No stage is a prerequisite, so the target never starts the flow. It reads what the
# build holds and fails on any stage file that is missing.
.PHONY: cell-counts
cell-counts:
	$(PYTHON) scripts/cell_counts.py $(BUILD) $(foreach lef,$(CELL_LEFS),--lef $(lef)) --out $(CELLS)
