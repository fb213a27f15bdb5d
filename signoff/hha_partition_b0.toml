# Sign-off of the hardened partition at revision B0, after its timing ECO on A0
include = "signoff/hha_partition.limits.toml"
design = "designs/hha_partition.json"

# The last ECO round's layout; the netlist is A0's, which B0 keeps
[files]
synth = "build/hha_partition/synth/hha_partition.v"
def = "build/b0/hha_partition/round1/hha_partition.def"
gds = "build/b0/hha_partition/round1/hha_partition.gds"

[[mode]]
name = "func"
sdc = ["constraints/hha_partition.func.sdc"]
vars = { HHA_CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/hha_partition.shift.sdc"]

# B0 runs core_clk at 1.25 GHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

# The locked 0.833 ns entry binds ahead of the one above, so the period that the
# constraints give is held here instead.
[[goal]]
figure = "period_ns"
max = 0.8

# Port budgets of the partition, derived in the specification's timing budgets
[[timing.port]]
name = ["tuple_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["rst_n", "ctrl_*"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["walk_*", "probe_*", "status_*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Register files behind their wrappers, with our own models
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# 1.6 mW per 128x64 macro; at 68 entries the payload uses 128x64 files too, so no 64x64 is placed
[power]
# The workload runs the core clock at the B0 period
workload = "test=workload,cases=workload +period_ns=0.8"
macro_mw.fakeregfile_128x64 = 1.6

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# A0's layout is the start, and cells may only be resized, swapped in Vt or added as buffers.
[frozen]
start = "build/hha_partition/final/hha_partition.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "RTL, floorplan, macros, partition pins and the clock tree stay as A0 has them"
