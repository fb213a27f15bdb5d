# Views of both revisions and both levels for the chip, in build/handoff/REVISION/LEVEL/
# with a manifest each

include eco.mk

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_LEVELS := hha_partition hha_top
HANDOFF_REVISIONS := a0 b0
HANDOFF_PERIOD_a0 := 833.333
HANDOFF_PERIOD_b0 := $(B0_PERIOD)

.PHONY: handoff $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision) \
  $(foreach level,$(HANDOFF_LEVELS),handoff-$(revision)-$(level)))
handoff: $(foreach revision,$(HANDOFF_REVISIONS),handoff-$(revision))
$(foreach revision,$(HANDOFF_REVISIONS),$(eval handoff-$(revision): \
  $(foreach level,$(HANDOFF_LEVELS),handoff-$(revision)-$(level))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(eval \
  handoff-$(revision)-$(level): $(HANDOFF)/$(revision)/$(level)/manifest.txt)))

# The final stage writes the netlist and parasitics along with its database.
$(PART)/final/hha_partition.v $(PART)/final/hha_partition.spef: $(PART)/final/checks.json ;
$(TOP)/final/hha_top.v $(TOP)/final/hha_top.spef: $(TOP)/final/checks.json ;

# Abstract and timing views of the routed top, written like the partition's, one corner a
# session and over the partition views of the same revision. The clock port's driving
# cell comes out of the constraints, since it would be counted into every arc of the
# view. The level's SPEF is read back rather than the database extracted again, so the
# views time the wires that the hand-off's SPEF holds.
define HANDOFF_VIEWS_SCRIPT
source flow/$$::env(HANDOFF_LEVEL)/setup.tcl
set corner $$::env(HANDOFF_CORNER)
set role [dict get {ss slow tt typical ff fast} $$corner]
set dir $$::env(HANDOFF_DIR)

set block_lefs [lmap lef $$block_lefs {file join $$::env(HANDOFF_BLOCK_VIEWS) [file tail $$lef]}]
dict for {block_role lib} $$block_libs {
  dict set block_libs $$block_role [file join $$::env(HANDOFF_BLOCK_VIEWS) [file tail $$lib]]
}

read_views $$role
read_db $$::env(HANDOFF_DB)
set ::clock_tree_built 1
read_constraints $$::env(HANDOFF_PERIOD) $$dir/views.sdc
read_spef $$::env(HANDOFF_SPEF)
report_clock_latency > $$dir/latency_$$corner.rpt
report_check_types -max_slew -violators > $$dir/slew_$$corner.rpt

write_timing_model -library_name $${level}_$$corner $$dir/$${level}_$$corner.lib
if {$$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $$dir/$$level.lef
}
endef

# Sources of each revision: database, netlist and parasitics, GDS, and the partition's views
HANDOFF_FROM_a0_hha_partition := $(PART)/final
HANDOFF_FROM_a0_hha_top := $(TOP)/final
HANDOFF_FROM_b0_hha_partition := $(B0_PART)
HANDOFF_FROM_b0_hha_top := $(B0_TOP)
HANDOFF_STAGE_a0 := final
HANDOFF_STAGE_b0 = B0 round $(B0_ROUNDS_$(1))
HANDOFF_NAME_a0 := A0
HANDOFF_NAME_b0 := B0
HANDOFF_PART_VIEWS_a0 := $(PART)/abstract
HANDOFF_PART_VIEWS_b0 := $(B0_VIEWS_DIR)
HANDOFF_ENV_a0 :=
HANDOFF_ENV_b0 := $(B0_ENV)

# $(call handoff_top_views,revision)
define handoff_top_views
$(HANDOFF)/views/$(1)/hha_top/views.tcl: export HANDOFF_VIEWS_TEXT = $$(HANDOFF_VIEWS_SCRIPT)
$(HANDOFF)/views/$(1)/hha_top/views.tcl: handoff.mk
	@mkdir -p $$(@D)
	printf '%s\n' "$$$$HANDOFF_VIEWS_TEXT" > $$@

$(HANDOFF)/views/$(1)/hha_top/views.sdc: $(TOP_SDC)
	@mkdir -p $$(@D)
	grep -v set_driving_cell $$< > $$@

# The slow session, which runs first, writes the LEF too.
$(HANDOFF)/views/$(1)/hha_top/hha_top.lef: $(HANDOFF_FROM_$(1)_hha_top)/hha_top.odb \
  $(HANDOFF_FROM_$(1)_hha_top)/hha_top.spef $(HANDOFF_PART_VIEWS_$(1))/hha_partition.lef \
  $(HANDOFF)/views/$(1)/hha_top/views.tcl $(HANDOFF)/views/$(1)/hha_top/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_LEVEL=hha_top HANDOFF_CORNER=$$$$corner HANDOFF_DIR=$$(@D) HANDOFF_PERIOD=$(HANDOFF_PERIOD_$(1)) \
	    HANDOFF_DB=$(HANDOFF_FROM_$(1)_hha_top)/hha_top.odb HANDOFF_SPEF=$(HANDOFF_FROM_$(1)_hha_top)/hha_top.spef \
	    HANDOFF_BLOCK_VIEWS=$(HANDOFF_PART_VIEWS_$(1)) $(HANDOFF_ENV_$(1)) \
	    $$(call pnr,$$(@D)/views.tcl,$$(@D)/views_$$$$corner.log) || exit 1; \
	done
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/views/$(1)/hha_top/hha_top_$(corner).lib): \
  $(HANDOFF)/views/$(1)/hha_top/hha_top.lef ;
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_top_views,$(revision))))
HANDOFF_VIEWS_a0_hha_partition := $(HANDOFF_PART_VIEWS_a0)
HANDOFF_VIEWS_b0_hha_partition := $(HANDOFF_PART_VIEWS_b0)
HANDOFF_VIEWS_a0_hha_top := $(HANDOFF)/views/a0/hha_top
HANDOFF_VIEWS_b0_hha_top := $(HANDOFF)/views/b0/hha_top
HANDOFF_VIEWS_STAGE_a0_hha_partition := abstract
HANDOFF_VIEWS_STAGE_b0_hha_partition := B0 views
HANDOFF_VIEWS_STAGE_a0_hha_top := hand-off views
HANDOFF_VIEWS_STAGE_b0_hha_top := hand-off views

