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

![Top level routed, run 013](doc/images/hha_top_routed.png)

The top as routed in run 013: partitions P0 to P3 in the north row, P4 to P7
mirrored in the south row, the 27 um row channel between them with the pair
and chain adders, the centre column with the merge engine and result FIFO,
the output stage's region in the east strip beside P3, and the 80 x 60 um
keep-out at the south edge.

## Targets and results

Figures are from the runs named.  Run 013 is the layout of both levels from
the scripts and constraints of commit 5023a01 (the partition's layout is the
same as in runs 008 to 012), with its B0 rounds from commit 77f75dd, and the
sign-off runs of the configurations at commit 72a8579.  The documents are at
the commit that lands them.  The partition's repeated A0 run and the top's
`--only levels,power,ir` run judged GDS streamed by the writer of 5d07b96,
which stamps no time.  The verdict lines of every sign-off run of run 013 are
in `runs/013-signoff-verdicts.txt`.  The partition is **signed off at A0** (SIGNOFF
PASS, run 013).  The top is **not signed off** at A0 or B0: its timing, DRC,
LVS and the rest pass, but IR drop misses once the partitions' power counts
(2.11% and 2.20% against 1.7%), and its A0 whole run also failed `levels` on a
re-streamed partition GDS (open items).  The partition is **signed off at
B0** too (SIGNOFF PASS, run 013).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 8 tuples a cycle (9.6 G/s at 1.20 GHz) | 8.00 tuples a cycle | bench workload run, sign-off `bench`, run 013 |
| Functional bench, both levels | every run passes | 12 of 12 runs pass | sign-off `bench`, run 013 |
| Coverage | 90% of lines and branches | passes at both levels | sign-off `coverage`, run 013 |
| Mutants (partition) | 85% of 30 caught, 70% of 20 in control | 86.7% (26 of 30), control 75% | sign-off `mutants`, run 012 |
| Mutants (top) | 85% of 30, 70% of 20 in control | 86.7% (26 of 30), control 70% (14 of 20) | sign-off `mutants`, run 013 |
| Partition size | about 37,000 cells | 36,612 cells synthesized (K = 68) | sign-off `size`, run 013 |
| Top size | about 25,000 cells | 30,215 cells synthesized | sign-off `size`, run 013 |
| Cells as placed, flat | about 320,000 | 355,836 placed, 423,898 final (41,593 hold buffers, 9.8%), 323,111 synthesized | `make cell-counts`, run 013 |
| Partition outline | 62% utilization at floorplan | 92.448 x 145.8 um | floorplan, `doc/plan.rst` |
| Die | rectangle at 1.6:1 | 540.864 x 338.040 um (1.600) | run 013 |
| Placed WNS at 0.833 ns | within 5% of the period (-42 ps) | partition -30.2 ps, top +43.0 ps | placement stage, run 013 |
| Routed setup, A0, SS | no negative slack | partition +18.7 ps, top +9.6 ps (flow); +19.7 and +10.6 ps by the sign-off command | flow final stage and `signoff run`, run 013 |
| Routed hold, FF | no negative slack | partition +9.4 ps, top +7.7 ps (flow); +9.4 and +7.8 ps by the sign-off command | flow final stage and `signoff run`, run 013 |
| Router violations | none | 0 at both levels | run 013 |
| Partition sign-off at A0 | SIGNOFF PASS | SIGNOFF PASS, 28 checks (setup +19.7 ps SS, hold +9.4 ps FF, 49.2 mW), record written | `signoff run --record`, run 013 |
| Top sign-off at A0 | SIGNOFF PASS | FAIL: the whole run passes 28 checks (slack +10.6 ps setup SS and +7.8 ps hold FF, clocks and port skew, DRC, LVS, crossings, gate simulation, mutants) and fails `levels` on the rewritten partition GDS; with the partition run again, `levels` passes and IR drop misses (2.11%, 2.20% against 1.7%) | `signoff run --record` and `--only levels,power,ir`, run 013 |
| Flat timing across the hierarchy, A0 | no negative slack | +9.9 ps setup SS, +3.8 ps hold FF; register means 519.1 ps (top) and 526.8 ps (partitions) at SS | `make check-flat`, run 013 |
| B0 ECO | 1.25 GHz, at most 3% of instances | partition -14.6 to +19.9 ps after 347 SLVT swaps (0.74%), top -23.7 to +17.9 ps after 97 (0.20%), hold +9.4 and +7.7 ps; each proved equal to the RTL and to its A0 netlist | `make b0`, run 013 |
| B0 sign-off | SIGNOFF PASS at 1.25 GHz | partition SIGNOFF PASS, 29 checks (setup +20.3 ps SS at 0.8 ns, hold +9.4 ps FF, 49.8 mW), record written; top: SIGNOFF FAIL, 27 checks pass (setup +17.8 ps SS at 0.8 ns, hold +7.8 ps FF, port skew, DRC, LVS, levels, goals with 10 G tuples/s), IR drop misses (2.14% and 2.22%, 417.9 mW with the partitions), and slack and clocks failed only on run 012's pending rows, which it read at its start | `signoff run --record`, run 013 |
| Flat timing, B0 at 0.8 ns | no negative slack | +9.0 ps setup SS, +3.8 ps hold FF | `make check-flat-b0`, run 013 |
| Scan chains | at most 400 flops | 350 (partition), 393 (top) | scan shift check on the routed top |
| SLVT share | at most 32% of cells | A0 0% at both levels; B0 0.74% (partition) and 0.20% (top) of logic cells | `make b0-rounds`, run 013 |
| Partition power, IR drop | 0.8% of the supply | 49.2 mW (estimate: typical-only register-file views), IR passes | sign-off `power`, `ir`, run 013 |
| Top power, IR drop | 1.7% of the supply | misses: with each partition at its own run's 49.2 mW (412.1 mW in all), IR drop 2.11% on VDD and 2.20% on VSS at u_part5; the whole run, which counted the partitions at 0 W, read 18.6 mW and 0.8% | `signoff run --only levels,power,ir` and the whole run, run 013 |

