# Revisions A1 and B1: the functional ECO on the routed top of A0 and of B0
#
# The change is kept as patches in eco/a1/, applied to copies in the build folder, so
# that release 1.0's sources stay as they were released.

ifndef a1_mk_read
a1_mk_read := 1

A1 := $(BUILD)/a1
A1_RTL := $(A1)/rtl/hha_apb_regs.sv
A1_BENCH := $(A1)/tb/hha_top_tb.sv

# $(call patched_copy,copy,original,patch): the copy is rewritten only when its content
# changes, so that what reads it is redone on content, not on dates
define patched_copy
$(1): FORCE $(2) $(3)
	@mkdir -p $$(@D)
	@patch -s -o - $(2) $(3) > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@: patched from $(2)"; fi
endef
$(eval $(call patched_copy,$(A1_RTL),rtl/hha_apb_regs.sv,eco/a1/hha_apb_regs.patch))
$(eval $(call patched_copy,$(A1_BENCH),tb/hha_top_tb.sv,eco/a1/hha_top_tb.patch))

.PHONY: a1-sources a1-synth
a1-sources: $(A1_RTL) $(A1_BENCH)

# The patched top, synthesized as A0's was; the ECO takes its changed logic from here
A1_TOP_FILES = $(call design_files,designs/hha_top_a1.json)
$(eval $(call stage_inputs,$(A1)/synth,$(A1_RTL) $(filter-out $(A1_RTL),$(A1_TOP_FILES)) $(TOP_SDC) $(SYNTH_SCRIPT),\
  $(SYNTH_VERSION) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE) $(TOP_KEEP) $(THREADS)))
$(A1)/synth/hha_top.v: $(A1)/synth/inputs.sha
	$(call synthesize,hha_top,$(A1_TOP_FILES),$(TOP_SDC),hha_partition,$(TOP_KEEP),$(@D))
a1-synth: $(A1)/synth/hha_top.v

# The patched netlist against the frozen A0 netlist, register by register with scan held
# off: the registers whose next state differs are those that the ECO gives new logic.
$(eval $(call stage_inputs,$(A1)/differs,$(A1)/synth/hha_top.v $(TOP)/final/hha_top.v $(PART)/final/hha_partition.v,\
  $(EQUIV_VERSION) $(SLOW_LIBS) $(MACRO_LIBS)))
$(A1)/differs/registers.txt: $(A1)/differs/inputs.sha
	$(call equiv_differs,hha_top,$(A1)/synth/hha_top.v,$(TOP)/final/hha_top.v,hha_partition=$(PART)/final/hha_partition.v,clk pclk,$(@D)/job,$@)

# The new logic of each revision, cut where the routed netlist already has a net that the
# simulation matches, so that only what is new is added
ECO_LIBERTY := $(filter %.lib %.lib.gz,$(SLOW_LIBS))
ECO_PREFIX := eco1_
# $(call eco_patch,folder,frozen netlist)
define eco_patch
$(1)/patch.tcl: $(1)/patch.json ;
$(1)/patch.json: $(A1)/differs/registers.txt $(A1)/synth/hha_top.v $(2) scripts/eco_patch.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/eco_patch.py --netlist $(A1)/synth/hha_top.v --top hha_top --registers $$< \
	  --lef $(LEFS) $(B0_LEFS) --frozen $(2) --liberty $(ECO_LIBERTY) --prefer-local --prefix $(ECO_PREFIX) \
	  --out $$@ --tcl $$(@:.json=.tcl)
endef
$(eval $(call eco_patch,$(A1),$(TOP)/final/hha_top.v))
$(eval $(call eco_patch,$(BUILD)/b1,$(B0_TOP)/hha_top.v))

# The ECO stage on a routed top: $(call functional_eco,folder,start folder,period,views,extra LEFs,environment)
FECO_FLOW := flow/feco.tcl $(FLOW_LIB) flow/hha_top/setup.tcl $(TOP_SDC) $(TOP_SHIFT_SDC)
define functional_eco
$(call stage_inputs,$(1),$(2)/hha_top.odb $(2)/hha_top.spef $(dir $(1))patch.tcl $(FECO_FLOW) $(4),\
  $(PNR_VERSION) $(3) $(5) $(THREADS))
$(1)/report.txt: $(1)/inputs.sha
	FLOW_LEVEL=hha_top ECO_FROM=$(2) ECO_DIR=$(1) ECO_PERIOD_PS=$(3) ECO_PATCH=$(dir $(1))patch.tcl \
	  $(if $(4),ECO_BLOCK_VIEWS=$(dir $(firstword $(4)))) $(if $(5),ECO_EXTRA_LEFS='$(5)') $(6) \
	  $$(call pnr,flow/feco.tcl,$(1)/eco.log)
