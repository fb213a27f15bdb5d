# Equivalence of each level's last netlist with its RTL, for the Makefile

EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_DIR := $(BUILD)/equiv
EQUIV_JOB := $(PYTHON) tools/equiv/job.py
EQUIV_SYNTH_SCRIPT := $(SYNTH_SCRIPT)
EQUIV_HINT_SCRIPT := tools/equiv/synth_stages.tcl

# Both levels prove in about 10 s, so the budget only stops a run that has lost its way.
# A faulty netlist can take minutes to end, as no answer. The timeout covers the
# certificate check after the budget.
EQUIV_WALL := 900
EQUIV_MEMORY := 16
EQUIV_TIMEOUT := $(shell echo $$(( $(EQUIV_WALL) + 300 )))

# Scan is held off and the chains' outputs are left out on both sides, because the
# RTL ties them low and the flow stitches them after synthesis.
EQUIV_HELD := scan_en=0 test_mode=0
EQUIV_PORTS_OFF := scan_out

# A netlist of one level can be given in place of the flow's last (EQUIV_NETLIST=file).
# One with cells of other flavours than the flow's needs their views too.
EQUIV_NETLIST ?=
EQUIV_CELL_LIBS ?= $(SLOW_LIBS)

# $(call equiv_level,level,files,sdc,black boxes,kept modules,clocks)
define equiv_level
@echo "equiv: $(1) reference, synthesis with stages, job"
@rm -rf $(EQUIV_DIR)/$(1)
@mkdir -p $(EQUIV_DIR)/$(1)/in $(EQUIV_DIR)/$(1)/synth

@$(SYNTH) ref --top $(1) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) $(addprefix --blackbox ,$(4)) \
  $(addprefix --remove-port ,$(EQUIV_PORTS_OFF)) --findings $(EQUIV_DIR)/$(1)/in/ref.findings \
  -o $(EQUIV_DIR)/$(1)/in/ref.v $(2) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 \
  || { tail -5 $(EQUIV_DIR)/$(1)/ref.log; echo "equiv: $(1) reference not written"; exit 1; }

@EQUIV_STAGES=$(EQUIV_DIR)/$(1)/in/stages EQUIV_SYNTH_SCRIPT=$(EQUIV_SYNTH_SCRIPT) \
  $(call synthesize,$(1),$(2),$(3),$(4),$(5),$(EQUIV_DIR)/$(1)/synth) \
  || { tail -5 $(EQUIV_DIR)/$(1)/synth/synth.log; echo "equiv: $(1) synthesis for hints failed"; exit 1; }

@$(EQUIV_JOB) write --level $(1) --dir $(EQUIV_DIR)/$(1) --build $(BUILD) $(if $(EQUIV_NETLIST),--netlist $(EQUIV_NETLIST)) \
  --lib $(EQUIV_CELL_LIBS) $(MACRO_LIBS) --clock $(6) --constant $(EQUIV_HELD) --remove-port $(EQUIV_PORTS_OFF) \
  --threads $(THREADS) --wall $(EQUIV_WALL) --memory $(EQUIV_MEMORY)

@cd $$(realpath $(EQUIV_DIR)/$(1)) && { timeout -k 30 $(EQUIV_TIMEOUT) $(EQUIV) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_code; }
@$(EQUIV_JOB) result --level $(1) --dir $(EQUIV_DIR)/$(1)
endef

.PHONY: equiv equiv-partition equiv-top
equiv: equiv-partition equiv-top

# The stages come from the flow's own synthesis script with -stages added.
equiv-partition equiv-top: private SYNTH_SCRIPT := $(EQUIV_HINT_SCRIPT)

equiv-partition:
	$(call equiv_level,hha_partition,$(PART_FILES),$(PART_SDC),,,clk)

# The partitions are black boxes here, compared at their pins, as they are proved on their own.
equiv-top:
	$(call equiv_level,hha_top,$(TOP_FILES),$(TOP_SDC),hha_partition,$(TOP_KEEP),clk pclk)

# Each B0 round's netlist against the frozen A0 netlist of its level, register by register,
# in $(BUILD)/b0/equiv_a0/LEVEL/roundN. The round netlists come from eco.mk.
EQUIV_A0_DIR = $(BUILD)/b0/equiv_a0

# $(call equiv_frozen,level,round,clocks,black boxes as MODULE=NETLIST)
define equiv_frozen
@rm -rf $(EQUIV_A0_DIR)/$(1)/round$(2)
@mkdir -p $(EQUIV_A0_DIR)/$(1)/round$(2)
@$(EQUIV_JOB) pair --level $(1) --dir $(EQUIV_A0_DIR)/$(1)/round$(2) \
  --golden $(BUILD)/$(1)/final/$(1).v --candidate $(B0)/$(1)/round$(2)/$(1).v \
  --lib $(B0_SLOW_LIBS) $(MACRO_LIBS) --clock $(3) $(if $(4),--box $(4)) \
  --threads $(THREADS) --wall $(EQUIV_WALL) --memory $(EQUIV_MEMORY)
@cd $$(realpath $(EQUIV_A0_DIR)/$(1)/round$(2)) && { timeout -k 30 $(EQUIV_TIMEOUT) $(EQUIV) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_code; }
@$(EQUIV_JOB) result --level $(1) --dir $(EQUIV_A0_DIR)/$(1)/round$(2)

endef

.PHONY: b0-equiv-a0 b0-equiv-a0-partition b0-equiv-a0-top
b0-equiv-a0: b0-equiv-a0-partition b0-equiv-a0-top

b0-equiv-a0-partition: b0-partition
	$(foreach round,$(shell seq $(B0_ROUNDS_hha_partition)),$(call equiv_frozen,hha_partition,$(round),clk))

# The partition is a black box with the ports of its A0 netlist, which B0 keeps.
b0-equiv-a0-top: b0-top
	$(foreach round,$(shell seq $(B0_ROUNDS_hha_top)),$(call equiv_frozen,hha_top,$(round),clk pclk,hha_partition=$(PART)/final/hha_partition.v))

# Registers whose next state differs between two netlists, paired by name with scan held
# off, for a functional ECO: one register of the RTL a line in the out file.
# $(call equiv_differs,level,golden netlist,changed netlist,black boxes as MODULE=NETLIST,clocks,folder,out file)
EQUIV_DIFFERS := $(PYTHON) tools/equiv/differs.py
define equiv_differs
@rm -rf $(6)
@mkdir -p $(6)
$(EQUIV_JOB) pair --level $(1) --dir $(6) --golden $(2) --candidate $(3) \
  --lib $(SLOW_LIBS) $(MACRO_LIBS) --clock $(5) $(if $(4),--box $(4)) \
  --constant $(EQUIV_HELD) --remove-port $(EQUIV_PORTS_OFF) --control-off \
  --threads $(THREADS) --wall $(EQUIV_WALL) --memory $(EQUIV_MEMORY)
@cd $$(realpath $(6)) && { timeout -k 30 $(EQUIV_TIMEOUT) $(EQUIV) --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_code; }
$(EQUIV_DIFFERS) --dir $(6) --out $(7)
endef
