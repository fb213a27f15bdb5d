# Revision B0: timing ECO rounds on the routed A0 levels, with their views, GDS and checks

# handoff.mk reads this file first, for the B0 files it hands off.
ifndef eco_mk_read
eco_mk_read := 1

B0 := $(BUILD)/b0
B0_PERIOD := 800
B0_ROUNDS_hha_partition := 1
B0_ROUNDS_hha_top := 1

# The kit's SLVT cells join A0's two flavours. Flops and latches stay in the first Vt.
slvt_twins = $(foreach lib,$(1),$(if $(findstring _LVT_,$(lib)),$(subst _LVT_,_SLVT_,$(lib))))
B0_SLOW_LIBS := $(SLOW_LIBS) $(call slvt_twins,$(SLOW_LIBS))
B0_TYPICAL_LIBS := $(TYPICAL_LIBS) $(call slvt_twins,$(TYPICAL_LIBS))
B0_FAST_LIBS := $(FAST_LIBS) $(call slvt_twins,$(FAST_LIBS))
B0_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
B0_CELL_GDS := $(CELL_GDS) $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
B0_DONT_USE := $(LAYOUT_DONT_USE) DFF*_SL SDF*_SL DHL*_SL DLL*_SL
B0_ENV := B0_PERIOD_PS=$(B0_PERIOD) SLOW_LIBS='$(B0_SLOW_LIBS)' TYPICAL_LIBS='$(B0_TYPICAL_LIBS)' FAST_LIBS='$(B0_FAST_LIBS)' \
  LAYOUT_DONT_USE='$(B0_DONT_USE)' B0_LEFS='$(B0_LEFS)'

b0_last = $(B0)/$(1)/round$(B0_ROUNDS_$(1))
B0_PART := $(call b0_last,hha_partition)
B0_TOP := $(call b0_last,hha_top)
B0_VIEWS_DIR := $(B0)/hha_partition/views
B0_VIEWS := $(B0_VIEWS_DIR)/hha_partition.lef \
  $(foreach corner,$(ABSTRACT_CORNERS),$(B0_VIEWS_DIR)/hha_partition_$(corner).lib)

B0_FLOW_hha_partition := flow/eco.tcl $(FLOW_LIB) flow/hha_partition/setup.tcl $(PART_SDC) $(PART_SHIFT_SDC)
B0_FLOW_hha_top := flow/eco.tcl $(FLOW_LIB) flow/hha_top/setup.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(B0_VIEWS)

# A round starts from the one before, and the first from the A0 database and parasitics.
# Those are hashed with the round's inputs but not made here: B0 is an ECO on A0 as it
# was routed, and a rebuilt A0 would be another start, so A0 is made on its own first.
# $(call b0_start,level,round)
b0_start = $(if $(filter 1,$(2)),$(BUILD)/$(1)/final,$(B0)/$(1)/round$(shell echo $$(( $(2) - 1 ))))

