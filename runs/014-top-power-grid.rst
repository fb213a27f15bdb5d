Run 014: the top's power grid and bump pads
===========================================

Run 013 left the top's IR drop open: with each partition counted at its own
run's power (49.19 mW, 412.1 mW for the die) the top dropped 2.11% on VDD and
2.20% on VSS against 1.7%, worst at u_part5.  The grid and its 27 pin shapes on
M9 had been sized for the top's own 18.6 mW.

Where the drop was
------------------

The sign-off command's segment currents of run 013 (its ``ir`` folder, read,
not changed) put 70 mA per rail into each partition through 108 V6 arrays on
the partition's M6 pins.  The largest currents over u_part5 ran on M8, up to
2.0 mA over the 6.3 um between an M9 strap (x = 146.4 um) and the M7 strap it
fed (x = 154.4 um), then down M7 straps of 0.544 um at 21.6 um, up to 1.9 mA a
segment.  M8 and M9 at 20 um and M7 at 21.6 um never lined up, so every
milliamp crossed M8 sideways and then ran up to 10 um along a thin M7 strap.

The flow now has its own estimate of the drop on the floorplan (``make
ir-estimate-top``, ``flow/hha_top/ir_estimate.tcl``): the partitions at their
sign-off power, the platform's wire values, the top's own cells left out
(about 5% of the power).  On run 013's floorplan it gives 2.20% and 2.02%,
where sign-off read 2.11% and 2.20%.

Grid variants, judged on run 013's floorplan with edited copies of the grid
script (scratch estimates of this run, not kept; partitions at 49.19 mW, each
M9 strap a feed unless bumps are named):

.. list-table::
   :header-rows: 1

   * - Variant
     - VDD
     - VSS
   * - run 013's grid
     - 2.25%
     - 2.07%
   * - M8 and M9 at 10 um
     - 1.22%
     - 1.14%
   * - M7 at 10.8 um
     - 0.81%
     - 0.82%
   * - M7 of 1.088 um at 21.6 um
     - 1.91%
     - 1.67%
   * - M7 at 20 um, under the M9 straps
     - 1.64%
     - 1.71%
   * - M7 at 10.8 um, M8 and M9 at 10 um
     - 0.38%
     - 0.42%
   * - the same, fed only at 40 um bumps, one strap a pad
     - 1.15%
     - 1.18%
   * - the same, 40 um bumps, every strap under the 16 um pad
     - 0.60%
     - 0.74%

