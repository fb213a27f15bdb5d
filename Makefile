# Implementation flow of hha_partition and hha_top

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
THREADS := 8
PYTHON := python3

include tools/tools.mk

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := L R
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
MACROS := fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)

# Flops and latches come from the first Vt only, DFFHQx4 has no scan twin, and the small
# xp cells crowd the pins of M1. Scan cells go in after the floorplan, so synthesis
# bars them too.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* \
  $(foreach vt,$(wordlist 2,9,$(VTS)),DFF*_$(vt) SDF*_$(vt) DHL*_$(vt) DLL*_$(vt))
DONT_USE := $(LAYOUT_DONT_USE) SDF*

export PLATFORM_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS LEFS LAYOUT_DONT_USE

# Routed wires are extracted by OpenROAD itself, as sign-off extracts them, since the
# router's own extraction leaves out the resistance of the vias (run 013).
EXTRACTOR := openroad
EXTRACTOR_VERSION := $(shell $(EXTRACTOR) -version 2>/dev/null)
export EXTRACTOR

# sources, from the design descriptions; the register-file models are for simulation only
design_files = $(filter-out models/%,$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null))
PART_FILES ?= $(call design_files,designs/hha_partition.json)
TOP_FILES ?= $(call design_files,designs/hha_top.json)
PART_SDC ?= constraints/hha_partition.func.sdc
PART_SHIFT_SDC ?= constraints/hha_partition.shift.sdc
TOP_SDC ?= constraints/hha_top.func.sdc
TOP_SHIFT_SDC ?= constraints/hha_top.shift.sdc
# modules of u_merge.u_pair*, u_merge.u_chain_* and u_merge.u_fifo, which placement groups
TOP_KEEP := hha_pair_add hha_chain_add hha_result_fifo

FLOW_LIB := flow/lib.tcl flow/extract.tcl
PART := $(BUILD)/hha_partition
TOP := $(BUILD)/hha_top

# Each stage keeps a list of hashes of its inputs and settings, rewritten only when it
# changes, so a stage is redone when the content of its inputs changes, not their dates.
# $(call stage_inputs,stage folder,input files,settings)
define stage_inputs
$(1)/inputs.sha: FORCE $(2)
	@mkdir -p $(1)
	@{ sha256sum $(2); echo '$(strip $(3))'; } > $(1)/inputs.sha.new
	@if cmp -s $(1)/inputs.sha.new $(1)/inputs.sha; then rm $(1)/inputs.sha.new; \
	  else mv $(1)/inputs.sha.new $(1)/inputs.sha; echo "$(1): inputs changed"; fi
endef

# Stages after placement, alike at both levels: the clock tree is each level's own, the
# routing and final scripts are shared. Each stage keeps its database, and the
# final stage writes the level's database, DEF, netlist and parasitics, then the flow
# check's findings last.
# $(call layout_stages,level,folder,flow inputs)
define layout_stages
$(call stage_inputs,$(2)/cts,$(2)/place/place.odb $(3) flow/$(1)/cts.tcl,$(PNR_VERSION) $(LAYOUT_DONT_USE) $(THREADS))
$(2)/cts/cts.odb: $(2)/cts/inputs.sha
	$$(call pnr,flow/$(1)/cts.tcl,$$(@D)/cts.log)

$(call stage_inputs,$(2)/grt,$(2)/cts/cts.odb $(3) flow/grt.tcl,$(PNR_VERSION) $(LAYOUT_DONT_USE) $(THREADS))
$(2)/grt/grt.odb: $(2)/grt/inputs.sha
	FLOW_LEVEL=$(1) $$(call pnr,flow/grt.tcl,$$(@D)/grt.log)

$(call stage_inputs,$(2)/route,$(2)/grt/grt.odb $(3) flow/route.tcl $(wildcard flow/$(1)/route_eco.tcl),$(PNR_VERSION) $(EXTRACTOR_VERSION) $(LAYOUT_DONT_USE) $(THREADS))
$(2)/route/route.odb: $(2)/route/inputs.sha
	FLOW_LEVEL=$(1) $$(call pnr,flow/route.tcl,$$(@D)/route.log)

$(call stage_inputs,$(2)/final,$(2)/route/route.odb $(3) flow/final.tcl $(wildcard flow/$(1)/final_eco.tcl),$(PNR_VERSION) $(EXTRACTOR_VERSION) $(THREADS))
$(2)/final/checks.json: $(2)/final/inputs.sha
	FLOW_LEVEL=$(1) $$(call pnr,flow/final.tcl,$$(@D)/final.log)
