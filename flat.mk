# Flat timing of the routed top with the routed partition in all eight places

FLAT := $(BUILD)/flat
FLAT_CORNERS := slow fast
FLAT_TIMEOUT := 900
FLAT_TOP_FINAL ?= $(TOP)/final
FLAT_PART_FINAL ?= $(PART)/final
FLAT_INSTANCES := $(foreach index,0 1 2 3 4 5 6 7,u_part$(index))

# Each session runs the tool with its full thread count, so they run one after another.
FLAT_CHECK = $(PYTHON) scripts/check_flat.py --run '$(call pnr,{script},{log})' \
  --timeout $(FLAT_TIMEOUT) --corners '$(FLAT_CORNERS)' --pending signoff/pending \
  $(foreach lef,$(LEFS),--lef $(lef))

.PHONY: check-flat check-flat-partition

check-flat:
	$(FLAT_CHECK) --top hha_top --final hha_top=$(FLAT_TOP_FINAL) --lef $(PART)/abstract/hha_partition.lef \
	  --block hha_partition --instances '$(FLAT_INSTANCES)' --final hha_partition=$(FLAT_PART_FINAL) \
	  --sdc func=$(TOP_SDC) --sdc shift=$(TOP_SHIFT_SDC) --out $(FLAT)

# The partition alone with its own constraints, which must give the figures of its final stage
check-flat-partition:
	$(FLAT_CHECK) --top hha_partition --final hha_partition=$(FLAT_PART_FINAL) \
	  --sdc func=$(PART_SDC) --sdc shift=$(PART_SHIFT_SDC) --out $(FLAT)/hha_partition

# B0: both routed B0 levels at 0.8 ns, with the SLVT cells' views
.PHONY: check-flat-b0
check-flat-b0:
	LEFS='$(LEFS) $(B0_LEFS)' SLOW_LIBS='$(B0_SLOW_LIBS)' FAST_LIBS='$(B0_FAST_LIBS)' HHA_CORE_PERIOD_PS=$(B0_PERIOD) \
	$(FLAT_CHECK) $(foreach lef,$(B0_LEFS),--lef $(lef)) --top hha_top --final hha_top=$(B0_TOP) \
	  --lef $(B0_VIEWS_DIR)/hha_partition.lef --block hha_partition --instances '$(FLAT_INSTANCES)' \
	  --final hha_partition=$(B0_PART) --sdc func=$(TOP_SDC) --sdc shift=$(TOP_SHIFT_SDC) --marker report.txt --out $(FLAT)/b0
