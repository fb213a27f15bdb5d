Run 007: a top floorplan that routes globally
=============================================

The placed top of run 003 overflowed at global route by 79,623 tracks
(commit e97ee1f, partition views from its routed layout).  Usage over the
whole die was only 10%, so the overflow came from a few places, and the
congestion report and a count of the nets whose pins straddle each cut showed
two of them.

* The output stage (a three-record skid and the result register, 780 cells)
  filled the east end of the north channel, where P3's tuple and scan ports
  come in and the result and APB pins stood.  The worst gcell there asked
  for 654% of what detailed routing can fill.
* In the row channel each pair's sum ran to a chain adder at the far end of
  P1 and P2, through a 33 um field that held all 686 merge pins of the pair.
  At the middle of P1, 658 nets crossed, against about 540 usable tracks in
  12 um: 263 of them from pair 1 to the west chain adder and 193 from pair 0.

Each step below was judged at global route on the placed top, with the
partition's pins taken from its floorplan and its obstructions from its
routed abstract.

.. list-table::
   :header-rows: 1

   * - Step
     - Row channel
     - Overflow (tracks)
     - Placed WNS at 0.833 ns
   * - Run 003 floorplan
     - 11.9 um
     - 79,623
     - -36.6 ps
   * - Output stage in the east strip beside P3, result pins beside it
     - 11.9 um
     - 55,848
     - -14.3 ps
   * - Pair and chain adders in one region along the whole partition, merge
       pins over the whole edge
     - 11.9 um
     - 44,511
     - -242 ps
   * - Channel synchronizers and transfer taps by the tuple ports, result
       reset synchronizer in the output stage
     - 11.9 um
     - 43,823
     - -65.8 ps
   * - Merge pins interleaved (inputs and outputs in proportion)
     - 11.9 um
     - 39,574
     - -117 ps
   * - Same, wider row channel
     - 17.8 um
     - 1,481
     - -77.8 ps
   * - Padding of eight sites on the control registers
     - 19.9 um
     - 183
     - -34.9 ps
   * - Same
     - 21.6 um
     - 69
     - -54.2 ps

The -242 ps step came from the channel synchronizers, which gate ``tready`` on
its way out and had been placed with the control registers in the row channel,
146 um from their ports.  The next step moved them to the die edge.  Two
attempts made things worse and were dropped: control registers fenced to the
middle third of each partition (6,911 tracks, -291 ps, since their source is
in the centre column), and a lower placement density of 0.5 (50,565 tracks).

With merge pins spread over the whole edge in the same order on every
partition, bit n of Pn and of Pn+4 face each other across the channel, so the
pair adders take their inputs straight across.  What still runs along the
channel at any cut is the far pair's sum, the probe and control broadcasts and
the local fan-out of the control registers, about 550 to 650 nets near the
centre column, which a 12 um channel cannot carry.  The row channel is
therefore 21.6 um.  It is not a plain channel, since it holds the pair and
chain adders and the control registers of all eight partitions, so the 12 um
limit of plain channels does not apply.  The die grows to 532.2 x 332.6 um
and stays at 1.6:1.

The partition was routed again with its new pins (the floorplan of commit
439ea79): final setup +9.6 ps and hold +10.1 ps at the slow and fast corners,
0 router violations, against +5.9 and +7.3 ps before.  The top was then taken
through its clock tree and global route on those views in a scratch tree:
global route ended without overflow, at +20.3 ps setup at SS and +10.0 ps hold
at FF, so the top is now taken through detailed routing.

Not checked in this run: the shift-mode reports of the top's flow stages carry
the functional two-period bound on ``rst_n``, because the constraints of one
mode are read over the other in one session.  Sign-off times each mode alone.
