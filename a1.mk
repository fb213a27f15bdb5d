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

.PHONY: a1-sources
a1-sources: $(A1_RTL) $(A1_BENCH)

endif
