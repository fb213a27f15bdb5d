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
1.25 GHz by a timing ECO on the frozen A0 netlist.  Revisions A1 and B1 are
a functional ECO of the APB register block on the routed tops of A0 and B0
(release 1.1), with the partitions unchanged.

![Top level routed, run 014](doc/images/hha_top_routed.png)

The top as routed in run 014, which release 1.0 (run 015) rebuilt
identically: partitions P0 to P3 in the north row, P4 to P7
mirrored in the south row, the 27 um row channel between them with the pair
and chain adders, the centre column with the merge engine and result FIFO,
the output stage's region in the east strip beside P3, and the 80 x 60 um
keep-out at the south edge.

![A1 top level routed, run 018](doc/images/hha_top_a1_routed.png)

The A1 top after the functional ECO (run 018), drawn by
`make build/a1/hha_top/hha_top.png` from its DEF: the same layout as above
with the ECO's 11 cells in the APB block at about (329, 187) um, in the
east edge of the centre column, above the row channel; at this scale it cannot be told from
A0's.

## Targets and results

**Revisions A1 and B1** (run 018, configurations and ECO scripts of commit
16a7acd, on the A0 and B0 layouts of release 1.0) end a configuration
reload that is sent alone at the core's acknowledge, so every APB access
completes within 12 `pclk` cycles again (release 1.0 waited up to 14), and
let the APB side follow the core's reset state through an APB reset.  The
RTL and bench changes are patches in `eco/a1/`, applied to copies in the
build folder, so release 1.0's sources are untouched.  The ECO (`make a1`,
`make b1`) adds 11 cells in free sites, removes 4, moves none and routes 35
nets again on each routed top, and each ECO netlist is proved equal to the
patched RTL.  Whole runs with `--record`: `hha_top_a1` SIGNOFF PASS, 30
checks (setup +20.6 ps SS, hold +3.3 ps FF, 411.95 mW, `frozen` with ports,
pins, pin order, outline, clock tree and placement kept but for the 4
removed cells); `hha_top_b1` SIGNOFF PASS, 30 checks (0.8 ns, +20.1 /
+3.1 ps, 417.8 mW, 10 G tuples/s).  Flat timing passes (A1 +1.30 / +6.01 ps,
B1 +11.74 / +6.01 ps), as do the scan shift and four-state reset checks on
both ECO netlists.  The ECO touches two DRC windows, and the default draw of
both runs drew both.  The patched bench fails on release 1.0's RTL (waits of
14 and 13 cycles, and `CORE_STATE` read as 0 after an APB reset inside a
core reset).  The bench in `eco/a1/` changed while the whole runs ran (its
final form is 372f087), so its function checks were run again on it: see
`runs/018-eco-a1-b1.rst`.  One `make signoff` (with `--record`) from a
clean clone of 95c6b17 beside the working checkout then rebuilt every level
and revision and gave SIGNOFF PASS on all six configurations, the A1 and B1
whole runs on the final bench among them, with `lock` compared and the same
figures as runs 013, 014 and 018, in 4 h 20 min (run 021,
`runs/021-signoff-clean-checkout.rst`).  **Release 1.1 is not made yet**:
one `make signoff SIGNOFF_FLAGS=--release` of all four revisions from a
clean clone beside the working checkout has not run.

**Release 1.0** is built from commit 5b5d482 (run 015).  From a clean clone
with an empty build folder, one `make signoff SIGNOFF_FLAGS=--release`
rebuilt every level of both revisions, B0 rounds included, and gave SIGNOFF
PASS with `--release` on all four configurations (`hha_partition` 28 checks,
`hha_partition_b0` 29, `hha_top` 29, `hha_top_b0` 30), with the project's
own checks and flat timing of both revisions passing, in 3 h 55 min.  The
rebuilt layouts hash the same as runs 013 and 014's, so every figure below
is also the release's; `runs/015-release.rst` compares them one by one and
`runs/015-release-verdicts.txt` holds the verdict lines.  The release clone
had no locked limits beside it, so the command gave its `lock` check as not
applicable there; `signoff lock` in the working checkout, on the same
`signoff/` files, gives LOCK PASS.  After the release, the bench gained two
checks and the interface specification one correction (75cc3e6, 2c35181;
run 016, `runs/016-bench-after-release.rst`), and the four-state reset check watches the control outputs
alone (db1c615); the RTL, constraints and layout scripts are unchanged since.

