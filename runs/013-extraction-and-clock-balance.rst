Run 013: routed extraction as sign-off reads it, partition clock balance, scan ports
=====================================================================================

Run 012 left the top with hold misses that only sign-off saw.  On the same
layout the flow's final stage gave +9.8 ps of hold at FF and the sign-off
command gave -5.9 ps.  With the command's parasitics read in, the flow's timer
agreed with it, so we looked at the extraction itself.  The command extracts
in OpenROAD after giving every cut layer the kit's via resistance (17.2 ohm
a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7).  The technology LEF
gives the cuts none, and the router's own extraction takes no resistance from
the database, so every via was free in the flow.  Setting the resistances in
the router's session changed nothing (top mean arrival 522.0 ps before and
after), and reading the resistances from the LEF moved it by 0.7 ps.

The flow now writes the routed layout as DEF and extracts it in OpenROAD with
the kit's via resistances (``flow/extract.tcl``, 5023a01).  On run 012's top
that gives the command's clock arrivals to 0.1 ps (top mean 537.7 ps, u_part2
clock pin 283.5 ps, both as the command reads them).  The route stage
extracts this way, trims the partition clocks and repairs hold below 3 ps in
each mode, and the router mends what a round touched.  The final stage and
the partition's views read the same extraction.

Flow against sign-off
---------------------

Worst slack in ps, the flow's final stage against the command on the same
layout (functional mode; shift mode hold equals it, shift setup has over
3.6 ns).

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - partition, run 012 (flow / command)
     - 13.0 / 19.7
     - 23.0 / 23.8
     - 165.1 / 167.0
     - 9.7 / 9.4
   * - partition, run 013
     - 18.7 / 19.7
     - 23.8 / 23.8
     - 166.3 / 167.0
     - 9.4 / 9.4
   * - top, run 012
     - 5.9 / -3.3
     - n/a / n/a
     - n/a / n/a
     - 9.8 / -5.9
   * - top, run 013 (5023a01)
     - 9.6 / 10.6
     - 18.3 / 18.2
     - 186.7 / 188.7
     - 7.7 / 7.8

The partition's layout is unchanged from run 012 (its final DEF and netlist
hash the same), because its hold was met on the new extraction and no round
ran.  The residual is at most 1 ps at both levels, so the route stage repairs
hold below 3 ps and keeps the 10 ps margin of the estimated stages.

The 19 ps of run 012 came from the vias.  The top's tree reaches its own
registers through eleven buffers, each leaf net dropping through a via stack
to M1, while a partition's clock pin hangs four buffers down and the
partition's own tree does the rest.  The top's registers therefore carry far
more via resistance than the partitions' pins, and the flow, blind to it,
balanced the two by wire alone.  With the vias counted the tree builder and the delay
buffers see the same arrivals as sign-off, so no shallower feed was needed.

Partition clock balance
-----------------------

The delay buffers at the partition clock pins were set at the clock tree
stage from estimated wires.  Routed, the partitions' registers came 0 to 24 ps
after the top's own mean (first try of this run).  Two causes showed up.
Legal placement moved each new buffer by up to 27 ps of clock arrival from
where it was made, and one BUFx2 step is 35 to 45 ps at SS, too coarse.  Each
buffer is now placed at the width of a BUFx8 and then takes, from BUFx2 to
BUFx8 in LVT or RVT, the cell that brings the partition nearest the top's
mean.  Routed and extracted, the route stage picks the cell again (a size
change is placed and routed again).

.. list-table::
   :header-rows: 1

   * - Partition registers against the top's mean (ps, SS)
     - u_part0
     - u_part1
     - u_part2
     - u_part3
     - u_part4
     - u_part5
     - u_part6
     - u_part7
   * - clock tree stage, one BUFx2 step (first try)
     - +26.2
     - +8.1
     - +17.1
     - +5.7
     - +27.4
     - +10.0
     - +17.4
     - +4.7
   * - routed, before the trim (5023a01)
     - +1.2
     - -8.4
     - +3.7
     - +1.1
     - +1.5
     - +0.5
     - +4.2
     - +1.4
   * - final (5023a01)
     - +1.3
     - -8.5
     - +3.7
     - +1.1
     - +1.8
     - +0.4
     - +4.3
     - +1.4

