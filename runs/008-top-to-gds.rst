Run 008: both levels to GDS
===========================

After run 007 the top's global route closed, and these runs took it through
detailed routing to GDS on the routed partition's views.  Each step below was
a full rerun from the stage it changed.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Result
   * - a94628b
     - Row channel 27 um (21.6 um ended global route at 3,222 tracks of
       overflow, all at the mouth of the centre column)
     - Global route closes; setup -75.2 ps at SS after global route
   * - e608b86
     - Delay buffers at each partition's clock pin
     - Setup +24.3 ps at global route
   * - 0c433a9
     - Cutouts of 36 nm round each pin in the partition abstract
     - 6,572 router violations (3,772 M5 spacing, 1,970 M6 shorts)
   * - 0f53f52
     - Abstract with the partition's real shapes in a 1 um band along its
       edges, its own shapes on the signal pins dropped
     - 0 router violations, setup +6.1 ps SS, hold +0.9 ps FF
   * - f1c8f88
     - Each mode read over a clean slate, shift mode with both resets
       released
     - Shift setup from -9.9 ns (functional bound on ``rst_n`` left over)
       to +3.66 ns
   * - c0155ac
     - GDS merge places a flipped block by its outline
     - The GDS holds the eight partitions at their places

Setup at global route missed by 75 ps because of the clock tree: it put the
partitions' clock pins at 107 to 193 ps and the top's own registers at a mean
of 548 ps, while the partition's view adds about 270 ps inside.  The tuple
inputs, captured inside the partitions, count from the mean arrival at the
top's registers.  One to three buffers at each partition's clock pin now
bring its registers to the top's mean less 10 ps.

The detailed router's shorts all lay on partition pins.  The abstract blocked
every layer over the whole outline, pins included, so each wire reaching a
pin shorted the obstruction.  Cutouts round the pins were not enough, and
wider ones would have hidden the partition's own wires and straps, which run
within 72 nm of some pins.  The abstract now gives the exact shapes near the
edges.

Final figures of the flow (``build/LEVEL/final/checks.json``; the stages ran
once at 8 threads and again at 2 with the same results):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup SS func
     - Hold FF func
     - Setup SS shift
     - Router violations
     - WNS / TNS at 0.8 ns
   * - hha_partition
     - +13.0 ps
     - +9.7 ps
     - +4.53 ns
     - 0
     - -20.3 / -116.3 ps
   * - hha_top
     - +3.7 ps
     - +7.4 ps
     - +3.66 ns
     - 0
     - -29.7 / -1,391 ps

The partition is 36,612 cells synthesized, 46,851 after scan, the tree and
repair, at 73.5% of its rows.  The top is 30,004 cells synthesized, on a die
of 540.864 x 338.040 um, at 62.9%.  Equivalence of both final netlists with
the RTL passes (18 s and 10 s).

Flat timing across the hierarchy (``make check-flat``) misses where the top's
own view passes: -16.2 ps setup at SS from tuple inputs into the partitions'
input registers, and -0.7 ps hold at FF at ``scan_out[197]`` to
``scan_out[201]``, which the result FIFO's link registers drive.  Timed flat,
the mean register arrival that the port budgets count from takes in the
partitions' registers, 7 ps later than the top's alone, and the partition's
path on extracted wires is a few ps longer than its view.  The next clock
tree aims the partitions' registers 20 ps after the top's mean, which the
tuple inputs can take, and the scan outputs get hold margin at the top.