Figures are from the runs named.  Run 014 is the top's layout from the
scripts and constraints of commit 594b464 (the grid of a13a204), over the
partition's layout of runs 008 to 013 (scripts of 5023a01, whose partition
DEF and netlist hash the same as run 012's), with the top's B0 round made on
it by the B0 scripts of 77f75dd; the partition's B0 round is run 013's (77f75dd).  The
documents are at the commit that lands them.  The verdict lines of the
sign-off runs are in `runs/013-signoff-verdicts.txt` and
`runs/014-signoff-verdicts.txt`, and those of all six configurations within
one `make signoff` from a clean checkout of 95c6b17 in
`runs/021-signoff-verdicts.txt` (run 021).  The partition is **signed off at A0 and
at B0** (SIGNOFF PASS; A0 in run 013, B0 repeated in run 014 on its GDS as
now written).  The top is **signed off at A0 and at B0**: its whole runs of run 014 give
SIGNOFF PASS (29 checks at A0, 30 at B0), each with its record written.
Nothing is pending in `signoff/pending`, since every sign-off check passes;
the one finding of the flow's own final check that stays open (a router
marker that sign-off's routing check does not count) is listed with its
figure in `flow/pending`.  The command's DRC judges a sample of windows (374
of the top's 1,870 in run 014, and 36 of the partition's 150 in its B0 run
of run 014), and leaves out the rules that stock blocks break too (17 at the
top, 13 in the partition); the windows not drawn were not checked by it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | 8 tuples a cycle (9.6 G/s at 1.20 GHz) | 8.00 tuples a cycle | bench workload run, sign-off `bench`, run 014 |
| Functional bench, both levels | every run passes | every run passes | sign-off `bench`, runs 013 and 014 |
| Coverage | 90% of lines and branches | partition 100% and 97.4%, top 98.7% and 95.7% (release); top 99.5% and 96.2% with the bench of 2c35181; A1 99.46% and 96.42% with the bench of 372f087 | sign-off `coverage`, runs 015, 016 and 018; A1's again in every CI run (run 020) |
| Mutants (partition) | 85% of 30 caught, 70% of 20 in control | 86.7% (26 of 30), control 75% | sign-off `mutants`, runs 012 and 015 |
| Mutants (top) | 85% of 30, 70% of 20 in control | 90% (27 of 30), control 70% (14 of 20) in the release; control 75% (15 of 20) with the bench of 2c35181; A1 90% and 75% with the bench of 372f087 | sign-off `mutants`, runs 015, 016 and 018; A1's again in every CI run (run 020) |
| Partition size | about 37,000 cells | 36,612 cells synthesized (K = 68) | sign-off `size`, run 013 |
| Top size | about 25,000 cells | 30,215 cells synthesized | sign-off `size`, run 014 |
| Cells as placed, flat | about 320,000 | 356,076 placed, 422,669 final (40,647 hold buffers, 9.6%), 323,111 synthesized | `make cell-counts`, run 014 |
| Partition outline | 62% utilization at floorplan | 92.448 x 145.8 um | floorplan, `doc/plan.rst` |
| Die | rectangle at 1.6:1 | 540.864 x 338.040 um (1.600) | run 014 |
| Placed WNS at 0.833 ns | within 5% of the period (-42 ps) | partition -30.2 ps (run 013), top +20.6 ps (run 014) | placement stage |
| Routed setup, A0, SS | no negative slack | partition +18.7 ps (run 013), top +7.5 ps (run 014) in the flow; by the sign-off command +19.7 ps (run 013) and +20.6 ps (run 014) | flow final stage and `signoff run` |
| Routed hold, FF | no negative slack | partition +9.4 ps, top +6.0 ps functional and +3.1 ps shift (flow); by the sign-off command +9.4 ps and +3.3 ps (run 014) | flow final stage and `signoff run`, runs 013 and 014 |
| Router markers | none | partition 0; top 1 in the flow's own check (the partition abstract's geometry, listed in `flow/pending`), sign-off `routing` passes with 0 violations | runs 013 and 014 |
| Partition sign-off at A0 | SIGNOFF PASS | SIGNOFF PASS, 28 checks (setup +19.7 ps SS, hold +9.4 ps FF, 49.2 mW), record written | `signoff run --record`, run 013 |
| Top sign-off at A0 | SIGNOFF PASS | SIGNOFF PASS, 29 checks (setup +20.6 ps SS, hold +3.3 ps FF, IR drop 1.27% and 1.09%, 411.9 mW with the partitions, levels, routing, DRC, LVS, clocks, mutants), record written | `signoff run --record`, run 014 |
| Flat timing across the hierarchy, A0 | no negative slack | +1.3 ps setup SS, +5.6 ps hold FF | `make check-flat`, run 014 |
| B0 ECO | 1.25 GHz, at most 3% of instances | partition -14.6 to +19.9 ps after 347 SLVT swaps (0.74%, run 013), top -11.5 to +20.2 ps after 94 (0.20%, run 014), hold +9.4 and +3.0 ps; each proved equal to the RTL and to its A0 netlist | `make b0` |
| B0 sign-off | SIGNOFF PASS at 1.25 GHz | partition SIGNOFF PASS, 29 checks (setup +20.3 ps SS at 0.8 ns, hold +9.4 ps FF, 49.8 mW), repeated in run 014 on the GDS as now written; top: SIGNOFF PASS, 30 checks (setup +20.1 ps SS at 0.8 ns, hold +3.1 ps FF, IR drop 1.29% and 1.11%, 417.8 mW, goals with 10 G tuples/s and 0.8 ns), record written | `signoff run --record`, runs 013 and 014 |
| Flat timing, B0 at 0.8 ns | no negative slack | +11.7 ps setup SS, +5.5 ps hold FF | `make check-flat-b0`, run 014 |
| APB wait, every access | at most 12 `pclk` cycles | A1 and B1: at most 11 (7 to 11 after a core reset, 0 to 4 for a local access), at 0.833 and 0.8 ns; A0 and B0 up to 14 (erratum of release 1.0) | bench `core_reset` run, runs 017 and 018 |
| Functional ECO (A1, B1) | the change alone, scripted and proved | 11 cells added, 4 removed, 0 resized or moved, 35 nets routed again on each top; B1 109 of A0's 47,949 instances changed (0.23%) with B0's swaps; each netlist equal to the patched RTL | `make a1`, `make b1`, run 018 |
| A1 and B1 sign-off | SIGNOFF PASS | A1: SIGNOFF PASS, 30 checks (+20.6 ps setup SS, +3.3 ps hold FF, 411.95 mW, frozen placement but for the removed cells); B1: SIGNOFF PASS, 30 checks (0.8 ns, +20.1 / +3.1 ps, 417.8 mW, 10 G tuples/s), records written; the same again from a clean checkout, with the final bench | `signoff run --record`, runs 018 and 021 |
| Flat timing, A1 and B1 | no negative slack | A1 +1.30 / +6.01 ps, B1 (0.8 ns) +11.74 / +6.01 ps | `make check-flat-a1`, `check-flat-b1`, run 018 |
| Scan chains | at most 400 flops | 350 (partition), 393 (top) | scan shift check, run 014 |
| SLVT share | at most 32% of cells | A0 0% at both levels; B0 0.74% (partition) and 0.20% (top) of logic cells | `make b0-rounds`, runs 013 and 014 |
| Partition power, IR drop | 0.8% of the supply | 49.2 mW (estimate: typical-only register-file views), IR passes | sign-off `power`, `ir`, run 013 |
| Top power, IR drop | 1.7% of the supply | A0: 411.9 mW with each partition at its own run's power, IR drop 1.27% on VDD and 1.09% on VSS, fed at the 40 um bump pads; B0: 417.8 mW, IR drop 1.29% and 1.11% | sign-off `power`, `ir`, run 014 |

