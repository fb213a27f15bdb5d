# The project's own checks beside the sign-off: scan shift, four-state reset, SLVT share

include tools/xcheck.mk

CHECKS := $(BUILD)/checks
CHECK_PYTHON ?= python3
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS ?= models/fakeregfile_128x64.v models/fakeregfile_64x64.v

# netlists of both levels: synthesized, and scan-stitched after placement
PART_SYNTH_NETLIST ?= $(BUILD)/hha_partition/synth/hha_partition.v
TOP_SYNTH_NETLIST ?= $(BUILD)/hha_top/synth/hha_top.v
PART_PLACED_NETLIST ?= $(BUILD)/hha_partition/place/place.v
TOP_PLACED_NETLIST ?= $(BUILD)/hha_top/place/place.v

SCAN_MAX_LENGTH := 400
SLVT_LIMIT := 0.32

.PHONY: check-own check-scan check-scan-partition check-scan-top check-scan-top-quick check-xprop \
  check-xprop-rtl check-xprop-partition check-xprop-top check-xprop-placed check-slvt check-b0 \
  check-scan-b0-partition check-scan-b0-top check-scan-b0-top-quick check-xprop-b0-partition check-xprop-b0-top

# every check runs, whichever fails
check-own:
	$(MAKE) -k -f $(firstword $(MAKEFILE_LIST)) check-scan check-xprop check-slvt check-b0

check-scan: check-scan-partition check-scan-top

check-scan-partition:
	$(CHECK_PYTHON) scripts/check_scan.py --top hha_partition --netlist $(PART_PLACED_NETLIST) \
	  --chains 24 --max-length $(SCAN_MAX_LENGTH) --cells $(CELL_MODELS) --models $(MACRO_MODELS) \
	  --simulate '$(SIM_GATES)' --out $(CHECKS)/scan/hha_partition

# The top is shifted with the placed partition netlist in all eight places, so the
# chains 0 to 191 run through the partitions' flops (about five minutes). The quick
# form takes each partition as a wire from scan_in to scan_out and shifts only the
# top's own flops, while the partition's chain lengths still count for the limit.
check-scan-top:
	$(CHECK_PYTHON) scripts/check_scan.py --top hha_top --netlist $(TOP_PLACED_NETLIST) \
	  --block hha_partition=$(PART_PLACED_NETLIST) --timeout 3600 \
	  --chains 216 --max-length $(SCAN_MAX_LENGTH) --cells $(CELL_MODELS) --models $(MACRO_MODELS) \
	  --simulate '$(SIM_GATES)' --out $(CHECKS)/scan/hha_top

check-scan-top-quick:
	$(CHECK_PYTHON) scripts/check_scan.py --top hha_top --netlist $(TOP_PLACED_NETLIST) \
	  --block hha_partition=$(PART_PLACED_NETLIST) --pass-through \
	  --chains 216 --max-length $(SCAN_MAX_LENGTH) --cells $(CELL_MODELS) --models $(MACRO_MODELS) \
	  --simulate '$(SIM_GATES)' --out $(CHECKS)/scan/hha_top_quick

check-xprop: check-xprop-rtl check-xprop-partition check-xprop-top

XPROP = $(CHECK_PYTHON) tests/xcheck/run_xcheck.py --cells $(CELL_MODELS) --models $(MACRO_MODELS)

check-xprop-rtl:
	$(XPROP) --name rtl --design designs/hha_top.json \
	  --simulate '$(SIM_RUN)' --out $(CHECKS)/xprop/rtl

# top RTL around the synthesized partition
check-xprop-partition:
	$(XPROP) --name hha_partition --design designs/hha_top.json --netlist $(PART_SYNTH_NETLIST) \
	  --simulate '$(SIM_GATES)' --out $(CHECKS)/xprop/hha_partition

check-xprop-top:
	$(XPROP) --name hha_top --netlist $(TOP_SYNTH_NETLIST) --netlist $(PART_SYNTH_NETLIST) \
	  --simulate '$(SIM_GATES)' --out $(CHECKS)/xprop/hha_top

# The stitched netlists as well. Not part of check-own, and about five minutes.
check-xprop-placed:
	$(XPROP) --name placed --netlist $(TOP_PLACED_NETLIST) --netlist $(PART_PLACED_NETLIST) \
	  --simulate '$(SIM_GATES)' --out $(CHECKS)/xprop/placed

check-slvt:
	$(CHECK_PYTHON) scripts/check_slvt.py --limit $(SLVT_LIMIT) \
	  --netlist hha_partition=$(PART_PLACED_NETLIST) --netlist hha_top=$(TOP_PLACED_NETLIST) \
	  --macro hha_partition --macro fakeregfile_128x64 --macro fakeregfile_64x64

# B0: the last ECO round's netlists, which eco.mk makes. Each round only resizes, swaps Vt
# and buffers, so the chains and the reset values must come through as A0 has them.
B0_PART_NETLIST = $(B0_PART)/hha_partition.v
B0_TOP_NETLIST = $(B0_TOP)/hha_top.v

check-b0: check-scan-b0-partition check-scan-b0-top check-xprop-b0-partition check-xprop-b0-top

check-scan-b0-partition: b0-partition
	$(CHECK_PYTHON) scripts/check_scan.py --top hha_partition --netlist $(B0_PART_NETLIST) \
	  --chains 24 --max-length $(SCAN_MAX_LENGTH) --cells $(CELL_MODELS) --models $(MACRO_MODELS) \
	  --simulate '$(SIM_GATES)' --out $(CHECKS)/scan/b0_hha_partition

check-scan-b0-top: b0-partition b0-top
	$(CHECK_PYTHON) scripts/check_scan.py --top hha_top --netlist $(B0_TOP_NETLIST) \
	  --block hha_partition=$(B0_PART_NETLIST) --timeout 3600 \
	  --chains 216 --max-length $(SCAN_MAX_LENGTH) --cells $(CELL_MODELS) --models $(MACRO_MODELS) \
	  --simulate '$(SIM_GATES)' --out $(CHECKS)/scan/b0_hha_top

check-scan-b0-top-quick: b0-partition b0-top
	$(CHECK_PYTHON) scripts/check_scan.py --top hha_top --netlist $(B0_TOP_NETLIST) \
	  --block hha_partition=$(B0_PART_NETLIST) --pass-through \
	  --chains 216 --max-length $(SCAN_MAX_LENGTH) --cells $(CELL_MODELS) --models $(MACRO_MODELS) \
	  --simulate '$(SIM_GATES)' --out $(CHECKS)/scan/b0_hha_top_quick

# top RTL around the B0 partition
check-xprop-b0-partition: b0-partition
	$(XPROP) --name b0_hha_partition --design designs/hha_top.json --netlist $(B0_PART_NETLIST) \
	  --simulate '$(SIM_GATES)' --out $(CHECKS)/xprop/b0_hha_partition

# both B0 netlists
check-xprop-b0-top: b0-partition b0-top
	$(XPROP) --name b0_hha_top --netlist $(B0_TOP_NETLIST) --netlist $(B0_PART_NETLIST) \
	  --simulate '$(SIM_GATES)' --out $(CHECKS)/xprop/b0_hha_top