u_part1 ends 8.5 ps early, since its buffer is already the slowest cell
(BUFx2 in RVT).  The top's mean in this table includes the APB registers
(189 of 8,059, clocked about 270 ps earlier), which puts it 5.6 ps below
the mean of the core clock's registers alone that the port budgets use.  A
try that took the core clock only (this run, not kept) balanced all but
u_part1 within 1 ps but missed flat setup by 3.7 ps on ``result_tready``
into the output stage, whose paths carry three hold buffers.  The output
stage's flops lie about 100 um from the result ports (below), so that path is
the next to mend.

Scan ports
----------

The top's own chains start and end where their ports are.  After stitching,
each chain is cut where its two ends lie nearest a die edge that a straight
wire reaches past the partitions and the keep-out, and never after a flop it
may not end on, and its ports move to that edge level with its end flops.
The floorplan check now holds each such port within 20 um along the edge of
its end flop; run 012's ports over the centre column fail it 41 times.  The
fifo chains keep their ports on the north edge, 12 um from their ends.  The
ends of chains 192 and 193 lie in the row channel, so their scan outputs are
73 and 164 um from the west edge, and the APB chains end 150 um below the
north edge.

Output stage
------------

The floorplan puts the output stage in a region beside the result ports, but
the scan swap at the floorplan makes every flop anew, and the new flops join
no region (780 cells outside it in run 012).  Making the group after the swap
put all 782 cells in the 10.8 um strip and global routing overflowed there
(GRT-0116, this run), so the region stays as it was and the fault stays open.

Unchecked
---------

The cell choice of the delay buffers and their trim were read on the slow
corner only.  Flat timing and the command's checks at both corners are the
test of the result.

Cells
-----

``make cell-counts`` counts the standard cells of each stage (fillers, taps
and register files apart) and what the flow added:

.. list-table::
   :header-rows: 1

   * - Cells
     - Synthesis
     - Placement
     - Clock tree
     - Final
   * - hha_partition
     - 36,612
     - 39,806
     - 46,199
     - 46,841
   * - hha_top
     - 30,215
     - 37,388
     - 38,208
     - 49,170
   * - flat (8 partitions and the top)
     - 323,111
     - 355,836
     - 407,800
     - 423,898

The specification's 320,000 cells as placed compare with 355,836.  In the
partition the flow adds 521 port buffers, 3,152 repair buffers, 3,207 cells
of rebuilt logic, 860 clock buffers and 4,896 hold buffers; at the top 1,680
port buffers, 14,324 repair buffers (10,296 of them electrical repair at
global route, on nets into and over the partitions), 521 clock buffers, 8
delay buffers and 2,425 hold buffers.  Hold buffers are 9.8% of the flat
cells.  Three quarters of the partition's (3,601) lead to scan inputs: the
chains are stitched by place before the tree exists, and 3,462 of the 4,692
links between flops on different leaf nets needed hold buffers, against none
of the 3,320 links on one leaf net.  The functional hold repair mends them,
since the scan input's hold check is timed with the enable held low, and the
10 ps margin of the estimated stages takes the rest (803 buffers at global
route in the partition, where no end missed).  Stitching the chains by leaf
net after the tree, or a smaller margin now that routed hold agrees with
sign-off, would save most of them; neither was tried.

Whole runs
----------

The partition was run whole first, with ``--record``, on this layout
(configurations of 5023a01):

.. code-block:: text

   SIGNOFF PASS hha_partition: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   figures: ... power_mw=49.193 period_ns=0.83333 setup_slack_ns=0.019715
   hold_slack_ns=0.009424 timed_endpoints=36810