Timing of each revision by the sign-off command, worst slack in ps at each
corner (setup and hold; total negative slack is 0 wherever the worst slack
is positive):

| Revision, level | Run | Mode | Setup SS | Hold SS | Setup TT | Hold TT | Setup FF | Hold FF |
|---|---|---|---|---|---|---|---|---|
| A0 (0.833 ns), hha_partition | 013 | func | +19.7 | +23.8 | +129.6 | +15.4 | +167.0 | +9.4 |
| A0 (0.833 ns), hha_partition | 013 | shift | +4539.2 | +23.8 | +4662.2 | +15.4 | +4724.5 | +9.4 |
| A0 (0.833 ns), hha_top | 014 | func | +20.6 | +22.5 | +132.4 | +12.6 | +187.4 | +3.3 |
| A0 (0.833 ns), hha_top | 014 | shift | +3561.1 | +22.5 | +4007.5 | +12.6 | +4257.3 | +3.3 |
| B0 (0.8 ns), hha_partition | 014 | func | +20.3 | +23.8 | +116.3 | +15.4 | +153.7 | +9.4 |
| B0 (0.8 ns), hha_partition | 014 | shift | +4549.4 | +23.8 | +4664.6 | +15.4 | +4725.7 | +9.4 |
| B0 (0.8 ns), hha_top | 014 | func | +20.1 | +22.5 | +131.6 | +12.6 | +179.8 | +3.1 |
| B0 (0.8 ns), hha_top | 014 | shift | +3561.1 | +22.5 | +4007.5 | +12.6 | +4257.3 | +3.1 |
| A1 (0.833 ns), hha_top | 018 | func | +20.6 | +22.5 | +132.4 | +12.6 | +187.4 | +3.3 |
| A1 (0.833 ns), hha_top | 018 | shift | +3558.8 | +22.5 | +4006.1 | +12.6 | +4256.3 | +3.3 |
| B1 (0.8 ns), hha_top | 018 | func | +20.1 | +22.5 | +131.6 | +12.6 | +179.8 | +3.1 |
| B1 (0.8 ns), hha_top | 018 | shift | +3558.8 | +22.5 | +4006.1 | +12.6 | +4256.3 | +3.1 |

