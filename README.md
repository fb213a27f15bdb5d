# Tomintoul-HHA heavy-hitter aggregator

The heavy-hitter aggregator of a query offload processor, built in ASAP7.  It
takes key and value tuples from eight AXI4-Stream channels, one tuple per
channel per cycle, and reports the keys that occur most often in a query on one
AXI4-Stream result port, each with a count that never undercounts, an error
bound and the exact sum of its values since admission.  Each channel feeds a
hardened partition (`hha_partition`: a four-row count-min sketch in eight
register files and a space-saving table of 68 entries), placed eight times
under the top (`hha_top`: the merge engine, query control and an APB4
register port on its own clock).  Revision A0 targets 1.20 GHz and B0
1.25 GHz by a timing ECO on the frozen A0 netlist.

![Top level placed, run 003](doc/images/hha_top_placed.png)

The top as placed in run 003: partitions P0 to P3 in the north row, P4 to P7
mirrored in the south row, the row channel between them, the centre column
with the merge engine and the 80 x 60 um keep-out at the south edge.

## Targets and results

Figures are from the runs named, on commit 0518b8b unless stated.  Nothing
is signed off yet: the layout stops at placement, and no whole sign-off run
exists.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 8 tuples a cycle (9.6 G/s at 1.20 GHz) | 8.00 tuples a cycle | bench workload run |
| Functional bench, both levels | every run passes | 10 of 10 runs pass | `signoff --only bench` |
| Partition size | about 37,000 cells | 36,493 cells, 8,379 registers (K = 68) | run 003 synthesis |
| Top size | about 25,000 cells | 30,004 cells, 8,051 registers | run 003 synthesis |
| Partition utilization | 62% | 62.1% | run 003, floorplan check |
| Die | rectangle at 1.6:1 | 516.7 x 322.9 um (1.600) | run 003 |
| Placed WNS, partition, 0.833 ns | within 5% of the period (-42 ps) | +0.8 ps | run 004 |
| Placed WNS, top, 0.833 ns | within 5% of the period | -11.7 ps | run 003 |
| Placed WNS at 0.8 ns (B0) | reported | partition -32.6 ps, top -28.4 ps | runs 003 and 004 |
| Scan chains | at most 400 flops | 350 (partition), 392 (top) | floorplan and scan checks |
| SLVT share | at most 32% of cells | 0% at both levels | SLVT check |
| Sign-off at 1.20 GHz (A0) | SIGNOFF PASS at every level | not run | open |
| Sign-off at 1.25 GHz (B0) | SIGNOFF PASS, 3% ECO limit | not run | open |
| Static IR drop | 0.8% partition, 1.7% top | not run | open |

## What is closed and what is open

Closed: the specification (`doc/`), the reference model and its generated
cases, the whole RTL at full size, the self-checking testbench (all runs pass
at both levels, with the throughput figure), constraints by mode for both
levels, synthesis, floorplan, power grid, scan stitching and placement of
both levels at full size, and the early sign-off of constraints and taps on
both placed designs.

Open: clock trees, routing and GDS, the whole sign-off run at each level,
equivalence in CI, mutants and coverage in CI, and the B0 ECO.  Every known
miss is listed in `signoff/pending`, and `runs/` records each run that
decided something.

## Building and checking

`make` builds both levels from the committed files into `build/`.  `make ci`
is the test command: it runs the reference model's tests, the function checks
of the sign-off command at each level, the flow at full size, the early
sign-off on each placed design, and the project's own scan, reset and SLVT
checks, and ends with a pass and fail count.  `.ci/run` installs what these
use and runs `make ci`.

The flow needs the sign-off command `signoff`, which judges every level, and
the tools listed in `tools/README.rst` (synthesis, place and route, simulation
and equivalence), with OpenROAD for pictures, Verilator, KLayout, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.  Tool specifics live in `tools/` only.

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | RTL, and our models of the two register-file macros |
| `tb/`, `tests/` | testbench, generated cases, model tests, reset check bench |
| `model/` | reference model |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/`, `scripts/` | layout scripts, tool commands, checking scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