$(2)/final/$(1).def $(2)/final/$(1).odb: $(2)/final/checks.json ;
endef

# GDS by KLayout from the final DEF, with the platform's layer map
GDS_SCRIPT := flow/gds.py
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
# $(call stream,top,def,lefs,gds files,allowed empty,out)
stream = klayout -zz -rd top=$(1) -rd def_file=$(2) -rd lef_files='$(3)' -rd gds_files='$(4)' \
  -rd allow_empty='$(5)' -rd tech_file=$(KLAYOUT_TECH) -rd out_file=$(6) -r $(GDS_SCRIPT) > $(6:.gds=_gds.log) 2>&1

.PHONY: all FORCE synth-partition floorplan-partition place-partition cts-partition \
  route-partition gds-partition abstract-partition synth-top floorplan-top place-top cts-top \
  route-top gds-top pictures check-floorplan ci-flow clean
all: gds-partition abstract-partition gds-top pictures check-floorplan handoff b0

FORCE:

# partition
synth-partition: $(PART)/synth/hha_partition.v
floorplan-partition: $(PART)/floorplan/floorplan.odb
place-partition: $(PART)/place/place.odb
cts-partition: $(PART)/cts/cts.odb
route-partition: $(PART)/route/route.odb
gds-partition: $(PART)/final/hha_partition.gds
abstract-partition: $(PART)/abstract/hha_partition.lef

$(eval $(call stage_inputs,$(PART)/synth,$(PART_FILES) $(PART_SDC) $(SYNTH_SCRIPT),\
  $(SYNTH_VERSION) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE) $(THREADS)))
$(PART)/synth/hha_partition.v: $(PART)/synth/inputs.sha
	$(call synthesize,hha_partition,$(PART_FILES),$(PART_SDC),,,$(@D))

PART_FLOW = $(FLOW_LIB) flow/hha_partition/setup.tcl $(PART_SDC) $(PART_SHIFT_SDC)

$(eval $(call stage_inputs,$(PART)/floorplan,$(PART)/synth/hha_partition.v $(PART_FLOW) \
  flow/hha_partition/floorplan.tcl flow/hha_partition/pdn.tcl,$(PNR_VERSION) $(LAYOUT_DONT_USE) $(THREADS)))
$(PART)/floorplan/floorplan.odb: $(PART)/floorplan/inputs.sha
	$(call pnr,flow/hha_partition/floorplan.tcl,$(@D)/floorplan.log)

$(eval $(call stage_inputs,$(PART)/place,$(PART)/floorplan/floorplan.odb $(PART_FLOW) \
  flow/hha_partition/place.tcl,$(PNR_VERSION) $(LAYOUT_DONT_USE) $(THREADS)))
$(PART)/place/place.odb: $(PART)/place/inputs.sha
	$(call pnr,flow/hha_partition/place.tcl,$(@D)/place.log)

$(eval $(call layout_stages,hha_partition,$(PART),$(PART_FLOW)))

# The register files have no layout in the kit.
PART_LEFS := $(LEFS)
$(PART)/final/hha_partition.gds: $(PART)/final/hha_partition.def $(GDS_SCRIPT)
	$(call stream,hha_partition,$<,$(PART_LEFS),$(CELL_GDS),fakeregfile_.*,$@)

# Views of the routed partition, one session a corner, so each keeps its own clock-to-output.
# Its own shapes on the signal pins come out of the abstract's obstructions.
ABSTRACT_CORNERS := ss tt ff
$(eval $(call stage_inputs,$(PART)/abstract,$(PART)/final/hha_partition.odb $(PART)/final/hha_partition.spef $(PART_FLOW) \
  flow/hha_partition/abstract.tcl flow/lef_cutouts.py,$(PNR_VERSION)))
$(PART)/abstract/hha_partition.lef: $(PART)/abstract/inputs.sha
	for corner in $(ABSTRACT_CORNERS); do \
	  FLOW_CORNER=$$corner $(call pnr,flow/hha_partition/abstract.tcl,$(@D)/abstract_$$corner.log) || exit 1; \
	done
	$(PYTHON) flow/lef_cutouts.py $@

# top
synth-top: $(TOP)/synth/hha_top.v
floorplan-top: $(TOP)/floorplan/floorplan.odb
place-top: $(TOP)/place/place.odb
cts-top: $(TOP)/cts/cts.odb
route-top: $(TOP)/route/route.odb
gds-top: $(TOP)/final/hha_top.gds