Each row is the worst of the command's setup and output-setup (or hold and
output-hold) items; the top's rows come from its Liberty view of the
partition, and flat timing (above) covers the paths inside the partitions.
A1 and B1 use the A0 and B0 partitions as they are, so their partition rows
are A0's and B0's.  The ECO costs 2.3 ps of shift-mode setup at SS on an APB
path with 3.56 ns to spare, and nothing elsewhere.

## What is closed and what is open

Closed: release 1.0 (run 015), with SIGNOFF PASS at both levels of both
revisions from one `make signoff SIGNOFF_FLAGS=--release` on a clean checkout.
The functional ECO of A1 and B1 on the routed tops, with its whole sign-off
runs, flat timing, proofs, scan and reset checks and the DRC of every window
that it touches (run 018), all of it again within one `make signoff` from a
clean checkout (run 021), and the independent review of the change with a
test for each finding (`doc/design_review.rst`).  Also
closed: the specification, interface and review table (`doc/`), the
reference model, the whole RTL at full size, the self-checking testbench with
coverage, constraints by mode, and the flow of both levels from synthesis to
GDS with scan, clock trees, routing and positive slack at the slow and fast
corners in both modes.  The flow extracts routed wires as the sign-off
command does.  Both levels place within the -42 ps goal.  Flat timing passes
at A0 and at B0.  The top's grid carries the partitions' 394 mW within the
top's share of the drop, fed at bump pads on a 40 um pitch per rail (run
014).  The B0 ECO rounds are scripted stages on the routed A0 databases
(`make b0`), each proved equal to the RTL and to its A0 netlist, with the
rounds' table in `build/b0/rounds.csv`.  The project's own checks
(`make check-own`: scan shift through every chain, four-state reset, SLVT
share, the B0 checks) and the floorplan check pass on run 014's layouts,
within the release's `make signoff` (run 015).
`make handoff` writes both
revisions of both levels with their manifests (run 014, and the same files
again from the release build).  CI takes both
levels through detailed routing, runs the function checks with coverage and
mutants on the partition, the A0 top and revision A1, equivalence of the
last netlist of each level, the early sign-off, the project's own checks
and the self-tests of its scripts.

