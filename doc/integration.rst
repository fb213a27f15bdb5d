Integration notes
=================

The heavy-hitter aggregator is delivered as one hard block, ``hha_top``, of
about 540 x 338 um in ASAP7, with eight placements of the hardened partition
``hha_partition`` inside it.  It sits between the eight DDR5 scan engines,
which feed its tuple ports on the north and south edges, and the result
writer and the control bus on the east edge.  It comes in two revisions of
one layout: A0 at 1.20 GHz and B0 at 1.25 GHz.  These notes say what the
block needs from the chip and what the chip receives.  Ports and registers
are in the interface specification, and the design, budgets and floorplan in
the plan.

What the chip provides
----------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Port
     - Frequency
     - Notes
   * - ``clk``
     - 1.20 GHz (A0), 1.25 GHz (B0)
     - Core clock, entering on the north edge above the centre column.
       The block's own tree is balanced to the eight partitions, and the
       clock uncertainty the block was closed with (25 ps setup, 8 ps hold)
       must cover the chip's jitter.
   * - ``pclk``
     - 100 MHz
     - APB clock, on the east edge.  It has no phase relation to ``clk``,
       and every crossing is synchronized inside the block.
   * - both, in scan shift
     - 100 MHz
     - Both clocks run at 10 ns while ``scan_en`` is high.

The block contains no PLL and no divider, and it never stops ``clk`` at its
pin.  Its clock gates sit inside, at each partition root, on each sketch bank
and on each table entry.

Resets
~~~~~~

``rst_n`` and ``presetn`` are active low and may be asserted and released at
any time, asynchronously, because each is released through a synchronizer
inside the block.  Each must stay low for the minimum given in the interface
specification, and each may be used alone.  A core reset alone leaves the APB
registers programmed and reloads the core from them, and an APB reset alone
leaves a running query alone, though a query that ends in it or just after
it does not set ``IRQ_STATUS.done`` (interface specification, Resets).  The
chip therefore need not sequence the two.  In test mode both resets go straight from the pins to the flops, so the
tester controls them directly.

Power
~~~~~

The block has one supply pair (VDD, VSS) at the ASAP7 core voltage, signed
off at 0.63 V in the slow corner.  Its grid is on M7 (straps at 10.8 um),
M8 and M9 (straps of 1.6 um at 10 um), and the partitions connect to it on
M6 through M7.  The block's supply pins are its bump pads, and the chip must
place a bump on each: VDD sites on a 40 um square grid starting at (20, 20) um,
VSS sites half a pitch away in both directions starting at (40, 40) um, each
pad 16 um across and joined to every M9 strap of its net beneath it (108 VDD
and 102 VSS sites; none over the keep-out, where the straps stop).  The
block's LEF gives the pin shapes.  The static drop was judged with the grid fed
at these pads alone, so fewer or sparser bumps break the budget.  The static
drop budget of 2.5% per rail is used up inside the block (0.8% in a
partition, 1.7% at the top), so it assumes the nominal supply at its bump
pads, and the drop of the chip's own bump and package network comes on
top.  Each partition holds ten ``fakeregfile_128x64`` macros, because the
table of 68 entries takes 128-word payload files too, so the 80 macros draw
128 mW at the specification's 1.6 mW each.  The power of the standard cells
comes from the activity of the workload run, with the limits given under
`Estimates`_.

There is no power gating and no second voltage domain, and every output is
driven while the block is powered.

Floorplan and pins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Pins
     - Place
   * - Tuple channels 0 to 3
     - North edge, above partitions 0 to 3
   * - Tuple channels 4 to 7
     - South edge, below partitions 4 to 7, beside the keep-out
   * - Scan ports of partition n
     - On the same edge as tuple channel n, beside it
   * - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, the top's scan ports
     - North edge, above the centre column
   * - Result port, APB port, ``irq``
     - North end of the east edge

The scan engines must be placed next to their tuple pins, because the block
leaves them only 40% of the period on the tuple ports (see `Port budgets`_).

The keep-out of 80 x 60 um at the middle of the south edge is for the chip's
process monitor and thermal sensor.  The block places no cells in it and
routes no signals through it on M1 to M7.  The block's M8 and M9 grid runs
over it, and the chip can connect the sensors' supplies to that grid.

The block routes signals on M1 to M7 and uses M8 and M9 for power only.  The
chip routes no signals over the block.

Test
~~~~