Then the top, whole and with ``--record`` (configurations of 72a8579, 3 h
beside other runs):

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   FAIL  levels       0 of 1 items passed
           fail hha_partition: no run of its own has judged this GDS
   figures: ... power_mw=18.558 period_ns=0.83333 setup_slack_ns=0.010612
   hold_slack_ns=0.007759 tuple_rate_gps=9.6
   SIGNOFF FAIL hha_top (not signed off): 28 passed; failed: levels

Between the partition's run and the top's, two rebuilds of the top had
changed ``flow/lib.tcl``, so make redid the partition's stages too.  They gave
the same DEF (its hash in the partition's report is that of today's DEF), but
the GDS writer stamped the time into the file, so its hash changed and the
partition's run no longer covered it.  The GDS is now written without time
stamps and two writes from one DEF give the same file (5d07b96).  For the same
reason the top's power counted each partition at 0 W (``macro_power_mw=0``),
so its 18.6 mW and 0.8% IR drop leave out the partitions' 8 x 49.2 mW.  The
partition's whole run is repeated on the present GDS, and the top must be run
whole again after it.

B0
--

``make b0`` on this A0 layout (77f75dd):

.. list-table::
   :header-rows: 1

   * - Level
     - A0 at 0.8 ns (setup SS)
     - After round 1
     - Hold FF
     - SLVT swaps
   * - hha_partition
     - -14.6 ps (TNS -34.5)
     - +19.9 ps
     - +9.4 ps
     - 347 (0.74%)
   * - hha_top
     - -23.7 ps (TNS -508.4)
     - +17.9 ps
     - +7.7 ps
     - 97 (0.20%)

Each round's netlist is proved equal to the RTL and, register by register,
to its A0 netlist.  Flat timing of both B0 levels at 0.8 ns passes (setup
+9.0 ps SS, hold +3.8 ps FF).  The partition's B0 whole run first failed
power, since the workload ran the clock at 0.833 ns; with the workload at
0.8 ns (72a8579):

.. code-block:: text

   SIGNOFF PASS hha_partition_b0: 29 passed; not applicable: antenna,
   rebuilt, levels, faults, record
   figures: ... power_mw=49.83 period_ns=0.8 setup_slack_ns=0.020262
   hold_slack_ns=0.009424

Partition again, and IR drop at the top
---------------------------------------

With the GDS streamed again without time stamps, the partition's whole run
repeats its pass on the present file (SIGNOFF PASS, 28 checks, same figures).
The top's ``levels``, ``power`` and ``ir`` then ran on their own
(``--only``, its own report folder):

.. code-block:: text

   PASS  power        4 of 4 items passed
           note: each hha_partition counts with the 49.19 mW of its own run
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.1107 % (at most 1.7), 14.8 mV at u_part5 (161.136, 111.736)
           fail drop/VSS: 2.1961 % (at most 1.7), 15.4 mV at u_part5 (161.136, 112.947)
   FAIL  levels       1 of 2 items passed
           fail pending/*: nothing fails under the pending row hha_top:levels

``levels`` passes (the pending row was then removed), and IR drop misses as
the floorplan review foresaw.  The top's B0 whole run, whose partition run
matched its GDS throughout, reads the same: 2.14% on VDD and 2.22% on VSS.
The eight partitions draw about 400 mW through a grid that was checked only
against the top's own 18.6 mW.  The worst point lies inside u_part5, so the
top's straps over the south-west partitions, or its feed points, must grow.

The top's B0 whole run also failed ``slack`` and ``clocks`` on pending rows of
run 012 under which nothing fails any more: the run read the pending list at
its start, just before those rows were removed.  Every timing item of it
passed (setup and hold at both corners and modes, port skew).

The top's B0 whole run ended:

.. code-block:: text

   PASS  levels       1 of 1 items passed
   PASS  goals        5 of 5 items passed
   figures: ... power_mw=417.93 period_ns=0.8 setup_slack_ns=0.017778
   hold_slack_ns=0.007759 tuple_rate_gps=10
   SIGNOFF FAIL hha_top_b0 (not signed off): 27 passed; failed: ir, slack,
   clocks
