# Checks that continuous integration runs on every landing

include checks.mk
include tools/equiv.mk

SIGNOFF := signoff
SIGNOFF_CORES := 4
CI_OUT := $(BUILD)/ci
LEVELS := hha_partition hha_top
CI_STEPS := ci-model ci-function ci-layout ci-equiv ci-early ci-own

.PHONY: ci $(CI_STEPS) $(foreach level,$(LEVELS),ci-function-$(level))

# Every step runs even after one fails, and the last line counts them and gives each
# step's time. The function checks and the layout need nothing of each other, so they
# run side by side.
CI_PARALLEL := ci-function ci-layout
CI_AFTER := ci-equiv ci-early ci-own
ci:
	@passed=0; failed=0; times=""; start=$$(date +%s); \
	t0=$$(date +%s); \
	if $(MAKE) --no-print-directory ci-model; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "ci: ci-model FAILED"; fi; \
	times="$$times ci-model $$(( $$(date +%s) - t0 )) s,"; \
	mkdir -p $(CI_OUT); pids=(); t0=$$(date +%s); \
	for step in $(CI_PARALLEL); do \
	  $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1 & pids+=($$!); \
	done; \
	index=0; for step in $(CI_PARALLEL); do \
	  if wait $${pids[$$index]}; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	  tail -40 $(CI_OUT)/$$step.log; index=$$((index + 1)); \
	  times="$$times $$step $$(( $$(date +%s) - t0 )) s,"; \
	done; \
	for step in $(CI_AFTER); do \
	  t0=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	  times="$$times $$step $$(( $$(date +%s) - t0 )) s,"; \
	done; \
	echo "ci: step times:$${times%,}; $$(( $$(date +%s) - start )) s in all"; \
	echo "ci: $$passed passed, $$failed failed"; \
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