The block has full scan with 216 chains of at most 400 flops, on
``scan_in[215:0]`` and ``scan_out[215:0]``.  Chains 212 to 215 are clocked by
``pclk`` and all others by ``clk``, and no chain crosses between them.  The
tester drives ``scan_en`` for shift and ``test_mode`` for the whole test,
which opens every clock gate and bypasses the reset synchronizers.  In
functional mode both must be 0.  The flops of the reset synchronizers are
the only ones not on a chain.  Note that ``scan_out`` follows the last flop of
its chain in functional mode too, so it can be unknown after reset and must
not be used as a control signal.

System rules
~~~~~~~~~~~~

Two rules of the interface specification concern the neighbours rather than
the block.  A scan engine with no tuples for a query ends its part by sending a
beat with the end marker and ``tlast``.  Software gives consecutive queries
different tags, so that beats left over in a scan engine after a forced end
are discarded.

Port budgets
------------

Port budgets scale with the period, so B0 leaves the chip less time than A0.
The SDC sets each input and output delay from the mean clock arrival at the
block's own registers (the ``at_mean_arrival`` procedure), so the chip's
share starts from the clock edge as those registers see it, not from the
``clk`` pin.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``hha_top`` ports
     - Outside the block
     - A0
     - B0
   * - ``tupleN_tvalid``, ``tupleN_tdata``, ``tupleN_tlast``, ``tupleN_tready``
     - 40%
     - 333.3 ps
     - 320.0 ps
   * - ``result_*``
     - 50%
     - 416.7 ps
     - 400.0 ps
   * - APB port and ``irq``
     - 50% of 10 ns
     - 5 ns
     - 5 ns
   * - ``scan_en``, ``test_mode``, chains 0 to 211 in ``func``
     - 50%
     - 416.7 ps
     - 400.0 ps
   * - chains 212 to 215 in ``func``
     - 50% of 10 ns
     - 5 ns
     - 5 ns
   * - every port in ``shift``
     - 50% of 10 ns
     - 5 ns
     - 5 ns

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with
4 fF in both modes.  The resets have no budget against a clock, because they
assert asynchronously.  Their delay from the pin is bounded instead, to two
core periods for ``rst_n`` (it reaches the partitions' tready gates through
two register stages) and one for ``presetn``.

For a flat timing check at the chip, the partition's own ports carry these
budgets outside the partition, as its sign-off configurations give them:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``hha_partition`` ports
     - Outside the partition
     - A0
     - B0
   * - ``tuple_*``
     - 45%
     - 375.0 ps
     - 360.0 ps
   * - ``rst_n``, ``ctrl_*``
     - 40%
     - 333.3 ps
     - 320.0 ps
   * - ``walk_*``, ``probe_*``, ``status_*``
     - 60%
     - 500.0 ps
     - 480.0 ps
   * - ``scan_*``, ``test_mode`` in ``func``
     - 50%
     - 416.7 ps
     - 400.0 ps

Revisions A0 and B0
-------------------

A0 is the block as it was closed at 1.20 GHz.  B0 is a timing ECO on the
routed A0 layout of each level, for 1.25 GHz.  The RTL, the floorplan, the
macros, the partition pins and the clock tree are A0's.  An ECO round may
only give a cell its SLVT twin of the same footprint, resize it or add a
buffer, and it keeps every register, macro and clock-tree cell in its master
and place.  Each round's netlist is proved equal to the A0 netlist of its
level register by register, and the instances that all rounds of a level
touch stay within 3% of A0's.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - A0
     - B0
   * - Functional SDC
     - ``core_clk`` at 833.333 ps
     - ``core_clk`` at 800 ps, the rest as A0
   * - Shift SDC
     - 10 ns
     - the same file
   * - Netlist
     - LVT and RVT cells
     - A0's netlist with some cells swapped to SLVT, resized or buffered
   * - LEF
     - outline, pins and blockages
     - A0's, with the SLVT implant layers added to the blockages
   * - GDS
     - LVT and RVT cell layouts
     - SLVT cell layouts merged in as well
   * - Liberty, SPEF
     - the A0 layout
     - the B0 layout, timed at 800 ps

A chip floorplan made with the A0 LEF holds for B0, because pins, outline and
routing blockages are the same.  B0 needs the kit's SLVT libraries
(``asap7sc7p5t_*_SLVT_*``, the ``asap7sc7p5t_28_SL`` LEF and GDS) wherever the
netlist or the GDS is read.

The views of one revision go together and are never mixed with the other's.
The B0 top's Liberty was written over the B0 partition's views, and the B0
top GDS holds the B0 partition GDS.  A flat check of B0 takes the B0 top
netlist, the B0 partition netlist in all eight places and the B0 SPEF of each
level, all from ``build/handoff/b0/``.

Revisions A1 and B1
-------------------