$(eval $(call stage_inputs,$(TOP)/synth,$(TOP_FILES) $(TOP_SDC) $(SYNTH_SCRIPT),\
  $(SYNTH_VERSION) $(SLOW_LIBS) $(MACRO_LIBS) $(DONT_USE) $(TOP_KEEP) $(THREADS)))
$(TOP)/synth/hha_top.v: $(TOP)/synth/inputs.sha
	$(call synthesize,hha_top,$(TOP_FILES),$(TOP_SDC),hha_partition,$(TOP_KEEP),$(@D))

PART_VIEWS := $(PART)/abstract/hha_partition.lef $(foreach corner,$(ABSTRACT_CORNERS),$(PART)/abstract/hha_partition_$(corner).lib)
$(filter %.lib,$(PART_VIEWS)): $(PART)/abstract/hha_partition.lef ;
TOP_FLOW = $(FLOW_LIB) flow/hha_top/setup.tcl $(TOP_SDC) $(TOP_SHIFT_SDC) $(PART_VIEWS)

$(eval $(call stage_inputs,$(TOP)/floorplan,$(TOP)/synth/hha_top.v $(TOP_FLOW) \
  flow/hha_top/floorplan.tcl flow/hha_top/pdn.tcl,$(PNR_VERSION) $(LAYOUT_DONT_USE) $(THREADS)))
$(TOP)/floorplan/floorplan.odb: $(TOP)/floorplan/inputs.sha
	$(call pnr,flow/hha_top/floorplan.tcl,$(@D)/floorplan.log)

# Static drop of the top's grid on the floorplan, the partitions at their B0 sign-off power
# (run 013), the higher of the two revisions: a check of the grid before placement.
PARTITION_MW := 49.83
.PHONY: ir-estimate-top
ir-estimate-top: $(TOP)/ir_estimate/ir.txt
$(TOP)/ir_estimate/ir.txt: $(TOP)/floorplan/floorplan.odb flow/hha_top/ir_estimate.tcl
	mkdir -p $(@D)
	FLOW_PARTITION_MW=$(PARTITION_MW) $(call pnr,flow/hha_top/ir_estimate.tcl,$(@D)/ir_estimate.log)
	grep -A9 'IR report' $(@D)/ir_estimate.log > $@

$(eval $(call stage_inputs,$(TOP)/place,$(TOP)/floorplan/floorplan.odb $(TOP_FLOW) \
  flow/hha_top/place.tcl,$(PNR_VERSION) $(LAYOUT_DONT_USE) $(THREADS)))
$(TOP)/place/place.odb: $(TOP)/place/inputs.sha
	$(call pnr,flow/hha_top/place.tcl,$(@D)/place.log)

$(eval $(call layout_stages,hha_top,$(TOP),$(TOP_FLOW)))

# The partitions' layout comes from their own GDS.
$(TOP)/final/hha_top.gds: $(TOP)/final/hha_top.def $(PART)/final/hha_partition.gds $(GDS_SCRIPT)
	$(call stream,hha_top,$<,$(LEFS) $(PART)/abstract/hha_partition.lef,\
	  $(PART)/final/hha_partition.gds $(CELL_GDS),fakeregfile_.*,$@)

# Routed timing of each level at the B0 period (0.8 ns), for sizing the ECO
.PHONY: b0-timing
b0-timing: $(PART)/final/timing_800.txt $(TOP)/final/timing_800.txt
$(BUILD)/%/final/timing_800.txt: $(BUILD)/%/final/checks.json flow/b0_timing.tcl
	FLOW_LEVEL=$* $(call pnr,flow/b0_timing.tcl,$(@D)/b0_timing.log)

# pictures of the routed levels
pictures: $(PART)/final/hha_partition.png $(TOP)/final/hha_top.png
$(BUILD)/%.png: $(BUILD)/%.def flow/picture.tcl
	FLOW_DEF=$(BUILD)/$*.def FLOW_PICTURE=$@ FLOW_BLOCK_LEFS='$(if $(findstring hha_top,$*),$(PART)/abstract/hha_partition.lef)' \
	  $(call view,flow/picture.tcl,$(BUILD)/$*_picture.log)

# floorplan and scan targets on the placed levels
check-floorplan: $(PART)/place/place.odb $(TOP)/place/place.odb
	$(PYTHON) scripts/check_floorplan.py --level hha_partition --def $(PART)/place/place.def \
	  --floorplan-def $(PART)/floorplan/floorplan.def --settings $(PART)/place/settings.json
	$(PYTHON) scripts/check_floorplan.py --level hha_top --def $(TOP)/place/place.def \
	  --settings $(TOP)/place/settings.json --lef $(PART)/abstract/hha_partition.lef

