Run 003: placement after the RTL fixes
======================================

This run placed both levels again after the fixes that run 002 called for
(commit 860c51d).  The partition registers ``ctrl_threshold``, open and enable
and the clear at its boundary, compares the tag against a registered copy with
a balanced tree, and splits the victim pick over two cycles with the threshold
folded into the admission limit, so that D makes a single compare before the
clock-gate enables.  The top gives each channel its own reset synchronizer for
its ``tready`` gate.

That alone left the top at -369 ps.  The worst paths all ran from ``rst_n``
through a channel's synchronizer to ``tuple4_tready`` and its neighbours, and
the picture showed why: the south row sat on the die edge, so the gate and the
port buffer of every south channel were placed in the row channel, and the net
went up and back down about 150 um.  Two changes followed.  An 8 um strip now
runs below the south row for those cells (the centre column widens to keep
1.6:1, giving a 516.7 x 322.9 um die).  Every core register now takes the
reset one edge later, at the third edge after ``rst_n`` falls, so the bound on
``rst_n`` can be two periods while no beat is accepted by logic in reset.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS at 0.833 ns, run 002
     - WNS at 0.833 ns, run 003
     - WNS at 0.8 ns, run 003
   * - hha_partition
     - -200 ps
     - -24 ps
     - -37 ps
   * - hha_top
     - -510 ps
     - -12 ps
     - -28 ps

Both levels are now within the -42 ps goal at placement.  The partition's
remaining misses run from the ``rst_n`` input (taken at 60% of the period)
into ``u_table.d_victim``.  The top drives that pin from a register placed
beside each partition, so the partition's budget for ``rst_n`` is now 40%.
Placement is an estimate with ideal clocks; the clock tree and routing are
the next runs.

With that budget (run 004, the constraint change of the commit that adds this
record) the partition places at +0.8 ps at 0.833 ns and -32.6 ps at 0.8 ns.