# $(call b0_round,level,round)
define b0_round
$(B0)/$(1)/round$(2)/inputs.sha: FORCE $(B0_FLOW_$(1)) $(if $(filter 1,$(2)),,$(call b0_start,$(1),$(2))/report.txt)
	@mkdir -p $$(@D)
	@{ sha256sum $(call b0_start,$(1),$(2))/$(1).odb $(call b0_start,$(1),$(2))/$(1).spef $(B0_FLOW_$(1)) \
	  && echo '$(PNR_VERSION) $(B0_PERIOD) $(B0_DONT_USE) $(B0_LEFS) $(THREADS)'; } > $$@.new \
	  || { rm -f $$@.new; echo "$(1): no routed start in $(call b0_start,$(1),$(2))"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$(@D): inputs changed"; fi

$(B0)/$(1)/round$(2)/report.txt: $(B0)/$(1)/round$(2)/inputs.sha
	FLOW_LEVEL=$(1) B0_ROUND=$(2) $(if $(filter hha_top,$(1)),B0_BLOCK_VIEWS=$(B0_VIEWS_DIR)) $(B0_ENV) \
	  $$(call pnr,flow/eco.tcl,$$(@D)/eco.log)
$(addprefix $(B0)/$(1)/round$(2)/$(1),.odb .def .v .spef): $(B0)/$(1)/round$(2)/report.txt ;
endef

$(foreach round,$(shell seq $(B0_ROUNDS_hha_partition)),$(eval $(call b0_round,hha_partition,$(round))))
$(foreach round,$(shell seq $(B0_ROUNDS_hha_top)),$(eval $(call b0_round,hha_top,$(round))))

# Views of the B0 partition for the top, written like A0's from a copy of the functional
# constraints without set_driving_cell
$(eval $(call stage_inputs,$(B0_VIEWS_DIR),$(B0_PART)/hha_partition.odb $(B0_PART)/hha_partition.spef \
  $(PART_SDC) $(FLOW_LIB) flow/hha_partition/setup.tcl flow/eco_views.tcl flow/lef_cutouts.py,$(PNR_VERSION) $(B0_PERIOD)))
$(B0_VIEWS_DIR)/hha_partition.lef: $(B0_VIEWS_DIR)/inputs.sha
	grep -v set_driving_cell $(PART_SDC) > $(@D)/views.sdc
	for corner in $(ABSTRACT_CORNERS); do \
	  FLOW_CORNER=$$corner B0_FROM=$(B0_PART) B0_VIEWS_DIR=$(@D) $(B0_ENV) \
	    $(call pnr,flow/eco_views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done
	$(PYTHON) flow/lef_cutouts.py $@
$(filter %.lib,$(B0_VIEWS)): $(B0_VIEWS_DIR)/hha_partition.lef ;

# GDS of each level, with the SLVT cells' layouts merged in too
$(B0_PART)/hha_partition.gds: $(B0_PART)/hha_partition.def $(GDS_SCRIPT)
	$(call stream,hha_partition,$<,$(PART_LEFS) $(B0_LEFS),$(B0_CELL_GDS),fakeregfile_.*,$@)

$(B0_TOP)/hha_top.gds: $(B0_TOP)/hha_top.def $(B0_PART)/hha_partition.gds $(B0_VIEWS_DIR)/hha_partition.lef $(GDS_SCRIPT)
	$(call stream,hha_top,$<,$(LEFS) $(B0_LEFS) $(B0_VIEWS_DIR)/hha_partition.lef,\
	  $(B0_PART)/hha_partition.gds $(B0_CELL_GDS),fakeregfile_.*,$@)

# Each level's B0 netlist against its RTL, as for A0, with the SLVT cells' views
.PHONY: b0-equiv-partition b0-equiv-top
b0-equiv-partition b0-equiv-top: private SYNTH_SCRIPT := $(EQUIV_HINT_SCRIPT)
b0-equiv-partition b0-equiv-top: private EQUIV_DIR := $(B0)/equiv
b0-equiv-partition b0-equiv-top: private EQUIV_CELL_LIBS := $(B0_SLOW_LIBS)

b0-equiv-partition: private EQUIV_NETLIST := $(B0_PART)/hha_partition.v
b0-equiv-partition: $(B0_PART)/hha_partition.v
	$(call equiv_level,hha_partition,$(PART_FILES),$(PART_SDC),,,clk)

b0-equiv-top: private EQUIV_NETLIST := $(B0_TOP)/hha_top.v
b0-equiv-top: $(B0_TOP)/hha_top.v
	$(call equiv_level,hha_top,$(TOP_FILES),$(TOP_SDC),hha_partition,$(TOP_KEEP),clk pclk)

# SLVT share of each B0 netlist
.PHONY: b0-slvt-partition b0-slvt-top
b0-slvt-partition: $(B0_PART)/hha_partition.v
	$(PYTHON) scripts/check_slvt.py --limit $(SLVT_LIMIT) --netlist hha_partition=$< \
	  --macro fakeregfile_128x64 --macro fakeregfile_64x64

b0-slvt-top: $(B0_TOP)/hha_top.v
	$(PYTHON) scripts/check_slvt.py --limit $(SLVT_LIMIT) --netlist hha_top=$< \
	  --macro hha_partition --macro fakeregfile_128x64 --macro fakeregfile_64x64

# Every round of both levels against A0, in one table: timing, instances touched over all
# rounds together and the SLVT share
B0_CHANGE_LIMIT := 0.03
b0_round_dirs = $(foreach round,$(shell seq $(B0_ROUNDS_$(1))),$(B0)/$(1)/round$(round))

.PHONY: b0-rounds
b0-rounds: $(B0_PART)/report.txt $(B0_TOP)/report.txt
	$(PYTHON) scripts/b0_rounds.py --change-limit $(B0_CHANGE_LIMIT) --slvt-limit $(SLVT_LIMIT) \
	  --level hha_partition $(PART)/final/hha_partition.v $(call b0_round_dirs,hha_partition) \
	  --level hha_top $(TOP)/final/hha_top.v $(call b0_round_dirs,hha_top) --out $(B0)/rounds.csv

.PHONY: b0 b0-partition b0-views-partition b0-gds-partition b0-top b0-gds-top
b0-partition: $(B0_PART)/report.txt
b0-views-partition: $(B0_VIEWS)
b0-gds-partition: $(B0_PART)/hha_partition.gds
b0-top: $(B0_TOP)/report.txt
b0-gds-top: $(B0_TOP)/hha_top.gds
b0: b0-partition b0-views-partition b0-gds-partition b0-equiv-partition b0-equiv-a0-partition \
  b0-slvt-partition b0-top b0-gds-top b0-equiv-top b0-equiv-a0-top b0-slvt-top b0-rounds

endif
