# Sign-off of the top: merge engine, query control and APB registers over eight partitions
include = "signoff/hha_top.limits.toml"
design = "designs/hha_top.json"

[files]
synth = "build/hha_top/synth/hha_top.v"
def = "build/hha_top/final/hha_top.def"
gds = "build/hha_top/final/hha_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/hha_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hha_top.shift.sdc"]

# The hardened partition, as the partition's own flow writes it
[[macro]]
name = "hha_partition"
lef = "build/hha_partition/abstract/hha_partition.lef"
gds = "build/hha_partition/final/hha_partition.gds"
lib = { slow = "build/hha_partition/abstract/hha_partition_ss.lib", typical = "build/hha_partition/abstract/hha_partition_tt.lib", fast = "build/hha_partition/abstract/hha_partition_ff.lib" }

# Register files inside the partition
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# 1.6 mW per 128x64 macro; at 68 entries the payload uses 128x64 files too, so no 64x64 is placed
[power]
macro_mw.fakeregfile_128x64 = 1.6

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through their own synchronizers"

# APB inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "registers are whole words, so the byte address is not decoded; an access starts when psel is seen in the idle state, which is its setup phase, and the slave's own state follows the access phase"