## What is closed and what is open

Closed: the specification, interface and review table (`doc/`), the
reference model, the whole RTL at full size, the self-checking testbench with
coverage, constraints by mode, and the flow of both levels from synthesis to
GDS with scan, clock trees, routing without violations and positive slack at
the slow and fast corners in both modes.  The flow extracts routed wires as
the sign-off command does, and its final slack lies within 1 ps of the
command's at both levels (run 013).  Both levels place within the -42 ps goal.
Flat timing passes at A0 and at B0.  The B0 ECO rounds are scripted stages on
the routed A0 databases (`make b0`), each proved equal to the RTL and to its
A0 netlist, with the rounds' table in `build/b0/rounds.csv`.  CI takes both
levels through detailed routing, runs the function checks with coverage and
mutants, equivalence of the last netlist of each level, the early sign-off,
the project's own checks and the self-tests of its scripts.

RTL freeze was declared at commit 54178cb.  One RTL change followed, with its
reason from the top's placement report (commit 7016058): the register that
drives each partition's reset pin now drives that pin alone, with a second
register for the control registers beside it (function unchanged, bench and
equivalence pass).  The outlines at 62% partition utilization are in
`doc/plan.rst` under Floorplan, and the locked limits carry them as goals.

Open:

- The top at A0 is not signed off.  Its whole run of run 013 passes 28
  checks and fails `levels` alone: the partition's GDS was written again
  from the same DEF after the partition's passing run, with a new time
  stamp, so no partition run had judged that file.  The GDS writer no longer
  stamps the time (5d07b96), and the partition's whole run on the present GDS
  passes again (SIGNOFF PASS, run 013).  That run of the top counted the
  partitions as 0 W (18.6 mW, IR drop 0.8%).