M8 and M9 carry no signal at the top, and M7 was 2.2% used by signals at
global route (run 013), so the denser straps cost no routing track that the
top needs.  Widths of 3.2 and 2.0 um on M8 and M9 were refused by the grid
generator (2.0 um is the layers' limit) or left straps unjoined.

What changed
------------

- M7 straps at 10.8 um, M8 and M9 at 10 um (fa4339a).
- The top's supply pins are its bump pads (fa4339a, a13a204): VDD sites on a
  40 um square grid, VSS sites half a pitch away in both directions, and at each
  site a pin on every M9 strap of its net under the 16 um pad (108 VDD and
  102 VSS sites, 208 and 204 pin shapes).  The generator's supply pins at the
  die edges (on M1, M2, M6 and M8) are removed, so sign-off feeds the grid at
  the bumps alone, as the plan's bump points ask.  The M9 straps, which the
  generator ran 9 nm past the die for its pins, end on the die edge (as plain
  wires they were 100 router markers outside the die).

Estimate on the new floorplan (``make ir-estimate-top``, partitions at 49.83
mW): 0.58% on VDD, 0.71% on VSS.

Sign-off on the first layout of the new grid (pads on one strap each, edge
pins kept; ``--only routing,power,ir,levels``): power 411.9 mW, IR drop 1.42%
on VDD and 1.19% on VSS, both under 1.7%; the check failed only on the pending
row that run 013 had left; routing and levels pass.  The estimate had read
0.72% there, because the die-edge pins that it kept fed the grid too; with
them removed the estimate and sign-off feed the same points.

Four layouts
------------

Every change of the grid or of the partition's abstract gave the top a new
placement and clock tree, and its timing moved by tens of ps:

.. list-table::
   :header-rows: 1

   * - Layout
     - Top mean (ps, SS)
     - Setup SS
     - Hold FF (func / shift)
     - Router markers
   * - 1: new grid, pads on one strap
     - 494.3
     - +1.3
     - +4.8 / +3.1
     - 1
   * - 2: pads on every strap, no edge pins (a13a204)
     - 493.9
     - +7.5
     - +6.0 / +3.1
     - 1
   * - 3: 2 with partition pin shapes drawn on to the abstract's blanket
     - 571.5
     - -20.7
     - +3.7 / +3.7
     - 1
   * - 4: 3 with obstruction shapes drawn on too
     - 518.0
     - -8.3
     - +10.0 / +10.0
     - 0

Sign-off read layout 1 at +19.8 ps setup (SS) and +3.4 ps hold (FF).  Layout 2
is the one kept and judged whole.

The router markers are the partition abstract's own geometry.  The abstract
keeps the partition's shapes in a 1 um band along its edges and puts a blanket
obstruction behind it.  A band shape that ends 11 nm short of the blanket
breaks M3's end-of-line rule against it: in layouts 1 and 3 a partition wire
beside pin probe_key[27] (the marker names the partition alone), in layout 2
the wire of pin walk_key[24] (the marker names the net that joins it).  The
router does not see them, so routing again does not move them (three tries in
this run).  Sign-off's routing check passed layout 1 with its marker.
Drawing every band shape within 50 nm of the blanket on to it (1,071 shapes)
leaves no marker (layout 4), but it moved the whole layout, and layout 4
misses setup by 8.3 ps on three ends of u_chain_centre's sum: their launch
flops in u_chain_east hang three buffers deeper in the top's tree (630 ps
against 443 ps at capture), which the route stage's setup repair, sizing or
its full sequence at a lower price of area, could not make up (0 and 1 cells
changed).  The abstract change and that repair are kept out of the flow; the
marker and the tree's imbalance are open.

Figures of layout 2
-------------------

Flow, final stage: setup +7.5 ps SS, hold +6.0 ps FF (functional) and +3.1 ps
(shift), 1 router marker (above).  Clock: top registers 493.9 ps; the
partitions need no delay buffer at the clock tree stage (0 inserted) and end
-7.8 to -3.6 ps from the top's mean, u_part2 and u_part6 +10.6 and +10.5 ps.
Flat timing (``make check-flat``): +1.3 ps setup at SS, +5.6 ps hold at FF.
B0 round (``make b0``): 94 SLVT swaps (0.20%), +20.2 ps setup at 0.8 ns,
+3.0 ps hold, proved equal to the RTL and to the A0 netlist.

The sign-off runs of layout 2 are recorded in ``runs/014-signoff-verdicts.txt``.

Whole runs
----------

Both ran side by side (separate report folders), each with ``--record``,
after the B0 partition's repeated run:

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Setup SS
     - Hold FF
     - Power
     - IR drop VDD / VSS
   * - hha_partition_b0 (0.8 ns)
     - SIGNOFF PASS, 29 checks
     - +20.3 ps
     - +9.4 ps
     - 49.8 mW
     - passes
   * - hha_top A0 (0.833 ns)
     - SIGNOFF PASS, 29 checks
     - +20.6 ps
     - +3.3 ps
     - 411.9 mW
     - 1.27% / 1.09%, at u_part3 and u_part7
   * - hha_top_b0 (0.8 ns)
     - SIGNOFF PASS, 30 checks
     - +20.1 ps
     - +3.1 ps
     - 417.8 mW
     - 1.29% / 1.11%

Both top runs pass ``levels`` on the partition's runs, ``routing`` with 0
violations (the flow's own marker is not among them), DRC, LVS, clocks with
port skew 36.2 ps against 41.7 (A0) and 40.0 ps (B0), and mutants at 90%
(27 of 30) and 70% in control.  The top's hold at FF (+3.3 and +3.1 ps) is
the thinnest margin of the design.  The A0 run took about three hours beside
the B0 run and a clean-clone CI run (``.ci/run`` on 594b464: 6 of 6 steps, 50
minutes, the same final slack as this layout).