RTL freeze was declared at commit 54178cb.  One RTL change followed, with its
reason from the top's placement report (commit 7016058): the register that
drives each partition's reset pin now drives that pin alone, with a second
register for the control registers beside it (function unchanged, bench and
equivalence pass).  The outlines at 62% partition utilization are in
`doc/plan.rst` under Floorplan, and the locked limits carry them as goals.

Open:

- Release 1.1 is not made.  A0, B0, A1 and B1 pass their whole runs
  within one `make signoff` from a clean clone beside the working checkout
  (run 021), but with `--record`; the same target with
  `SIGNOFF_FLAGS=--release` has not run (about four and a half hours, with
  two top runs side by side at most).
- Two top runs side by side leave little memory on this machine: with the
  two ECO top runs of run 021 alone, 965 MB of its 47 GB stayed free.
- In release 1.0 (A0 and B0) an access just after a reload that went alone
  waits up to 14 `pclk` cycles, and with `rst_n` held low `CORE_STATE` reads
  0 in the first cycle after an APB reset.  Both are errata in the interface
  specification and fixed in A1 and B1.  In every revision a request
  already on its way when `presetn` falls can still be served up to 17 ns
  after it, and a query that ends just before a core reset or in and just
  after an APB reset may not set `IRQ_STATUS.done`; the interface
  specification gives each window (Resets).
- The wait bound of 12 holds with one cycle to spare (11 measured), and
  rests on the core answering a request within one `pclk` cycle.
- The A1 bench takes 24.8 s in CI (run 020), 33.1 s in run 018 and 36 to
  43 s on a loaded machine, against the command's advice of 40 s.
- `flow/feco.tcl` repeats the timing and report procedures of
  `flow/eco.tcl`; they stay apart so that the inputs of release 1.0's B0
  stages are unchanged.
- The top has no spare cells, so a later logic fix needs the base layers
  again; the integration notes say what a metal-only fix would need.
- The top's layout moves by tens of ps with any small change of its inputs:
  four layouts in run 014, from the grid and the partition abstract alone,
  put the top's register mean at 494 to 572 ps and setup at SS between
  -20.7 and +7.5 ps.  The kept layout has 3.1 ps of shift-mode hold at FF in
  the flow, and flat timing 1.3 ps of setup at SS; the partitions' registers
  end -7.8 to +10.6 ps from the top's mean, with no delay buffer (none was
  needed at the clock tree stage).
- The partition abstract keeps band shapes that end 11 nm short of its
  blanket obstruction, which the router's own check marks at the top once a
  wire meets them (one marker in run 014, listed in `flow/pending`).
  Drawing such shapes on to the blanket removes the markers but moved the
  top's layout to a setup miss (run 014), so it waits for the next layout.
- The output stage's flops lie about 100 um from the result ports, outside
  their region (the scan swap makes them anew); the region formed after the
  swap overflowed global route in the 10.8 um strip (run 013).  The design
  review lists this with the other floorplan findings: plain channels of
  23 um beside the keep-out and a 27 um row channel that is mostly wiring
  (`doc/design_review.rst`, Top floorplan as built).
- The ends of scan chains 192 and 193 lie in the row channel, so their scan
  outputs are 73 and 164 um from the west edge, and the APB chains end 150 um
  below the north edge.
- Hold buffers are 9.6% of the flat cells, three quarters of the
  partition's on scan links between leaf nets (run 014's count).  Stitching
  by leaf net after the tree, or a smaller margin, is untried.
- Mutant survivors, above the bar at both levels, without a better test:
  at the partition a count of 2^24 and more, a saturated counter and a hash
  row relabelled (which no port shows, runs 012 and 015).  At the top (run
  016) the victim survivors (an occupancy bit of partition 1's scan, a bit
  of partition 6's exclusion decode, an `upto` term of partition 2's scan,
  and in control a leave and an occupancy term) need counts of 2^16 to
  2^30, and a tuple counter's saturation needs 2^32 transfers.  A1's draw
  has the same survivors (run 020).  Two control
  survivors change nothing that the specification defines: `prdata` while
  `psel` is low, and the request register loaded a `pclk` later while the
  address must stay stable.  The command now sets aside the result port's
  reset of `sent` (it shows only in scan mode).  The top's bench takes
  27 s (run 015), within the command's 40 s.