- IR drop at the top misses once the partitions count.  With each partition
  at its own run's power the top's B0 whole run reads 2.14% on VDD and 2.22%
  on VSS against 1.7%, worst at u_part5 (161.1, 111.7 um), and the A0 top
  (`--only levels,power,ir`) 2.11% and 2.20%, where `levels` now passes.  The partitions draw about 400 mW
  through the top's M7 to M9 grid and its 27 pin shapes on M9, which were
  sized for the top's own 18.6 mW.  The top's grid or its feed points must
  grow, and the top be run whole again after it (about 3 h).
- The top's register means differ by 7.7 ps at SS in flat timing (519.1 ps
  for the top's own registers, 526.8 ps for the partitions'), because the
  delay buffers are set from the midpoint of the partition view's shortest
  and longest clock paths, which lies below the mean of its registers, and
  from a top mean that counts the APB registers.  Taking the mean from the
  routed partition's registers and the core clock alone is the next change
  (a try with the core clock alone missed flat setup by 3.7 ps, run 013).
  u_part1 ends 8.5 ps early, since its one buffer is already the slowest.
- The output stage's flops lie about 100 um from the result ports, outside
  their region (the scan swap makes them anew); the region formed after the
  swap overflowed global route in the 10.8 um strip (run 013).  The design
  review lists this with the other floorplan findings: plain channels of
  23 um beside the keep-out, a 27 um row channel that is mostly wiring, and
  the top's power, which counts the partitions only by what their views state
  (`doc/design_review.rst`, Top floorplan as built).
- The ends of scan chains 192 and 193 lie in the row channel, so their scan
  outputs are 73 and 164 um from the west edge, and the APB chains end 150 um
  below the north edge.
- Hold buffers are 9.8% of the flat cells, three quarters of the
  partition's on scan links between leaf nets (run 013).  Stitching by leaf
  net after the tree, or a smaller margin, is untried.
- Mutant survivors, above the bar at both levels but without a better test
  yet: at the partition a count of 2^24 and more, a saturated counter and a
  hash row relabelled (which no port shows, run 012); at the top (run 013)
  an occupancy bit of the victim scan inverted, the result port's reset of
  `sent` held off, a reset constant of the query control's idle register and
  a bit of the victim search's exclusion decode.  The top's bench took 44 s
  in the whole runs of run 013, over the 40 s that keeps gate simulation and
  mutants quick.
- The reset guard of the RTL checks is written out in six modules; one
  shared check-enable module would serve.
- The four-state reset check of the top's routed netlist watches
  `scan_out`, which follows a chain's last flop and can stay unknown after
  reset; the B0 variant of that check is kept out of `check-b0` for this.
- Release 1.0 is not made: `signoff run --release` and the release run from
  a clean checkout are still to run.

`runs/` keeps the run table and a record of each run that decided something,
with the report lines.  The pictures in `doc/images/` are copies of what
`make pictures` draws from each level's DEF (the routed partition at
`FLOW_PICTURE_WIDTH=700`).  The top's is from run 013; the partition's is
from run 009, whose layout runs 011 to 013 keep.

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
levels gave the same final slack as run 008.  On commit 7e760ed (run 012's
scripts), `.ci/run` from a clean clone with an empty HOME passed all six steps
in 52 minutes, and on commit 72a8579 (run 013's scripts) in 57 minutes beside other runs.  `make b0` runs the B0 ECO round of
each level on its routed A0 database, with the B0 views, GDS, equivalence and
SLVT checks.  `make signoff` rebuilds every level to GDS, runs the sign-off
command whole on each, does the same for B0, and then runs the project's own
checks and flat timing (`make check-flat`).

The flow needs the sign-off command `signoff`, which judges every level, and
the tools listed in `tools/README.rst` (synthesis, place and route, simulation
and equivalence), with OpenROAD for pictures and the extraction of routed wires, Verilator, KLayout, Python 3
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