Release 1.1 adds A1 and B1, a functional ECO on the routed top of A0 and of
B0.  It changes the APB register block alone.  A configuration reload after a
core reset ends at the core's acknowledge, so that every APB access completes
within 12 ``pclk`` cycles again, and the APB side follows the core's reset
state through its own reset.  The interface specification gives both changes
and the errata of release 1.0.  The partition, its layout, its views and its
sign-off are A0's in A1 and B0's in B1, unchanged.

The ECO adds 11 cells in free sites next to the APB block's state register,
removes the 4 cells of the old logic that fed nothing else, and routes again
only the 35 nets whose pins changed.  No cell moves, and the clock tree,
ports, pins and outline are the start's.  B1 is the same change on B0's
routed top, rather than A1 taken through B0's timing rounds again.  It keeps
B0's Vt swaps and views as they were signed off, and the ECO's logic runs at
the slow ``pclk``, where no swap was needed.  B1 changes 109 of A0's 47,949
top instances (0.23%): B0's 94 swaps and the ECO's 15.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Revision
     - Top
     - Partition
     - ``core_clk``
   * - A0
     - A0 layout
     - A0
     - 833.333 ps
   * - B0
     - B0 round on A0
     - B0
     - 800 ps
   * - A1
     - ECO on A0's top
     - A0, the same files
     - 833.333 ps
   * - B1
     - ECO on B0's top
     - B0, the same files
     - 800 ps

The top's LEF of A1 is the same file as A0's and that of B1 the same as
B0's (run 018), so a chip floorplan holds for all four.  The hand-off of A1
and B1 (``build/handoff/a1/hha_top/`` and ``build/handoff/b1/hha_top/``)
holds the top alone.  An A1 chip takes its partition from
``build/handoff/a0/hha_partition/`` and a B1 chip from
``build/handoff/b0/hha_partition/``, and the top's Liberty of each was
written over those views.

A later fix after masks
~~~~~~~~~~~~~~~~~~~~~~~

The top has no spare cells, so any further logic change needs new cells and
therefore the base layers again, as this ECO did.  A metal-only fix would
need spare cells placed before routing: a few dozen gates (inverters, NAND2,
NOR2, AOI22, a flop or two of the scan type) spread over the APB block, the
query control and the merge engine, with tied inputs, held by ``dont_touch``
and counted in the power and IR figures.  The fix would then reconnect them
with the metal and via layers alone, and its sign-off would keep
``base_layers`` frozen.  A DRC and LVS of the spares as placed, and a
scan-chain decision for spare flops, would come first.

Clock latency of the partition
------------------------------

The partition's Liberty gives its clock latency as two arcs on ``clk``,
``min_clock_tree_path`` and ``max_clock_tree_path``, each a table over the
input slew.  The top's clock tree takes the mean of the two at the smallest
slew in the slow-corner view as the partition's insertion delay, and balances
the eight partition clock pins against its own registers by that figure.  A chip that builds its
own tree to ``hha_top`` reads the top's arcs of the same name in the same way.
The figures are read from the delivered views with, for example::

   grep -A2 'timing_type : max_clock_tree_path' hha_partition_ss.lib

B0 keeps A0's clock tree, but its views are written from the B0 layout, so
the latency is taken from the views of the revision in use.

Estimates
---------

The register-file macros are the ASAP7 kit's ``fakeregfile_128x64`` views,
which are typical only.  Both revisions are timed with 10% on-chip variation
on them (5% elsewhere), and every figure that depends on a path through them
is an estimate: setup and hold at the sketch and payload memories, and the
partitions' power.  The power of ``hha_top`` counts the partitions only
through what their views give, so the top's power figure is an estimate too.
The partition's own power comes from its own run on the workload.

What is delivered
-----------------

``make handoff`` writes the views of each revision and level into
``build/handoff/a0/LEVEL/`` and ``build/handoff/b0/LEVEL/``, where LEVEL is
``hha_partition`` or ``hha_top``, and those of the A1 and B1 tops into
``build/handoff/a1/hha_top/`` and ``build/handoff/b1/hha_top/``.  Each file is copied by a rule on the file
that the flow writes, so a source that is missing is first made by the stage
that owns it, and a copy older than its source is taken again.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents and source
   * - ``LEVEL.odb``
     - The routed database: A0's final stage, or the last B0 ECO round
   * - ``LEVEL.gds``
     - The routed level with its cell layouts merged in, and at the top the
       partition GDS of the same revision
   * - ``LEVEL.lef``
     - The abstract (outline, pins, routing blockages).  The partition's is
       the one that the top of its revision was built or timed with
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing at the ports, one corner a session, at the revision's period
   * - ``LEVEL.v``
     - The netlist, with the partitions as instances of ``hha_partition``
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - Parasitics of the routed level.  The kit's extraction rules hold one
       corner, so the three files hold the same extraction
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of the two modes.  The functional file has the revision's
       period written in, so it needs no variable from the flow

