# Views of both levels for the chip, in build/handoff/LEVEL/ with a manifest each

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_VIEWS := $(HANDOFF)/views/hha_top

.PHONY: handoff handoff-partition handoff-top
handoff: handoff-partition handoff-top
handoff-partition: $(HANDOFF)/hha_partition/manifest.txt
handoff-top: $(HANDOFF)/hha_top/manifest.txt

# The final stage writes the netlist and parasitics along with its database.
$(PART)/final/hha_partition.v $(PART)/final/hha_partition.spef: $(PART)/final/checks.json ;
$(TOP)/final/hha_top.v $(TOP)/final/hha_top.spef: $(TOP)/final/checks.json ;

# Abstract and timing views of the routed top, written like the partition's, one corner a
# session. The clock port's driving cell comes out of the constraints, since it would be
# counted into every arc of the view. The final stage's SPEF is read back rather than the
# database extracted again, so the views time the wires that the hand-off's SPEF holds (on
# the partition the two ways differ by 0.13 ps at most).
define HANDOFF_VIEWS_SCRIPT
source flow/$$::env(HANDOFF_LEVEL)/setup.tcl
set corner $$::env(HANDOFF_CORNER)
set role [dict get {ss slow tt typical ff fast} $$corner]
set dir $$::env(HANDOFF_DIR)

read_views $$role
read_db $$::env(HANDOFF_DB)
set ::clock_tree_built 1
read_constraints $$core_period $$dir/views.sdc
read_spef $$::env(HANDOFF_SPEF)
report_clock_latency > $$dir/latency_$$corner.rpt
report_check_types -max_slew -violators > $$dir/slew_$$corner.rpt

write_timing_model -library_name $${level}_$$corner $$dir/$${level}_$$corner.lib
if {$$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $$dir/$$level.lef
}
endef

$(HANDOFF_VIEWS):
	mkdir -p $@

$(HANDOFF_VIEWS)/views.tcl: export HANDOFF_VIEWS_TEXT = $(HANDOFF_VIEWS_SCRIPT)
$(HANDOFF_VIEWS)/views.tcl: handoff.mk | $(HANDOFF_VIEWS)
	printf '%s\n' "$$HANDOFF_VIEWS_TEXT" > $@

$(HANDOFF_VIEWS)/views.sdc: $(TOP_SDC) | $(HANDOFF_VIEWS)
	grep -v set_driving_cell $< > $@

# The slow session, which runs first, writes the LEF too.
$(HANDOFF_VIEWS)/hha_top.lef: $(TOP)/final/hha_top.odb $(TOP)/final/hha_top.spef $(PART_VIEWS) \
  $(HANDOFF_VIEWS)/views.tcl $(HANDOFF_VIEWS)/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_LEVEL=hha_top HANDOFF_CORNER=$$corner HANDOFF_DIR=$(@D) \
	    HANDOFF_DB=$(TOP)/final/hha_top.odb HANDOFF_SPEF=$(TOP)/final/hha_top.spef \
	    $(call pnr,$(@D)/views.tcl,$(@D)/views_$$corner.log) || exit 1; \
	done
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS)/hha_top_$(corner).lib): $(HANDOFF_VIEWS)/hha_top.lef ;

# $(call handoff_file,level,name,source,stage)
define handoff_file
$(HANDOFF)/$(1)/$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES_$(1) += $(2)
HANDOFF_STAGE_$(1)_$(2) := $(4)
HANDOFF_FROM_$(1)_$(2) := $(3)
endef

# $(call handoff_level,level,folder,views,view stage)
define handoff_level
$(call handoff_file,$(1),$(1).gds,$(2)/final/$(1).gds,gds)
$(call handoff_file,$(1),$(1).lef,$(3)/$(1).lef,$(4))
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,$(1),$(1)_$(corner).lib,$(3)/$(1)_$(corner).lib,$(4))
)
$(call handoff_file,$(1),$(1).v,$(2)/final/$(1).v,final)
$(call handoff_file,$(1),$(1).spef,$(2)/final/$(1).spef,final)
$(call handoff_file,$(1),$(1).func.sdc,constraints/$(1).func.sdc,constraints)
$(call handoff_file,$(1),$(1).shift.sdc,constraints/$(1).shift.sdc,constraints)
endef

$(eval $(call handoff_level,hha_partition,$(PART),$(PART)/abstract,abstract))
$(eval $(call handoff_level,hha_top,$(TOP),$(HANDOFF_VIEWS),handoff))

# One line a file: name, sha256, the stage that made it and where it was taken from. A
# source that differs from its copy was rewritten while the hand-off was made, which
# fails the manifest, so that a set from two runs is never listed.
define handoff_manifest
$(HANDOFF)/$(1)/manifest.txt: $(addprefix $(HANDOFF)/$(1)/,$(HANDOFF_FILES_$(1)))
	@$(foreach name,$(HANDOFF_FILES_$(1)),cmp -s $$(@D)/$(name) $(HANDOFF_FROM_$(1)_$(name)) \
	  || { echo "$(HANDOFF_FROM_$(1)_$(name)) changed after it was copied"; exit 1; };)
	@{ printf '# file\tsha256\tstage\tsource\n'; \
	  $(foreach name,$(HANDOFF_FILES_$(1)),printf '%s\t%s\t%s\t%s\n' $(name) \
	    $$$$(sha256sum < $$(@D)/$(name) | cut -d ' ' -f 1) \
	    $(HANDOFF_STAGE_$(1)_$(name)) $(HANDOFF_FROM_$(1)_$(name));) } > $$@.new
	mv $$@.new $$@
endef

$(foreach level,hha_partition hha_top,$(eval $(call handoff_manifest,$(level))))