- The interface specification's figures for a done event near either
  reset, for `CORE_STATE` after a core reset and for the partition's status
  edges were measured on A1's RTL by probe benches that are not committed
  (run 019), so no bench run holds the design to them.  A query with no
  records near an APB reset was not probed.
- The reset guard of the RTL checks is written out in six modules; one
  shared check-enable module would serve.
- The four-state reset check watched `scan_out`, which after stitching
  follows a chain's last flop and can hold data with no reset, so its B0 top
  variant was kept out of `check-b0` in the release.  Since the release the
  check watches the control outputs alone and `check-b0` runs that variant
  (it passes on run 014's B0 netlists, as does the stitched A0 netlist; with
  the result port's valid reset to X it fails).  It passes within
  `make signoff` (run 021).

`runs/` keeps the run table and a record of each run that decided something,
with the report lines.  The pictures in `doc/images/` are copies of what
`make pictures` draws from each level's DEF (the routed partition at
`FLOW_PICTURE_WIDTH=700`).  The top's is from run 014; the partition's is
from run 009, whose layout runs 011 to 014 keep.

## Building and checking

`make` builds both levels from the committed files into `build/`, with the
hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) in
`build/handoff/`.  `make ci` is the test command.  It runs three lanes side by side: the
function checks of the sign-off command with coverage and mutants on the A0
top, the same on the partition and then on revision A1's patched top, and
the reference model's tests followed by the flow of both levels through
detailed routing with its final checks, equivalence of each level's last
netlist with the RTL, the early sign-off on each placed design and the
project's own scan, reset and SLVT checks.  It ends with each step's result
and time and a pass and fail count.  `.ci/run` installs what these use and
runs `make ci`.  On commit c630eb4, `.ci/run` from a clean clone with an
empty HOME passed all eight steps in 28 minutes, on e87f14d and on 539a94a
in 27, and on 5d87ec4 (documents since) in 28, the partition's and A1's
function checks being the longest lane, each layout of the top giving run 014's final slack (run 020, which
also lists the earlier CI runs).
`make b0` runs the B0 ECO round of
each level on its routed A0 database, with the B0 views, GDS, equivalence and
SLVT checks.  `make signoff` rebuilds every level to GDS and then runs two
chains side by side: A0's whole sign-off runs (the partition, then the A0 and
A1 tops), and B0's rounds followed by its whole runs in the same order (B0
and B1 tops last), beside the project's own checks and flat timing of all
four revisions.  Each step's log and
its start and end times are kept in `build/signoff-steps/`.
`make a1` and `make b1` run the functional ECO on the routed tops of A0 and B0
and write the patched RTL and bench that their sign-off reads,
and `make signoff` builds them with the layouts and B0's rounds, runs each ECO
top's whole sign-off after its base top's, and ends with the DRC windows that
each ECO touches (`make eco-windows`).  A top run holds about 12 GB, so two
go side by side at most, and the whole target took 4 h 20 min on this
machine (run 021).
`make signoff SIGNOFF_FLAGS=--release` is the release run.

The flow needs the sign-off command `signoff`, which judges every level, and
the tools listed in `tools/README.rst` (synthesis, place and route, simulation
and equivalence), with OpenROAD for pictures and the extraction of routed wires, Verilator, KLayout, Python 3
with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`.  Tool specifics live in `tools/` only.

| Folder | Contents |
|---|---|
| `rtl/`, `models/` | RTL, and our models of the two register-file macros |
| `eco/` | the RTL and testbench patches of revisions A1 and B1 |
| `tb/`, `tests/` | testbench, generated cases, model tests, reset check bench |
| `model/` | reference model |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/`, `scripts/` | layout scripts, tool commands, checking scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits, design descriptions |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
