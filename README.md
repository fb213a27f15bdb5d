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

![Top level routed, run 008](doc/images/hha_top_routed.png)

The top as routed in run 008: partitions P0 to P3 in the north row, P4 to P7
mirrored in the south row, the 27 um row channel between them with the pair
and chain adders, the centre column with the merge engine and result FIFO,
the output stage in the east strip beside P3, and the 80 x 60 um keep-out at
the south edge.

## Targets and results

Figures are from the runs named.  Run 008 is the layout of both levels from
the scripts and constraints of commit f1c8f88, with the GDS merge of c0155ac.
Run 009 is the sign-off of that layout: the partition whole, on its own
files, and the top whole and then its timing checks again with the
constraints of ba2b6ab.  **Nothing is signed off yet**: no level gives
SIGNOFF PASS, for the reasons under open items.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 8 tuples a cycle (9.6 G/s at 1.20 GHz) | 8.00 tuples a cycle | bench workload run, sign-off `bench` |
| Functional bench, both levels | every run passes | 11 of 11 runs pass | sign-off `bench`, run 009 |
| Coverage | 90% of lines and branches | passes at both levels | sign-off `coverage`, run 009 |
| Mutants (partition) | 85% of 30 caught, 70% of 20 in control | 80% (24 of 30), control passes | sign-off `mutants`, run 009 |
| Mutants (top) | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 70% (14 of 20) | mutant runs of the bench commits |
| Partition size | about 37,000 cells | 36,612 cells synthesized (K = 68) | sign-off `size`, run 009 |
| Top size | about 25,000 cells | 30,004 cells synthesized | run 008 synthesis |
| Partition outline | 62% utilization at floorplan | 92.448 x 145.8 um | floorplan, `doc/plan.rst` |
| Die | rectangle at 1.6:1 | 540.864 x 338.040 um (1.600) | run 008 |
| Placed WNS, 0.833 ns, before repair | within 5% of the period (-42 ps) | partition -30.2 ps, top -140.2 ps (met from the clock tree stage on: top +2.5 ps after the tree, +4.8 ps after global route) | run 008 placement |
| Routed setup, A0, SS | no negative slack | partition +13.0 ps, top +3.7 ps | flow final stage, run 008 |
| Routed hold, FF | no negative slack | partition +9.7 ps, top +7.4 ps | flow final stage, run 008 |
| Router violations | none | 0 at both levels | run 008 |
| Partition sign-off at A0 | SIGNOFF PASS | 26 checks pass; mutants and record open | `signoff run`, run 009 |
| Top sign-off at A0 | SIGNOFF PASS | 11 checks pass; structure (passes with the allow entry), gatesim and LVS fail, timing, power, IR and crossings could not run, DRC not reached | `signoff run`, run 009 |
| Flat timing across the hierarchy | no negative slack | -16.2 ps setup SS, -0.7 ps hold FF | `make check-flat`, run 008 |
| Routed WNS at 0.8 ns (B0) | reported | partition -20.3 ps, top -29.7 ps (TNS -116 and -1,391 ps) | `make b0-timing`, run 008 |
| Scan chains | at most 400 flops | 350 (partition), 392 (top) | floorplan and scan checks |
| SLVT share | at most 32% of cells | 0% at both levels | SLVT check |
| Partition power, IR drop | 0.8% of the supply | 49.2 mW, IR passes | sign-off `power`, `ir`, run 009 |
| Sign-off at 1.25 GHz (B0) | SIGNOFF PASS, 3% ECO limit | not run | open |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the
reference model, the whole RTL at full size, the self-checking testbench with
coverage, constraints by mode, and the flow of both levels from synthesis to
GDS with scan, clock trees, routing without violations and positive slack at
the slow and fast corners.  The partition passes 26 of the sign-off
command's checks, among them timing, DRC, LVS, IR drop, equivalence, gate
simulation and crossings.  CI takes both levels through detailed routing,
runs the function checks with coverage and mutants, equivalence of the last
netlist of each level, the early sign-off and the project's own checks.

RTL freeze is declared at commit 54178cb, the last RTL change (checks that
wait for a reset, with no effect on the netlist).  The outlines at 62%
partition utilization are in `doc/plan.rst` under Floorplan.  Later RTL
changes need a reason from a report, a review or a failing test.

Open, each with its figure in `signoff/pending`:

- Mutants at both levels: the survivors need entry counts of 2^16 and more,
  65,534 beats on one channel or a saturated counter, which the bench's
  40 s cannot reach, and one survivor relabels a hash row, which no port
  shows.
- The record of a passing whole run (`runs/signoff.csv`), written by the
  first run that passes.
- The top's whole sign-off (run 009): LVS found 13 shorts not yet located.
  Gate simulation, the unread APB inputs and the crossing entries have been
  fixed and not run again.  Timing, power, IR drop and crossings could not
  run on the functional SDC (fixed in ba2b6ab), and the run was stopped
  before DRC.  Flat timing misses by -16.2 ps setup and -0.7 ps hold.
- The top's placement, before any repair, misses the -42 ps goal by 98 ps
  since the die grew to 540.9 x 338.0 um; the clock tree stage repairs it.
- The B0 ECO has not started.

`runs/` keeps the run table and a record of each run that decided something,
with the report lines.  The pictures in `doc/images/` are copies of what
`make pictures` draws from each level's DEF (the routed partition at
`FLOW_PICTURE_WIDTH=700`).

## Building and checking

`make` builds both levels from the committed files into `build/`, with the
hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) in
`build/handoff/`.  `make ci` is the test command: it runs the reference
model's tests, the function checks of the sign-off command at each level with
coverage and mutants, the flow of both levels through detailed routing with
its final checks, equivalence of each level's last netlist with the RTL, the
early sign-off on each placed design and the project's own scan, reset and
SLVT checks, and ends with a pass and fail count.  `.ci/run` installs what
these use and runs `make ci`.  On commit 6f6cf60, `.ci/run` from a clean clone
with an empty HOME passed all six steps in 54 minutes, and its layout of both
levels gave the same final slack as run 008.  `make signoff` rebuilds every level to GDS,
runs the sign-off command whole on each and then the project's own checks and
flat timing (`make check-flat`).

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
