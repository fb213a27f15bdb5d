# Sign-off of the top at revision B1: B0's routed top with the functional ECO of release 1.1, over the B0 partitions
include = "signoff/hha_top.limits.toml"
design = "designs/hha_top_a1.json"

# The patched RTL synthesized as A0's was, and the ECO's layout on B0's
[files]
synth = "build/a1/synth/hha_top.v"
def = "build/b1/hha_top/hha_top.def"
gds = "build/b1/hha_top/hha_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/hha_top.func.sdc"]
vars = { HHA_CORE_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc = ["constraints/hha_top.shift.sdc"]

# The hardened partition after its own B0 round, and its whole B0 run
[[macro]]
name = "hha_partition"
lef = "build/b0/hha_partition/views/hha_partition.lef"
gds = "build/b0/hha_partition/round1/hha_partition.gds"
lib = { slow = "build/b0/hha_partition/views/hha_partition_ss.lib", typical = "build/b0/hha_partition/views/hha_partition_tt.lib", fast = "build/b0/hha_partition/views/hha_partition_ff.lib" }
report = "build/signoff/hha_partition_b0/report.json"

# Register files inside the partition
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]


[power]
# The workload runs the core clock at the B0 period
workload = "test=workload,cases=workload +period_ns=0.8"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# B1 runs core_clk at 1.25 GHz, as B0 does.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

# The locked 0.833 ns entry binds ahead of the one above, so the period that the
# constraints give is held here instead, with the throughput of 10 G tuples/s that
# it buys. The locked limits compute tuple_rate_gps.
[[goal]]
figure = "period_ns"
max = 0.8

[[goal]]
figure = "tuple_rate_gps"
min = 10.0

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

# Toggles and reset states between the APB registers and the core, each through its own synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request_toggle", "u_core_regs.acknowledge_toggle", "u_core_regs.core_reset_state", "u_core_regs.done_toggle"]
reason = "each request, acknowledge and done event is a toggle, and each domain's reset state a level, that crosses through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_regs.apb_reset_state"]
reason = "the APB reset state reaches the core only through the synchronizer of the core's APB reset view"

# Configuration and request fields, held in the APB registers while their toggle crosses and
# captured in the core when the synchronized toggle arrives, so they are stable when taken
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.config_tag", "u_apb_regs.request_select", "u_apb_regs.request_read", "u_apb_regs.config_output_threshold", "u_apb_regs.request_load", "u_apb_regs.request_errors_clear", "u_apb_regs.config_enable", "u_apb_regs.request_command", "u_apb_regs.config_admit_threshold", "u_core_regs.response_data", "u_core_regs.response_error"]
to = ["u_core_regs.captured_tag", "u_core_regs.captured_select", "u_core_regs.captured_read", "u_core_regs.captured_output_threshold", "u_core_regs.captured_load", "u_core_regs.captured_errors_clear", "u_core_regs.captured_enable", "u_core_regs.captured_command", "u_core_regs.captured_admit_threshold", "u_apb_regs.rdata_reg", "u_apb_regs.error_reg"]
reason = "held data: the APB side holds each field from before its request toggle until the core's acknowledge returns, and the core captures it only on the synchronized toggle"


# B0's routed top is the start. The ECO adds the new logic of four registers of
# the APB block in free sites and re-routes only the nets it touches; no cell moves.
[frozen]
start = "build/b0/hha_top/round1/hha_top.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_19828_", "_19830_", "_21370_", "_21626_"]
reason = "the four cells of the old logic of the APB block that fed nothing else once the ECO rewired u_apb_regs.state[0], state[1] and the two stages of u_apb_regs.u_core_reset_sync, which the ECO removes (build/b1/hha_top/removed.txt)"