# What CI runs of the flow: each level through detailed routing and its final check, as
# far as it gets. A level that fails stops the levels above it; the check of every level
# that got there still runs. The layout tools take 8 threads, the thread count that the
# recorded runs used, so CI repeats them exactly.
FLOW_CHECK := $(PYTHON) scripts/check_flow.py --pending signoff/pending --pending flow/pending
ci-flow:
	@status=0; \
	$(MAKE) -j2 $(PART)/final/checks.json || status=1; \
	if [ $$status -eq 0 ]; then $(MAKE) -j2 abstract-partition $(TOP)/final/checks.json || status=1; fi; \
	for level in hha_partition hha_top; do \
	  if [ -f $(BUILD)/$$level/final/checks.json ]; then $(FLOW_CHECK) $(BUILD)/$$level/final/checks.json || status=1; \
	  else echo "ci-flow: $$level did not reach its final stage"; status=1; fi; \
	done; \
	$(MAKE) check-floorplan || status=1; \
	exit $$status

clean:
	rm -rf $(PART) $(TOP)

include ci.mk
include flat.mk
include handoff.mk
include eco.mk
include a1.mk
include cells.mk

# Sign-off: every level to GDS with A1's ECO, then two chains side by side, which share no
# report folder. A0: the sign-off command whole on the partition, then on the A0 top and
# the A1 top, one run at a time, since a top's levels check reads the partition's report.
# B0: its rounds and B1's ECO, then its whole runs in the same order (partition, B0 top,
# B1 top), next to the project's own checks (flat timing of every revision among them).
# Every run writes its figures to the record. SIGNOFF_FLAGS=--release makes a release,
# which compares the figures with the committed record and may not write it, since the
# command refuses both at once. A top run holds about 12 GB (run 018), so two go side by
# side at most, with SIGNOFF_TOP_CORES each. Last, the DRC windows that each ECO touches are
# held against those that its run drew. Every step runs and any failure fails the target;
# signoff-steps/ in the build folder holds each step's log, and the steps' start and end
# times in steps.txt.
SIGNOFF_FLAGS := --record
SIGNOFF_TOP_CORES := 6
SIGNOFF_STEPS := $(BUILD)/signoff-steps
# $(call signoff_step,name,command): one step, logged and timed; sets s=1 on failure
signoff_step = echo "$$(date -u +%FT%TZ) start $(1)" >> $(SIGNOFF_STEPS)/steps.txt; \
	  { $(2); } > $(SIGNOFF_STEPS)/$(1).log 2>&1 || s=1; \
	  echo "$$(date -u +%FT%TZ) end $(1): $$(tail -1 $(SIGNOFF_STEPS)/$(1).log)" >> $(SIGNOFF_STEPS)/steps.txt
# $(call signoff_run,configuration,cores)
signoff_run = $(call signoff_step,$(1),$(SIGNOFF) run signoff/$(1).toml -j $(2) $(SIGNOFF_FLAGS))
.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_STEPS); mkdir -p $(SIGNOFF_STEPS); s=0; \
	$(call signoff_step,layouts,$(MAKE) -j2 gds-partition abstract-partition gds-top a1); \
	( s=0; $(call signoff_run,hha_partition,$(SIGNOFF_CORES)); \
	  $(call signoff_run,hha_top,$(SIGNOFF_TOP_CORES)); $(call signoff_run,hha_top_a1,$(SIGNOFF_TOP_CORES)); exit $$s ) & a0=$$!; \
	( s=0; $(call signoff_step,b0,$(MAKE) b0 b1); \
	  ( s=0; $(call signoff_step,checks,$(MAKE) -k check-own check-flat check-flat-b0 check-floorplan \
	    check-a1 check-flat-a1 check-flat-b1 a1-equiv b1-equiv); exit $$s ) & c=$$!; \
	  $(call signoff_run,hha_partition_b0,$(SIGNOFF_CORES)); \
	  $(call signoff_run,hha_top_b0,$(SIGNOFF_TOP_CORES)); $(call signoff_run,hha_top_b1,$(SIGNOFF_TOP_CORES)); \
	  wait $$c || s=1; exit $$s ) & b0=$$!; \
	wait $$a0 || s=1; wait $$b0 || s=1; \
	$(call signoff_step,eco-windows,$(MAKE) eco-windows); \
	cat $(SIGNOFF_STEPS)/steps.txt; exit $$s
