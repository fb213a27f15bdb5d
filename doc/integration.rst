Integration notes
=================

The heavy-hitter aggregator is delivered as one hard block, ``hha_top``, of
about 500 x 312 um in ASAP7, with eight placements of the hardened partition
``hha_partition`` inside it.  It sits between the eight DDR5 scan engines,
which feed its tuple ports on the north and south edges, and the result
writer and the control bus on the east edge.  These notes say what the block
needs from the chip and what the chip receives.  Ports and registers are in
the interface specification, and the design, budgets and floorplan in the
plan.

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
leaves a running query alone.  The chip therefore need not sequence the two.
In test mode both resets go straight from the pins to the flops, so the
tester controls them directly.

Power
~~~~~

The block has one supply pair (VDD, VSS) at the ASAP7 core voltage, signed
off at 0.63 V in the slow corner.  Its grid is on M8 and M9, fed from bump
points over the block, and the partitions connect to it on M6 through M7.
The static drop budget of 2.5% per rail is used up inside the block (0.8% in a
partition, 1.7% at the top), so it assumes the nominal supply at its bump
points.  The 80 register-file macros draw 118.4 mW.  The power of the
standard cells is reported from the activity of the workload run, and until
then the block's total is not known.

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
leaves them 40% of the period on the tuple ports.  The result writer may be
across the die, with 50% of the period.  The APB side has 50% of 10 ns.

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
functional mode both must be 0.  The flops of the two reset synchronizers are
the only ones not on a chain.

System rules
~~~~~~~~~~~~

Two rules of the interface specification concern the neighbours rather than
the block.  A scan engine with no tuples for a query ends its part by sending a
beat with the end marker and ``tlast``.  Software gives consecutive queries
different tags, so that beats left over in a scan engine after a forced end
are discarded.

What is delivered
-----------------

The hand-off holds, for each revision (A0 at 1.20 GHz and B0 at 1.25 GHz):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Contents
   * - GDS
     - The routed block, with the partitions and the register-file macros
       merged in
   * - LEF
     - The block abstract (outline, pins, routing blockages on M1 to M7,
       power pins on M9)
   * - Liberty
     - Timing of the block at its ports, at the slow and fast corners
   * - Netlist
     - The block's Verilog netlist, with the partitions as modules of their
       own
   * - SPEF
     - Parasitics of the top level and of the partition
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes, at the revision's
       period
   * - Partition abstracts
     - LEF and Liberty of ``hha_partition``, for a flat timing check at the
       chip

The repository's README gives the timing each revision reaches.  B0 differs
from A0 only by its timing ECO, so both share the outline, the pins, the
floorplan, the macros and the clock tree, and a chip floorplan made with the
A0 LEF holds for B0.

The register-file macros are the ASAP7 kit's ``fakeregfile_128x64`` and
``fakeregfile_64x64``, whose timing views are typical only.  The block was
closed with 10% OCV on them, and its figures that depend on them are
estimates.

Hand-off views
~~~~~~~~~~~~~~

``make handoff`` gathers the views of each level into
``build/handoff/hha_partition/`` and ``build/handoff/hha_top/``.  Each file
there is copied by a rule on the file that the flow writes, so a source that
is missing is first made by the stage that owns it, and a copy older than its
source is taken again.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - File
     - Stage
     - Made from
   * - ``LEVEL.gds``
     - gds
     - The final DEF, with the cell layouts (and at the top the partition's
       GDS) merged in
   * - ``LEVEL.lef``
     - abstract
     - The final database, in the slow-corner session
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - abstract
     - The final database and its parasitics, one corner a session
   * - ``LEVEL.v``, ``LEVEL.spef``
     - final
     - The final stage
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints
     - The level's constraints in the repository

The partition's LEF and Liberty are those that the top was built with.  The
top's are written the same way by the hand-off itself, which the manifest
gives as stage ``handoff``.  These sessions read the final SPEF back and time
each partition through its Liberty of the same corner.  The constraints of the
views leave out ``set_driving_cell``, because a driver on the clock port would
be counted into every arc.

Each folder holds a ``manifest.txt`` with one tab-separated line a file: the
name, its sha256, the stage that made it and the path it was copied from.  The
manifest is written only while every copy still equals its source, so a set
taken while the flow was rewriting a level fails rather than mixing two runs.
The receiving side can check a folder with::

   awk -F'\t' 'NR > 1 {print $2 "  " $1}' manifest.txt | sha256sum -c

The SDC files take their port budgets from the sign-off kit's
``at_mean_arrival`` procedure, so they must be read where that kit is
installed.  Their times are in ps.

Before the views go out, ``make check-flat`` times ``hha_top`` with the
partition's routed netlist and SPEF in all eight places, as the chip will.
It runs one session for each corner (slow, fast) and mode, and writes the
slack, the 20 worst paths, the clock skew and latency and each level's
utilization to ``build/flat/flat.json``, with a summary beside it.  Negative
slack fails the check unless ``signoff/pending`` holds a ``flat_timing`` row.
A missing input, a final stage that has not finished, a partition left
unlinked, a loaded driver without parasitics, a report that cannot be read,
and a session that crashes or runs past 900 s fail it in every case.
``make check-flat-partition`` runs the partition alone on its own constraints
and gives the figures of its final stage again, within 2 ps at the fast
corner, where the flow's session holds both corners.