# $(call handoff_file,revision,level,name,source,stage)
define handoff_file
$(HANDOFF)/$(1)/$(2)/$(3): $(4)
	@mkdir -p $$(@D)
	cp $$< $$@
HANDOFF_FILES_$(1)_$(2) += $(3)
HANDOFF_COPIES_$(1)_$(2) += $(3)
HANDOFF_STAGE_$(1)_$(2)_$(3) := $(5)
HANDOFF_SOURCE_$(1)_$(2)_$(3) := $(4)
endef

# The functional constraints get the revision's period written in, in place of the
# variable that the flow sets, so that the file alone times the revision.
# $(call handoff_sdc,revision,level)
define handoff_sdc
$(HANDOFF)/$(1)/$(2)/$(2).func.sdc: constraints/$(2).func.sdc handoff.mk
	@mkdir -p $$(@D)
	sed -e '/^if {\[info exists ::env(HHA_CORE_PERIOD_PS)\]} {$$$$/,/^}$$$$/d' \
	  -e 's/^set core_period .*/set core_period $(HANDOFF_PERIOD_$(1))/' \
	  -e '1a # core_clk at $(HANDOFF_PERIOD_$(1)) ps for revision $(HANDOFF_NAME_$(1)), written by make handoff' $$< > $$@.new
	@test "$$$$(grep -c '^set core_period $(HANDOFF_PERIOD_$(1))$$$$' $$@.new)" = 1 && ! grep -q HHA_CORE_PERIOD_PS $$@.new \
	  || { echo "$$<: the period of core_clk is not set once by 'set core_period'"; rm -f $$@.new; exit 1; }
	mv $$@.new $$@
HANDOFF_FILES_$(1)_$(2) += $(2).func.sdc
HANDOFF_STAGE_$(1)_$(2)_$(2).func.sdc := constraints at $(HANDOFF_PERIOD_$(1)) ps
HANDOFF_SOURCE_$(1)_$(2)_$(2).func.sdc := constraints/$(2).func.sdc
$(call handoff_file,$(1),$(2),$(2).shift.sdc,constraints/$(2).shift.sdc,constraints)
endef

# The kit's extraction rules hold one corner, so every corner's SPEF is the same extraction.
# $(call handoff_level,revision,level)
define handoff_level
$(call handoff_file,$(1),$(2),$(2).odb,$(HANDOFF_FROM_$(1)_$(2))/$(2).odb,$(call HANDOFF_STAGE_$(1),$(2)))
$(call handoff_file,$(1),$(2),$(2).v,$(HANDOFF_FROM_$(1)_$(2))/$(2).v,$(call HANDOFF_STAGE_$(1),$(2)))
$(call handoff_file,$(1),$(2),$(2).gds,$(HANDOFF_FROM_$(1)_$(2))/$(2).gds,$(call HANDOFF_STAGE_$(1),$(2)) GDS)
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,$(1),$(2),$(2)_$(corner).spef,$(HANDOFF_FROM_$(1)_$(2))/$(2).spef,$(call HANDOFF_STAGE_$(1),$(2)))
)
$(call handoff_file,$(1),$(2),$(2).lef,$(HANDOFF_VIEWS_$(1)_$(2))/$(2).lef,$(HANDOFF_VIEWS_STAGE_$(1)_$(2)))
$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,$(1),$(2),$(2)_$(corner).lib,$(HANDOFF_VIEWS_$(1)_$(2))/$(2)_$(corner).lib,$(HANDOFF_VIEWS_STAGE_$(1)_$(2)))
)
$(call handoff_sdc,$(1),$(2))
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(revision),$(level)))))

# One line a file: name, sha256, the stage that made it and where it was taken from. A
# source that differs from its copy was rewritten while the hand-off was made, which
# fails the manifest, so that a set from two runs is never listed.
# $(call handoff_manifest,revision,level)
define handoff_manifest
$(HANDOFF)/$(1)/$(2)/manifest.txt: $(addprefix $(HANDOFF)/$(1)/$(2)/,$(HANDOFF_FILES_$(1)_$(2)))
	@$(foreach name,$(HANDOFF_COPIES_$(1)_$(2)),cmp -s $$(@D)/$(name) $(HANDOFF_SOURCE_$(1)_$(2)_$(name)) \
	  || { echo "$(HANDOFF_SOURCE_$(1)_$(2)_$(name)) changed after it was copied"; exit 1; };)
	@{ printf '# %s %s\n' $(HANDOFF_NAME_$(1)) $(2); printf '# file\tsha256\tstage\tsource\n'; \
	  $(foreach name,$(HANDOFF_FILES_$(1)_$(2)),printf '%s\t%s\t%s\t%s\n' $(name) \
	    $$$$(sha256sum < $$(@D)/$(name) | cut -d ' ' -f 1) \
	    '$(HANDOFF_STAGE_$(1)_$(2)_$(name))' $(HANDOFF_SOURCE_$(1)_$(2)_$(name));) } > $$@.new
	mv $$@.new $$@
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_manifest,$(revision),$(level)))))
