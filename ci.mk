# Checks that continuous integration runs on every landing

include checks.mk
include tools/equiv.mk

SIGNOFF := signoff
SIGNOFF_CORES := 4
CI_OUT := $(BUILD)/ci
LEVELS := hha_partition hha_top
CI_STEPS := ci-model ci-function ci-layout ci-equiv ci-early ci-own

.PHONY: ci $(CI_STEPS) $(foreach level,$(LEVELS),ci-function-$(level))

# Three lanes side by side: the A0 top's function checks, the partition's and then A1's,
# and the model's tests followed by the layout and the checks that read it. The function
# runs take four cores each and the layout eight, and the layout's tools leave cores idle
# for much of their time. Every step runs even after one fails, and the last lines give
# each step's result and time and count them. A step that leaves no result line counts
# as failed.
CI_TOP_LANE := ci-function-hha_top
CI_FUNCTION_LANE := ci-function-hha_partition ci-function-hha_top_a1
CI_LAYOUT_LANE := ci-model ci-layout ci-equiv ci-early ci-own
CI_STEP_COUNT := $(words $(CI_TOP_LANE) $(CI_FUNCTION_LANE) $(CI_LAYOUT_LANE))
ci:
	@mkdir -p $(CI_OUT); rm -f $(CI_OUT)/steps.txt; start=$$(date +%s); \
	lane() { \
	  for step in "$$@"; do \
	    t0=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then result=passed; else result=FAILED; fi; \
	    echo "ci: $$step $$result in $$(( $$(date +%s) - t0 )) s" >> $(CI_OUT)/steps.txt; \
	  done; \
	}; \
	lane $(CI_TOP_LANE) & lane $(CI_FUNCTION_LANE) & lane $(CI_LAYOUT_LANE) & wait; \
	for step in $(CI_LAYOUT_LANE) $(CI_FUNCTION_LANE) $(CI_TOP_LANE); do echo "== $$step"; tail -40 $(CI_OUT)/$$step.log; done; \
	cat $(CI_OUT)/steps.txt; \
	passed=$$(grep -c ' passed in ' $(CI_OUT)/steps.txt); failed=$$(( $(CI_STEP_COUNT) - passed )); \
	echo "ci: $$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s in all"; \
	test $$failed -eq 0

# reference model, and the self-tests of the project's scripts
ci-model:
	/usr/bin/python3 -m pytest -q tests/model tests/scripts tests/test_cell_counts.py

# function checks of each level and of revision A1, each run in its own folder
CI_FUNCTION := lock,design,bench,coverage,mutants
ci-function: $(foreach level,$(LEVELS),ci-function-$(level)) ci-function-hha_top_a1
define function_rule
ci-function-$(1):
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_CORES) --only $(CI_FUNCTION) --out $(CI_OUT)/$(1)-function
endef
$(foreach level,$(LEVELS),$(eval $(call function_rule,$(level))))

# A1's patched RTL and testbench, which make writes from the patches; B1 has the same
.PHONY: ci-function-hha_top_a1
ci-function-hha_top_a1: a1-sources
	$(SIGNOFF) run signoff/hha_top_a1.toml -j $(SIGNOFF_CORES) --only $(CI_FUNCTION) --out $(CI_OUT)/hha_top_a1-function

# constraints and taps on each level's placed design
ci-early:
	$(SIGNOFF) run signoff/hha_partition.toml -j $(SIGNOFF_CORES) --early $(PART)/place/place.def --out $(CI_OUT)/hha_partition-early
	$(SIGNOFF) run signoff/hha_top.toml -j $(SIGNOFF_CORES) --early $(TOP)/place/place.def --out $(CI_OUT)/hha_top-early

# the project's own checks on the netlists the flow just made
ci-own:
	$(MAKE) -k check-scan-partition check-scan-top-quick check-xprop check-slvt

# the last netlist of the flow at each level against the RTL
ci-equiv:
	$(MAKE) equiv

# Each level through detailed routing and its final checks, then the floorplan check
ci-layout: ci-flow
