Run 005: first whole sign-off of the routed partition
=====================================================

The partition went through the project's flow to GDS (commit a651309): clock
tree under the root gate with the register files hung on the register tree,
repair at the slow and fast corners after the SDC is read again, global and
detailed route on M2 to M6, fillers and the GDS merge.  The router left no
violation and no unrouted net.  The sign-off command then ran whole on it.

Of 28 checks, 21 passed, among them equivalence with the synthesized netlist,
the RTL comparison (10 of 26,808 points rest on random cycles), structure,
crossings, DRC (only the rules that stock blocks break too), LVS, macros,
grid, routing, clocks, bench and coverage.  These failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and fix
   * - slack
     - setup/func/SS: -0.022873 ns, ctrl_enable to u_root_gate.u_icg/ENA
     - The control inputs were budgeted at 60% of the period, but the top
       drives them from a register beside the partition.  At 40%, like
       ``rst_n``, the same layout passes with +24.4 ps (run 006).
   * - electrical
     - port_buffers: 64 ports meet logic with no buffer or pad
     - The flow buffers only the tuple ports.  Every input gets a buffer in
       the next flow change.
   * - power, ir
     - fakeregfile_64x64 must be a macro of the layout
     - At K = 68 no 64x64 file is placed.  With that entry removed, power is
       49.3 mW and IR passes (run 006).
   * - gatesim
     - hha_result_fifo.sv:94: output stage credit above its slots
     - The partition runs as a netlist under the top's RTL, which starts at
       random.  The check fired before the reset stages reached the FIFO, so
       the FIFO and output-stage checks now wait for a reset (5a099f9).
   * - mutants
     - all: 46.667 % (at least 85), 14 of 30 caught
     - Survivors in the victim buckets, hash and sketch forwarding.  Better
       tests are being written; the row stays in the pending list.
   * - record
     - runs/signoff.csv has no row for hha_partition
     - Written by the first whole run that passes.

Not run at this level: the B0 period, flat timing with the top, and a
scan shift on the routed netlist.