The top's LEF and Liberty are written by the hand-off itself, one corner a
session, from the level's database and SPEF over the partition views of the
same revision.  Their constraints leave out ``set_driving_cell``, because a
driver on the clock port would be counted into every arc.

Each folder holds a ``manifest.txt``: two comment lines with the revision and
level, then one tab-separated line a file with the name, its sha256, the stage
that made it (``final``, ``B0 round N``, ``abstract``, ``B0 views``,
``hand-off views``, ``functional ECO on A0`` or ``on B0``, or ``constraints``)
and the path it was copied from.  The
manifest is written only while every copy still equals its source, so a set
taken while the flow was rewriting a level fails rather than mixing two runs.
The receiving side can check a folder with::

   awk -F'\t' '!/^#/ {print $2 "  " $1}' manifest.txt | sha256sum -c

The SDC files take their port budgets from the sign-off kit's
``at_mean_arrival`` procedure, which they source, so they must be read where
that kit is installed.  Their times are in ps and their loads in fF.

Before the views go out, ``make check-flat`` times ``hha_top`` with the
partition's routed netlist and SPEF in all eight places, as the chip will
(``check-flat-b0``, ``check-flat-a1`` and ``check-flat-b1`` time the other
revisions over their own partitions).
It runs one session for each corner (slow, fast) and mode, and writes the
slack, the 20 worst paths, the clock skew and latency and each level's
utilization to ``build/flat/flat.json``, with a summary beside it.  Negative
slack fails the check unless ``signoff/pending`` holds a ``flat_timing`` row.
A missing input, a final stage that has not finished, a partition left
unlinked, a loaded driver without parasitics, a report that cannot be read,
and a session that crashes or runs past 900 s fail it in every case.
``make check-flat-partition`` runs the partition alone on its own constraints
and gives the figures of its final stage again, within 2 ps at the fast
corner, where the flow's session holds both corners.  Both targets time A0.

Run figures
-----------

The hand-off folders of both revisions were written by ``make handoff`` from
run 014's layouts (the partition's of runs 008 to 014, the top's of commit
594b464, the top's B0 round on it), after the sign-off runs named below; each
folder's ``manifest.txt`` holds the hashes.  Release 1.0 (commit 5b5d482,
run 015) rebuilt the same layouts from a clean checkout and passed sign-off
with ``--release`` at both levels of both revisions; its hand-off holds the
same files, the SPEF's date line aside.  The README gives each revision's
timing by level, mode and corner.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - A0 (0.833 ns)
     - B0 (0.8 ns)
   * - Sign-off of the partition and the top
     - SIGNOFF PASS (run 013) and SIGNOFF PASS (run 014), again with
       ``--release`` (run 015)
     - SIGNOFF PASS and SIGNOFF PASS (run 014), again with ``--release``
       (run 015)
   * - Setup slack at SS, ``func``, partition and top (sign-off)
     - +19.7 ps and +20.6 ps
     - +20.3 ps and +20.1 ps
   * - Hold slack at FF, both modes, partition and top (sign-off)
     - +9.4 ps and +3.3 ps
     - +9.4 ps and +3.1 ps
   * - Flat timing of the top over eight routed partitions, setup SS and hold FF
     - +1.3 ps and +5.6 ps
     - +11.7 ps and +5.5 ps
   * - Partition clock latency from its views, shortest and longest path
     - SS 227.5 to 310.3 ps, TT 169.3 to 228.4 ps, FF 137.3 to 183.4 ps
     - the same (B0 keeps A0's tree)
   * - Top clock latency (``core_clk``) from its hand-off views' sessions, shortest and longest
     - SS 181.5 to 534.8 ps, TT 139.5 to 411.7 ps, FF 115.9 to 341.9 ps
     - the same tree
   * - Instances touched by the ECO round
     - none
     - partition 347 of 46,851 (0.74%), top 94 of 47,949 (0.20%)
   * - SLVT share of the logic cells
     - 0% at both levels
     - partition 0.74%, top 0.20%
   * - Power with the partitions counted (estimate, see `Estimates`_)
     - partition 49.2 mW, top 411.9 mW
     - partition 49.8 mW, top 417.8 mW
   * - Static IR drop at the top, fed at the bump pads, VDD and VSS
     - 1.27% and 1.09%
     - 1.29% and 1.11%