$(addprefix $(1)/hha_top,.odb .def .v .spef): $(1)/report.txt ;
endef

A1_TOP := $(A1)/hha_top
B1_TOP := $(BUILD)/b1/hha_top
$(eval $(call functional_eco,$(A1_TOP),$(TOP)/final,833.333,,,))
$(eval $(call functional_eco,$(B1_TOP),$(B0_TOP),$(B0_PERIOD),$(B0_VIEWS),$(B0_LEFS),$(B0_ENV)))

# GDS of each, over the partition of the same base revision
$(A1_TOP)/hha_top.gds: $(A1_TOP)/hha_top.def $(PART)/final/hha_partition.gds $(GDS_SCRIPT)
	$(call stream,hha_top,$<,$(LEFS) $(PART)/abstract/hha_partition.lef,\
	  $(PART)/final/hha_partition.gds $(CELL_GDS),fakeregfile_.*,$@)
$(B1_TOP)/hha_top.gds: $(B1_TOP)/hha_top.def $(B0_PART)/hha_partition.gds $(B0_VIEWS_DIR)/hha_partition.lef $(GDS_SCRIPT)
	$(call stream,hha_top,$<,$(LEFS) $(B0_LEFS) $(B0_VIEWS_DIR)/hha_partition.lef,\
	  $(B0_PART)/hha_partition.gds $(B0_CELL_GDS),fakeregfile_.*,$@)

# Each ECO netlist against the patched RTL, as the flow's own proof before sign-off
.PHONY: a1-equiv b1-equiv
a1-equiv b1-equiv: private SYNTH_SCRIPT := $(EQUIV_HINT_SCRIPT)
a1-equiv: private EQUIV_DIR := $(A1)/equiv
a1-equiv: private EQUIV_NETLIST := $(A1_TOP)/hha_top.v
a1-equiv: $(A1_TOP)/hha_top.v
	$(call equiv_level,hha_top,$(A1_TOP_FILES),$(TOP_SDC),hha_partition,$(TOP_KEEP),clk pclk)

b1-equiv: private EQUIV_DIR := $(BUILD)/b1/equiv
b1-equiv: private EQUIV_NETLIST := $(B1_TOP)/hha_top.v
b1-equiv: private EQUIV_CELL_LIBS := $(B0_SLOW_LIBS)
b1-equiv: $(B1_TOP)/hha_top.v
	$(call equiv_level,hha_top,$(A1_TOP_FILES),$(TOP_SDC),hha_partition,$(TOP_KEEP),clk pclk)

# Project checks of each ECO netlist: scan shift through every chain, with the partition's
# netlist of the same base revision in all eight places, and the four-state reset check
.PHONY: check-a1 check-scan-a1-top check-scan-b1-top check-xprop-a1-top check-xprop-b1-top
check-a1: check-scan-a1-top check-scan-b1-top check-xprop-a1-top check-xprop-b1-top

check-scan-a1-top: $(A1_TOP)/hha_top.v
	$(CHECK_PYTHON) scripts/check_scan.py --top hha_top --netlist $< \
	  --block hha_partition=$(PART_PLACED_NETLIST) --timeout 3600 \
	  --chains 216 --max-length $(SCAN_MAX_LENGTH) --cells $(CELL_MODELS) --models $(MACRO_MODELS) \
	  --simulate '$(SIM_GATES)' --out $(CHECKS)/scan/a1_hha_top

check-scan-b1-top: $(B1_TOP)/hha_top.v
	$(CHECK_PYTHON) scripts/check_scan.py --top hha_top --netlist $< \
	  --block hha_partition=$(B0_PART_NETLIST) --timeout 3600 \
	  --chains 216 --max-length $(SCAN_MAX_LENGTH) --cells $(CELL_MODELS) --models $(MACRO_MODELS) \
	  --simulate '$(SIM_GATES)' --out $(CHECKS)/scan/b1_hha_top

check-xprop-a1-top: $(A1_TOP)/hha_top.v
	$(XPROP) --name a1_hha_top --netlist $< --netlist $(PART_PLACED_NETLIST) \
	  --simulate '$(SIM_GATES)' --out $(CHECKS)/xprop/a1_hha_top

check-xprop-b1-top: $(B1_TOP)/hha_top.v
	$(XPROP) --name b1_hha_top --netlist $< --netlist $(B0_PART_NETLIST) \
	  --simulate '$(SIM_GATES)' --out $(CHECKS)/xprop/b1_hha_top

