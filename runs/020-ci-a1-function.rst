Run 020: CI with A1's coverage and mutants
==========================================

Until 3be3497 the CI function step ran the partition and the A0 top with
coverage and mutants, but revision A1 with its design and bench only, so a
change to A1's patches could lose coverage or let a mutant of the patched APB
block survive without failing CI.  A1's step now runs the same checks as the
two levels.  Both runs below are ``.ci/run`` on a clean clone with an empty
HOME, each in a build folder of its own.  The first ran beside three
single-threaded simulations, the second alone.

The first run (3be3497) kept the old order: the function step ran its three
configurations one after another beside the layout, and the checks that read
the layout waited for both.  All six steps passed in 51 minutes.  The
function step took 46.5 of them, while the layout of both levels took about 5
and the checks after it 4, and the machine averaged under four busy cores.
So c630eb4 splits the work into three lanes: the A0 top's function checks,
the partition's followed by A1's, and the model's tests followed by the
layout and its checks.  At four cores for each function run and eight for
the layout, the lanes fit the machine's 15.  All eight steps passed in 28
minutes, the partition's and A1's lane being the longest (1663 s of
``make ci``, with the packages' install 28 minutes from start to end).  On
e87f14d, whose changes since are documents and run records, the same run
passed all eight steps in 1591 s of ``make ci`` (27 minutes in all).  On
539a94a, which changes two sentences of the interface specification, it
passed all eight in 1603 s of ``make ci`` (27 minutes in all), with run
014's final slack at the top (setup +7.5 ps slow, hold +6.0 ps fast, +3.1 ps
in shift mode).  On 5d87ec4, whose ``make a1`` and ``make b1`` also write the
patched bench (run 021), it passed all eight in 1677 s of ``make ci`` (28
minutes in all) with the same slack at the top.

.. list-table::
   :header-rows: 1

   * - Step
     - 3be3497 (s)
     - c630eb4 (s)
   * - model and script tests
     - 23
     - 25
   * - function, partition
     - 502 of mutants, 8.5 min in all
     - 525
   * - function, A0 top
     - about 1140 (19 min)
     - 1101
   * - function, A1 top
     - about 1150 (19 min)
     - 1138
   * - layout of both levels
     - within the function step's 2792
     - 324
   * - equivalence
     - 28
     - 29
   * - early sign-off
     - 213
     - 211
   * - own checks
     - 14
     - 14
   * - in all
     - 3070 (51 min)
     - 1663 (28 min)

A1's figures in CI, the same as run 018's: lines 99.46%, branches 96.42%,
mutants 90% and control mutants 75%, with the bench's RTL simulation in
24.8 s.  Its survivors are the A0 top's, two of them in the APB block
(``prdata`` while ``psel`` is low, and the request select loaded while the
address must stay stable), which the patch does not touch.  Each layout of
the top gave run 014's final slack, and ``lock`` was not applicable in
either clone, since no locked limits lie beside it.

Earlier clean-clone CI runs, all passing six of six steps:

.. list-table::
   :header-rows: 1

   * - Commit
     - Minutes
     - What it carried
   * - 6f6cf60
     - 54
     - layout of both levels with run 008's final slack
   * - 7e760ed
     - 52
     - run 012's scripts
   * - 72a8579
     - 57
     - run 013's scripts, beside other runs
   * - 594b464
     - 50
     - run 014's scripts, beside the top's two whole sign-off runs
   * - 935ffdc
     - 43
     - the same scripts, documents after run 014
   * - 2c35181
     - 42
     - the release's scripts with the bench of run 016
   * - 6d1d5c5
     - 44
     - the reset check's change and the run records after the release
   * - 8a1d59c
     - 47
     - the A1 and B1 ECO, with A1's design and bench only, beside other runs
