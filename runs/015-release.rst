Run 015: release 1.0
====================

Release 1.0 is built from commit 5b5d482.  We cloned that commit into an
empty folder, pointed ``build/`` at an empty folder and ran ``make signoff
SIGNOFF_FLAGS=--release`` once.  Every level of both revisions was rebuilt
from the committed files (synthesis, layout, the partition's views, the B0
rounds, GDS), and the sign-off command ran whole on each of the four
configurations with ``--release``, so nothing could be pending.  All four
give SIGNOFF PASS, and the project's own checks pass.  The verdict lines,
check lines and step times are in ``runs/015-release-verdicts.txt``.

Steps
-----

The layouts are built first, and then two chains run side by side: A0's
sign-off (partition, then top, since the top's levels check reads the
partition's report) and B0's rounds followed by its sign-off in the same
order, beside the project's own checks.  Layout ran at 8 threads and each
sign-off run at 4 cores.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
     - Result
   * - Layouts of both levels, partition views
     - 22:10:30
     - 8 min 35 s
     - built
   * - B0 rounds, views, GDS, proofs, SLVT and rounds checks
     - 22:19:05
     - 4 min 58 s
     - both levels proved equal to the RTL and to A0; rounds check passes
   * - Own checks and flat timing of both revisions
     - 22:24:03
     - 6 min 14 s
     - every check passes
   * - ``hha_partition``
     - 22:19:05
     - 51 min 57 s
     - SIGNOFF PASS, 28 checks
   * - ``hha_partition_b0``
     - 22:24:03
     - 55 min 15 s
     - SIGNOFF PASS, 29 checks
   * - ``hha_top``
     - 23:11:02
     - 2 h 45 min 38 s
     - SIGNOFF PASS, 29 checks
   * - ``hha_top_b0``
     - 23:19:18
     - 2 h 46 min 39 s
     - SIGNOFF PASS, 30 checks

The whole target took 3 h 55 min 27 s, against about eight hours when the
same runs went one after another.

Figures against the README
--------------------------

The rebuilt layouts are the ones that runs 013 and 014 signed off.  The
partition's DEF and GDS and the top's DEF and GDS hash the same as those of
run 014's build folder (0bceeeb8, 01ee9604, 1e91fe01 and 8678d918 for the
first eight hex digits of each SHA-256), as do the B0 GDS of both levels and
the top's B0 DEF, and the flow's final timing reports of both levels are
identical.  The command's figures are therefore the ones
that the README gives, and the record check of each run (which compares them
with ``runs/signoff.csv``) passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - README (run)
     - Release
   * - Partition A0 setup SS, hold FF, power
     - +19.7 ps, +9.4 ps, 49.2 mW (013)
     - +19.7 ps, +9.4 ps, 49.19 mW
   * - Partition B0 setup SS, hold FF, power
     - +20.3 ps, +9.4 ps, 49.8 mW (014)
     - +20.3 ps, +9.4 ps, 49.83 mW
   * - Top A0 setup SS, hold FF, power, IR drop
     - +20.6 ps, +3.3 ps, 411.9 mW, 1.27% and 1.09% (014)
     - +20.6 ps, +3.3 ps, 411.95 mW, 1.27% and 1.09%
   * - Top B0 setup SS, hold FF, power, IR drop
     - +20.1 ps, +3.1 ps, 417.8 mW, 1.29% and 1.11% (014)
     - +20.1 ps, +3.1 ps, 417.77 mW, 1.29% and 1.11%
   * - Top port skew, clock slew
     - 36.2 ps (014)
     - 36.2 ps, 55.0 ps
   * - Mutants, partition (all, control)
     - 86.7%, 75% (012)
     - 86.7%, 75%
   * - Mutants, top (all, control)
     - 90%, 70% (014)
     - 90%, 70%
   * - Flat timing A0, setup SS and hold FF
     - +1.3 ps, +5.6 ps (014)
     - +1.3 ps, +5.6 ps
   * - Flat timing B0 at 0.8 ns
     - +11.7 ps, +5.5 ps (014)
     - +11.7 ps, +5.5 ps
   * - B0 rounds, instances touched
     - 347 (0.74%) and 94 (0.20%)
     - 347 (0.74%) and 94 (0.20%)

Two figures in the README were out of date and are corrected with this
record.  The top's bench took 27.1 s in the release (30.6 s at B0), where
run 014 gave 40.2 s with other runs on the machine, so the bench is within
the command's 40 s when the machine is not shared.  The top's mutant draw
now sets one mutant aside by rule (the result port's reset of ``sent``,
which shows only in scan mode) and draws another in its place, so the top's
survivors are occupancy bit 47 of partition 1's victim scan, a bit of
partition 6's exclusion decode and an ``upto`` term of partition 2's victim
scan, with the same 90%.

What failed or was not checked
------------------------------

- The first start passed ``--record`` and ``--release`` together.  The
  command refuses that (a release compares its figures with the record and
  may not write it), so each run stopped at once.  We stopped the target
  and changed it to pass ``--release`` alone (5b5d482), then started again
  from an empty build folder.
- The lock check reads the locked limits beside the project's folder.  The
  release clone had none there, so the command gave ``lock`` as not
  applicable in all four runs.  The command's own ``signoff lock`` in the
  working checkout, whose ``signoff/`` files are those of 5b5d482, gives
  LOCK PASS.
- DRC judges 36 of the partition's 150 windows and 374 of the top's 1,870,
  and leaves out the rules that stock blocks break too (13 in the partition,
  17 at the top).  Other windows were not checked.
- Power and IR drop are estimates where they rest on the register files'
  typical-only views.  The four-state reset check of the B0 top netlist is
  still left out of the B0 checks (its scan outputs can stay unknown).
- ``make handoff`` is not part of ``make signoff``.  We ran it in the
  release build once the sign-off had ended (1 min 9 s).  Every file in its
  four manifests hashes the same as in run 014's hand-off, except the SPEF
  files, which differ only in their ``*DATE`` line.
- Two commits followed the release: a bench change that catches control
  mutant 93 (75cc3e6), and a bench run and specification correction for the
  wait after a core reset (2c35181).  The command's function checks on
  2c35181 are run 016; the layout checks were not run again, since neither
  commit changes the RTL, constraints or scripts.
