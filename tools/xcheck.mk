# Simulator commands for the project's own checks (checks.mk)

SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)

# Four-state compile and run in one step, which exits non-zero on $error. The check
# scripts fill in {files} (a file list) and {top}.
SIM_RUN := $(SIM) sim --threads 4 --build-threads 4 --timescale 1ns/1ps -f {files} --top {top}

# gate level: the kit's cell models without their timing
SIM_GATES := $(SIM_RUN) -nospecify
