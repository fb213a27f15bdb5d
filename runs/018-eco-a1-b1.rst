Run 018: the functional ECO of A1 and B1
========================================

Release 1.1 changes the APB register block in two places, kept as
``eco/a1/hha_apb_regs.patch``.  A configuration reload that is sent alone
ends at the core's acknowledge, which restores the bound of 12 ``pclk``
cycles on every access (release 1.0 waited up to 14).  And the synchronizer
of the core's reset state takes no reset, so that just after an APB reset
the APB side sees the core as it is (the independent review found that with
``rst_n`` held low, ``CORE_STATE`` read 0 in the first cycle after an APB
reset and a configuration write there failed).  The ECO makes A1 on A0's
routed top and B1 on B0's, with the partitions of A0 and B0 unchanged.

How the ECO is made
-------------------

``make a1`` and ``make b1`` run four scripted stages, each redone when the
content of its inputs changes:

1. The patched top is synthesized as A0's was (``build/a1/synth``, 31,211
   cells against A0's 30,223: synthesis restructures the whole flat top for
   a small change, so its netlist is only the source of the new logic).
2. A paired proof of that netlist against the frozen A0 top, with scan held
   off, names the registers whose next state differs (``a1-differs``): the
   two bits of ``u_apb_regs.state`` that leave the reload's wait, and the two
   stages of ``u_apb_regs.u_core_reset_sync``.  An earlier form of this step
   proved the frozen netlist against the patched RTL and read the differing
   points from its diagnosis.  Once the synchronizer lost its reset, that
   proof compared from free start states and named 6,385 points; the reader
   stopped on the count (``differs: 6385 points announced, 4 read``), so the
   pairing by register name replaced it.
3. ``scripts/eco_patch.py`` takes the fan-in of each changed register from
   the new netlist, back to registers and ports (77 nets, 76 cells), then
   simulates that cone and the frozen netlist's logic over the same
   registers and ports with 16,384 random values (register addresses
   weighted in) and cuts the cone wherever the frozen netlist already has
   the same signal.  11 cells stay.  A false match would fail the proof
   below.
4. ``flow/feco.tcl`` adds the 11 cells, connects the four registers to them,
   removes the cells that then feed nothing, places the new cells at the
   first register with every other cell locked, and routes again only the
   nets whose pins changed (incremental global route, then detailed route),
   with fillers after and extraction as sign-off does.

The first ECO of the day copied the whole cone (76 cells added, 3 removed,
114 nets re-routed).  Its nets reached from the APB ports on the east edge
to the block at x 330 um and touched 85 DRC windows.  Cutting the cone at
matched nets brought that to 2 windows, and no port net is touched.

.. list-table::
   :header-rows: 1

   * - Figure
     - A1 (on A0)
     - B1 (on B0)
   * - Cells added
     - 11
     - 11
   * - Cells removed
     - 4
     - 4
   * - Cells resized, moved
     - 0, 0
     - 0, 0
   * - Nets routed again
     - 35
     - 35
   * - Flow setup SS, func, before and after (ps)
     - +9.8, +9.8
     - +20.2, +20.2
   * - Flow hold FF, func and shift, before and after (ps)
     - +3.1, +3.1
     - +3.0, +3.0
   * - Worst setup through an ECO cell (apb_clk, SS)
     - +9355.7 ps
     - as A1
   * - Router markers after the ECO
     - 1, the partition abstract's marker of A0 (``flow/pending``)
     - the same one
   * - Instances changed against A0
     - 15 of 47,949 (0.03%)
     - 94 Vt swaps of B0 and the 15 of the ECO, 109 (0.23%)
   * - SLVT share
     - 0%
     - 0.20%, as B0

The 11 cells lie within 2 um of each other at about (329, 187) um, beside
the four removed ones (326 to 330, 189 to 193 um) in the APB block, well
away from the output stage, the row channel and the ends of scan chains 192
and 193, so the open floorplan findings are as they were.

