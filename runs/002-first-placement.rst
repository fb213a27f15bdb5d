Run 002: first placement of both levels
=======================================

Both levels were synthesized, floorplanned, scan-stitched and placed at
0.833 ns by the project's flow (commit 4989816, RTL from the working tree at
that commit, K = 68).  The partition is 92.4 x 145.8 um at 61.9% of its free
rows, with 24 chains of at most 348 flops.  The top is 505.0 x 315.4 um
(1.60:1) with 20 core chains of at most 392 flops and 4 ``apb_clk`` chains.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS at 0.833 ns
     - TNS at 0.833 ns
     - WNS at 0.8 ns
   * - hha_partition
     - -200 ps
     - -60.1 ns
     - -234 ps
   * - hha_top
     - -510 ps
     - -1.2 ns
     - -530 ps

The goal was -42 ps (5% of the period) at both levels, so the run failed it.
Every worst path traced back to the RTL's structure rather than the flow:

- In the partition, ``ctrl_threshold`` entered the admission decision in D
  without a register (17 levels, -200 ps), and the CAM compare in M fed the
  matched entry's bucket selection in the same cycle (17 levels, -200 ps).
- The tag compare on ``tuple_tdata[126:96]`` reached the ``tready`` register
  71 ps late against the 45% input budget.
- At the top, every ``tupleN_tready`` was gated by the core reset from the
  centre column, up to 400 um away (-510 ps under the reset's bound).

The fixes that followed are all in the RTL: the threshold and the other
control inputs are registered at the partition boundary, the compare is
restructured, and each channel gets its own reset synchronizer beside its
port.  Run 003 records the placement after them.
