Run 009: whole sign-off of both levels
======================================

The sign-off command ran whole on the layout of run 008, first on the
partition and then on the top, and the top's timing checks ran again after
the constraint fix that the first top run called for.

Partition
---------

``SIGNOFF OPEN hha_partition (not signed off): 26 passed; open: mutants,
record``.  Every check of timing, layout and function passes, among them
slack (setup +19.7 ps, hold +9.4 ps by the command's own extraction), DRC
(21,626 markers in 13 rules that stock blocks break too, not judged), LVS,
IR drop, power (49.2 mW), equivalence, crossings, gate simulation (22 of 22,
after the checks that wait for four cycles of reset) and coverage.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   OPEN  record       0 of 1 items passed
           error run: runs/signoff.csv has no row for hha_partition

The six surviving mutants need entry counts of 2^16 and more (buckets 28
and 48 to 63), a saturated counter, or relabel one hash row's counters,
which no port shows.  The bench's 40 s cannot reach those counts: a test of
65,540 beats through one channel took 7.6 s of simulation alone.

Top
---

The first whole run of the top passed lock, size, design, equivalence, the
RTL comparison, bench, coverage, placement, grid, macros and routing, and
found four faults of the project's own.  It was stopped before DRC, to give
the machine to a clean-clone CI run, so DRC, goals and levels have no result.

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and fix
   * - structure
     - 3 unread inputs not listed under [[allow]]: paddr[0], paddr[1],
       penable
     - Registers are whole words, and the slave starts an access on psel in
       its idle state.  Listed with that reason (5e0ba44); passes.
   * - gatesim
     - hha_sketch_row.sv:160: tuple in the sketch during a clear, at 0 ns
     - The top as a netlist starts at random, and the partition's RTL check
       fired before any reset.  The check now waits for four cycles of reset
       (54178cb); not run again.
   * - lvs
     - 13 shorts: _04477_ to net11596, net11640 to net20456 and 11 more
     - Not yet located.  The router reported none, and the partitions were
       traced to their pins only.
   * - power, ir, crossings and every timing check
     - scan_in[212] already has an input delay with a reference pin
     - Chains 212 to 215 were given a core_clk delay before their apb_clk
       one, and a port keeps the first.  Each port now gets one clock
       (ba2b6ab); the timing checks ran again below.

Run again with those constraints, the crossing check found 166 crossings
between the APB registers and the core with no entry.  The timing checks of that
second run had not finished when it was stopped for the same reason.  Entries for the
toggle synchronizers, the APB reset state and the held configuration fields
are now in the configuration (3d703ec), not yet run again.

The layout itself was not rebuilt with the new constraints, which change only
the delays of the four APB-clock scan ports and the APB ports in shift mode.