B1 is the same change on B0's routed top.  A1 taken through B0's rounds
again would have re-run the Vt swaps on a netlist that differs from A0's in
11 cells of the slow ``pclk`` domain, where no swap goes, and would have
given new layouts of the partition's views for nothing.  The ECO on B0
keeps B0's swaps, views and sign-off as they are.

Proofs and the project's checks
-------------------------------

- ``a1-equiv`` and ``b1-equiv`` prove each ECO netlist equal to the patched
  RTL (``EQUIVALENT`` in 7 s each).
- Scan shift through all 216 chains passes on both ECO netlists, with the
  partition netlist of the same base revision in all eight places
  (``check-scan-a1-top``, ``check-scan-b1-top``: 393 the longest chain).
- The four-state reset check passes on both (``check-xprop-a1-top``,
  ``check-xprop-b1-top``).  The two synchronizer flops have no reset now;
  they take the core's reset state, which is known while ``rst_n`` is low.
- Flat timing passes (``check-flat-a1``, ``check-flat-b1``).

.. list-table::
   :header-rows: 1

   * - Flat timing
     - Setup SS
     - Hold FF
   * - A0 (run 014)
     - +1.3 ps
     - +5.6 ps
   * - A1
     - +1.30 ps
     - +6.01 ps
   * - B0 (run 014)
     - +11.7 ps
     - +5.5 ps
   * - B1
     - +11.74 ps
     - +6.01 ps

The hold figures of A1 and B1 are 0.4 to 0.5 ps better than A0's and B0's
as run 014 gave them, on the same worst path; the ECO touches no path of
``core_clk``.

The DRC windows
---------------

``make eco-windows`` finds the 10 um windows that an added cell or a wire
of a re-routed net reaches (2 for each revision, windows 33,18 and 33,19
of the 55 by 34) and the windows that the sign-off run cut, from the vias of
each cut.  The default draw of both whole runs holds both windows, so no
further ``--seed`` run was needed.  With no DRC folder given the script
fails (``touched windows drawn 0 of 2``, exit 1), and its self-tests cover a
wire whose patch is given relative to its last point, the fault that first
put 1,486 windows into the count.

Sign-off
--------

Whole runs with ``--record`` (-j 5 each, side by side), from the working tree
at 16a7acd; ``runs/018-signoff-verdicts.txt`` holds their check lines::

    hha_top_a1:
    PASS  frozen       7 of 7 items passed, 606 s
    PASS  drc          3 of 3 items passed, 6822 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS hha_top_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
    hha_top_b1:
    PASS  frozen       7 of 7 items passed, 775 s
    PASS  drc          3 of 3 items passed, 7767 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS hha_top_b1: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures lines give setup and hold slack of 0.020641 and 0.003267 ns at
A1 (411.95 mW at 0.83333 ns) and 0.020123 and 0.003101 ns at B1 (417.77 mW
at 0.8 ns, 10 G tuples/s).

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - A0 (run 014)
     - A1
     - B0 (run 014)
     - B1
   * - Setup SS, func (ps)
     - +20.6
     - +20.6
     - +20.1
     - +20.1
   * - Hold FF, func and shift (ps)
     - +3.3
     - +3.3
     - +3.1
     - +3.1
   * - Setup SS, shift (ps)
     - +3561.1
     - +3558.8
     - +3561.1
     - +3558.8
   * - Power (mW)
     - 411.9
     - 411.95
     - 417.8
     - 417.77
   * - Checks passed
     - 29
     - 30 (``frozen`` added)
     - 30
     - 30

The thin margins of release 1.0 stay where they were: hold +3.3 and +3.1 ps
at FF on the partition's tuple inputs, flat setup +1.3 ps.  The ECO's logic
is in the ``apb_clk`` domain, whose worst path through it has 9.36 ns of
slack, and no path of ``core_clk`` changed.  The only loss is 2.3 ps of
shift-mode setup on an APB path with 3.56 ns to spare.

