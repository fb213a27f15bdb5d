Run 021: make signoff from a clean checkout
===========================================

``make signoff`` builds every level and revision to GDS and then runs the
sign-off command whole on all six configurations.  The design description
of A1 and B1 names the patched RTL and bench in the build folder, and
``make a1`` and ``make b1`` write both with the ECO layout, so the layouts
step writes them before any sign-off run starts.  This run takes the target
from a clean checkout, where nothing else would have written the bench.

We cloned 95c6b17 into a folder beside the working checkout (so the command
compares the locked limits), pointed ``build/`` at an empty folder and ran
``make signoff`` (``--record``, the default) with an empty HOME and the
environment that CI uses.  The record that the runs write is the clone's
copy of ``runs/signoff.csv``, which is not committed.

Steps
-----

The layouts are built first (8 threads), then two chains run side by side:
A0's whole runs (partition at 4 cores, then the A0 and A1 tops at 6 each)
and B0's rounds with B1's ECO followed by its whole runs in the same order,
beside the project's own checks.  Last come the DRC windows that each ECO
touches.  ``make signoff`` ended with status 0.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
     - Result
   * - Layouts of both levels, partition views, A1's ECO
     - 22:58:30
     - 7 min 26 s
     - built
   * - B0 rounds and B1's ECO
     - 23:05:56
     - 6 min 19 s
     - built
   * - Own checks, flat timing of four revisions, A1 and B1 proofs
     - 23:12:15
     - 10 min 4 s
     - every check passes
   * - ``hha_partition``
     - 23:05:56
     - 38 min 48 s
     - SIGNOFF PASS, 28 checks
   * - ``hha_partition_b0``
     - 23:12:15
     - 41 min 18 s
     - SIGNOFF PASS, 29 checks
   * - ``hha_top``
     - 23:44:44
     - 1 h 36 min 54 s
     - SIGNOFF PASS, 29 checks
   * - ``hha_top_b0``
     - 23:53:33
     - 1 h 41 min 12 s
     - SIGNOFF PASS, 30 checks
   * - ``hha_top_a1``
     - 01:21:38
     - 1 h 43 min 59 s
     - SIGNOFF PASS, 30 checks
   * - ``hha_top_b1``
     - 01:34:45
     - 1 h 43 min 29 s
     - SIGNOFF PASS, 30 checks
   * - DRC windows of the ECOs
     - 03:18:14
     - 38 s
     - 2 of 2 touched windows drawn, on each ECO top

The whole target took 4 h 20 min 22 s.  Every sign-off run's ``lock``
passed (the clone stood beside the locked limits).  The verdict lines,
check lines and step times are in ``runs/021-signoff-verdicts.txt``.

The layouts step's log shows both patched copies written at its start
(``build/a1/rtl/hha_apb_regs.sv: patched from rtl/hha_apb_regs.sv`` and
``build/a1/tb/hha_top_tb.sv: patched from tb/hha_top_tb.sv``), before any
sign-off run began.  The top's layout gave run 014's final slack in the flow
(setup +7.5 ps slow, hold +6.0 ps fast; shift hold +3.1 ps fast).

The checks of A1 and B1 that read the bench
--------------------------------------------

While the whole runs went on, the checks that read the bench ran on the
clone's build with ``--only`` and a report folder of their own, each at 3
cores, so that they had a result early.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``--only``
     - Result
   * - ``hha_top_a1``
     - ``design,bench,coverage,gatesim``
     - PASS 14, 16, 3 and 24 items (544 s); SIGNOFF PARTIAL
   * - ``hha_top_b1``
     - ``design,bench,coverage,gatesim``
     - PASS 14, 16, 3 and 24 items (512 s); SIGNOFF PARTIAL
   * - ``hha_top_a1``
     - ``power,ir``
     - PASS 4 and 2 items (1651 s), 411.95 mW; SIGNOFF PARTIAL

B1's ``power`` and ``ir`` were not run on their own: with both whole top
runs holding 23 GB and 11 GB left free, a third top run risked the kernel
stopping one of them, as it did in run 018.  The whole B1 run below runs
them.

Figures
-------

The partition's DEF and GDS and the top's DEF and GDS hash the same as run
014's (0bceeeb8, 01ee9604, 1e91fe01 and 8678d918, the first eight hex digits
of each SHA-256), and every figure that the six runs wrote to the clone's
``runs/signoff.csv`` equals the committed one, so that file was unchanged
after the runs.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup SS, hold FF
     - Power
     - Other
   * - ``hha_partition``
     - +19.7 ps, +9.4 ps
     - 49.19 mW
     -
   * - ``hha_partition_b0``
     - +20.3 ps, +9.4 ps (0.8 ns)
     - 49.83 mW
     -
   * - ``hha_top``
     - +20.6 ps, +3.3 ps
     - 411.95 mW
     - 9.6 G tuples/s
   * - ``hha_top_b0``
     - +20.1 ps, +3.1 ps (0.8 ns)
     - 417.77 mW
     - 10 G tuples/s
   * - ``hha_top_a1``
     - +20.6 ps, +3.3 ps
     - 411.95 mW
     - IR drop 1.27% and 1.09%; mutants 90%, control 75%
   * - ``hha_top_b1``
     - +20.1 ps, +3.1 ps (0.8 ns)
     - 417.77 mW
     - IR drop 1.29% and 1.11%; mutants 90%, control 75%

Flat timing passes on all four revisions: A0 +1.30 ps setup SS and +5.61 ps
hold FF, B0 at 0.8 ns +11.74 / +5.49 ps, A1 +1.30 / +6.01 ps and B1 +11.74 /
+6.01 ps.  Scan shift and the four-state reset check pass on both levels of
A0, on B0 (the reset check watching control outputs alone, as since release
1.0) and on both ECO netlists; the A1 and B1 netlists are proved equal to the
patched RTL.

What failed or went unchecked
-----------------------------

- The run used ``--record``, as the failing run did, not ``--release``, so
  it does not make release 1.1.
- The runs with ``--only`` shared the machine with the whole runs, at up to
  16 busy threads on 15 cores for a few minutes.
- With the two ECO top runs side by side (and nothing else), memory left
  free fell to 965 MB at 02:00; the kernel stopped nothing.  Two top runs
  side by side fit this machine's 47 GB with little to spare.
- The command's DRC ran its deck on sampled windows (36 of 150 in the
  partition, 374 of 1,870 at each top), as in every run before.