# Flat timing of each ECO top over its partition, as for A0 and B0
.PHONY: check-flat-a1 check-flat-b1
check-flat-a1: $(A1_TOP)/report.txt
	$(FLAT_CHECK) --top hha_top --final hha_top=$(A1_TOP) --lef $(PART)/abstract/hha_partition.lef \
	  --block hha_partition --instances '$(FLAT_INSTANCES)' --final hha_partition=$(FLAT_PART_FINAL) \
	  --sdc func=$(TOP_SDC) --sdc shift=$(TOP_SHIFT_SDC) --marker hha_top=report.txt --out $(FLAT)/a1

check-flat-b1: $(B1_TOP)/report.txt
	LEFS='$(LEFS) $(B0_LEFS)' SLOW_LIBS='$(B0_SLOW_LIBS)' FAST_LIBS='$(B0_FAST_LIBS)' HHA_CORE_PERIOD_PS=$(B0_PERIOD) \
	$(FLAT_CHECK) $(foreach lef,$(B0_LEFS),--lef $(lef)) --top hha_top --final hha_top=$(B1_TOP) \
	  --lef $(B0_VIEWS_DIR)/hha_partition.lef --block hha_partition --instances '$(FLAT_INSTANCES)' \
	  --final hha_partition=$(B0_PART) --sdc func=$(TOP_SDC) --sdc shift=$(TOP_SHIFT_SDC) --marker report.txt --out $(FLAT)/b1

# Hand-off of each ECO top, over the partition that A0 and B0 hand off unchanged
HANDOFF_PERIOD_a1 := 833.333
HANDOFF_PERIOD_b1 := $(B0_PERIOD)
HANDOFF_FROM_a1_hha_top := $(A1_TOP)
HANDOFF_FROM_b1_hha_top := $(B1_TOP)
HANDOFF_STAGE_a1 := functional ECO on A0
HANDOFF_STAGE_b1 := functional ECO on B0
HANDOFF_NAME_a1 := A1
HANDOFF_NAME_b1 := B1
HANDOFF_PART_VIEWS_a1 := $(HANDOFF_PART_VIEWS_a0)
HANDOFF_PART_VIEWS_b1 := $(HANDOFF_PART_VIEWS_b0)
HANDOFF_ENV_a1 :=
HANDOFF_ENV_b1 := $(B0_ENV)
HANDOFF_VIEWS_a1_hha_top := $(HANDOFF)/views/a1/hha_top
HANDOFF_VIEWS_b1_hha_top := $(HANDOFF)/views/b1/hha_top
HANDOFF_VIEWS_STAGE_a1_hha_top := hand-off views
HANDOFF_VIEWS_STAGE_b1_hha_top := hand-off views
$(foreach revision,a1 b1,$(eval $(call handoff_top_views,$(revision))) \
  $(eval $(call handoff_level,$(revision),hha_top)) $(eval $(call handoff_manifest,$(revision),hha_top)))

.PHONY: handoff-a1 handoff-b1 handoff-a1-hha_top handoff-b1-hha_top
handoff-a1: handoff-a1-hha_top
handoff-b1: handoff-b1-hha_top
handoff-a1-hha_top: $(HANDOFF)/a1/hha_top/manifest.txt
handoff-b1-hha_top: $(HANDOFF)/b1/hha_top/manifest.txt
handoff: handoff-a1 handoff-b1

# The DRC windows that each ECO touches, against those that its sign-off run has drawn;
# ECO_DRC_SEEDS lists further runs as SEED=FOLDER (--only drc --seed SEED --out FOLDER).
ECO_DRC_SEEDS :=
.PHONY: eco-windows
eco-windows:
	@status=0; for revision in a1 b1; do \
	  $(PYTHON) scripts/eco_windows.py --def $(BUILD)/$$revision/hha_top/hha_top.def \
	    --added $(BUILD)/$$revision/hha_top/added.txt --rerouted $(BUILD)/$$revision/hha_top/rerouted.txt \
	    --drc default=$(BUILD)/signoff/hha_top_$$revision/drc $(ECO_DRC_SEEDS) \
	    --out $(BUILD)/$$revision/hha_top/windows.txt || status=1; \
	done; exit $$status

.PHONY: a1 b1 a1-differs a1-patch
a1-differs: $(A1)/differs/registers.txt
a1-patch: $(A1)/patch.json $(BUILD)/b1/patch.json
# Each revision with every file of the build folder that its sign-off configuration
# names and make writes: the ECO's layout and the patched sources, the bench among them
a1: $(A1_TOP)/hha_top.gds $(A1_RTL) $(A1_BENCH)
b1: $(B1_TOP)/hha_top.gds $(A1_RTL) $(A1_BENCH)

endif