The ``levels`` check read the partitions' report folders of the release
build of run 015 (see below).  The B1 run's figures went into
``runs/signoff.csv`` as new rows for ``hha_top_b1``, and A1's for
``hha_top_a1``.

Function checks on the final bench (372f087), each with its own ``--out``
after the whole runs: A1 ``--only lock,design,bench,coverage,mutants`` and
``--only lock,gatesim``, and B1 ``--only lock,gatesim``.  B1's RTL and bench
are A1's, so A1's bench, coverage and mutants stand for both::

    hha_top_a1:
    PASS  bench        16 of 16 items passed, 310 s
    PASS  coverage     3 of 3 items passed, 301 s
    PASS  mutants      2 of 2 items passed, 1507 s
    PASS  gatesim      24 of 24 items passed, 615 s
    hha_top_b1:
    PASS  gatesim      24 of 24 items passed, 546 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017 (first RTL patch)
     - Final RTL and bench
   * - Lines, branches
     - 99.5%, 96.4%
     - 99.46%, 96.42%
   * - Mutants, all
     - 90% (27 of 30)
     - 90% (27 of 30, 2 proved equivalent, 1 set aside)
   * - Mutants, control
     - 75% (15 of 20)
     - 75% (15 of 20)
   * - Bench, all runs
     - 36.3 s (loaded machine)
     - 33.1 s

The survivors are run 016's; none is in the changed logic.  The two tests
added after run 017 were each seen to fail once: with the value expected
after a write that meets a core reset set wrong, the ``core_reset`` run fails
(``QUERY_TAG reads 00000023 after a write that met a core reset``), and on
release 1.0's RTL the ``both_reset`` run fails at the APB reset inside a
held core reset (``register 01c reads 00000000, expected 00000001``) beside
the ``core_reset`` run's waits of 14 and 13 cycles.

What failed or went unchecked
-----------------------------

- A first pair of whole runs was stopped a few minutes in, when the RTL
  patch changed.  The next A1 run was killed by the kernel when memory ran
  out (two top runs of about 12 GB each, the bench work's function checks,
  flat timing and, by mistake, two partition runs side by side); the B1 run
  of that pair went on and is the one below.  A dry run of ``make signoff``
  (``make -n``) executed its recipe, since the recipe calls make, and
  started whole runs of both partitions, which emptied their report folders
  before they were stopped.  The report folders were restored from the
  release build of run 015, whose partition GDS, abstract and views hash
  the same as this build's.  A concurrent make with another thread count
  also re-ran the partition's synthesis, floorplan and placement; every
  rebuilt file of both levels and of B0 was then compared with run 015's
  and is the same.
- The whole runs read the bench from ``build/a1/tb``, which ``make
  a1-sources`` rewrote from the patch while they ran (at 10:47 and 10:49).
  Their ``bench``, ``coverage`` and ``gatesim`` had finished on the bench
  of 16a7acd by then; A1's ``mutants`` (ended 11:19) and both ``power``
  runs may have built from the later form.  The function checks above ran
  again on the final bench alone.  A first such run was stopped before its
  mutants to leave memory for the whole runs.
- A whole run of A1 on the final bench (``-j 8``, its own ``--out``) started
  at 12:53 and was stopped unfinished at 14:35 to land.  Every check that
  had ended passed (lock, size, structure, design, equiv, bench, rtl, coverage, frozen, gatesim, power, lvs, mutants, placement, crossings, grid, macros, drc, ir, parasitics, electrical, slack, corners); ``exceptions``, ``clocks``, ``constrained``,
  ``sdc``, ``routing``, ``levels``, ``goals`` and ``record`` had not.  No
  whole run on the final bench has ended, so that stays for release 1.1.
- No seeded draw of mutants was tried to put one into the reload's logic;
  release 1.0's RTL stands in for the mutant that matters.
