Run 017: the bench of revision A1
=================================

Release 1.1 ends the configuration reload at the core's acknowledge when the
reload is sent alone (``eco/a1/hha_apb_regs.patch``).  Its bench is
``eco/a1/hha_top_tb.patch`` (f991617), applied to release 1.0's bench by
``make a1-sources``.  The patch drops the 14-cycle bound that run 016 gave the
reload, so every access of every run is held to 12 ``pclk`` cycles, and it
adds the tests that the new reload paragraph of the interface specification
and its Resets section ask for.  The run list of ``designs/hha_top_a1.json``
is release 1.0's, twelve runs.

The reload sweep
----------------

After each core reset of the minimum length, the bench polls ``CORE_STATE``
back to back until it reads 0, leaves the bus idle for 0 to 8 cycles and then
starts one access: a read of ``QUERY_TAG``, a write of a new tag, an OPEN, or
a read of ``STATUS``.  A new tag is written before every reset, and an OPEN
after the configuration write and the OPEN of the command show which tag the
core holds (a wrong tag leaves the small query's channels open).  The sweep
checks that a local read waits at some step and no longer waits at the last,
so that it is known to cross the whole reload.  The waits, the same at
0.833 ns and at 0.8 ns:

.. list-table::
   :header-rows: 1

   * - Idle cycles before the access
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - A1, local read
     - 0
     - 4
     - 3
     - 2
     - 1
     - 0
     - 0
     - 0
     - 0
   * - A1, any access that the core takes
     - 7
     - 11
     - 10
     - 9
     - 8
     - 7
     - 7
     - 7
     - 7
   * - Release 1.0, local read
     - 0
     - 7
     - 6
     - 5
     - 4
     - 3
     - 2
     - 1
     - 0
   * - Release 1.0, any access that the core takes
     - 7
     - 14
     - 13
     - 12
     - 11
     - 10
     - 9
     - 8
     - 7

With no idle cycle the access travels with the reload, and an OPEN there is
refused because the core is still in the CLEAR that follows its reset
(``STATUS`` read in the same place gives phase 4).  The specification allows
this, so the bench gives the OPEN again once ``STATUS`` reads IDLE, and only
when it started within 200 core cycles of the release.

Both core periods run in the ``core_reset`` run.  The bench changes the core
clock from 0.833 to 0.8 ns halfway through a core reset of the minimum length
and sweeps again.  We chose this over a run of its own with
``+period_ns=0.8`` because the run list is full and release 1.0's can then
stay as it is.  No core register can change while ``rst_n`` is low, and the
clock generator now reads the period in every cycle.

Reset tests
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requirement
     - Where
   * - Each reset alone in mid-traffic
     - ``core_reset`` and ``apb_reset`` (release 1.0), and the random resets
   * - An access in the first cycle after each reset ends
     - ``core_reset``, ``apb_reset`` and ``both_reset`` (release 1.0), and the
       random resets
   * - Minimum length, alone and together
     - every reset is 8 ``pclk`` cycles long, but for the start of day and the
       long one in ``core_reset``
   * - Random start
     - new in ``both_reset``: nine resets, three of each kind, at random times
       up to 900 ns after an OPEN while the bus carries reads and writes
   * - Each cycle of a transfer between the clocks
     - ``sweep_core`` and ``sweep_apb`` (release 1.0) for a configuration
       write, and new: both resets across a configuration write
       (``sweep_apb``, 14 steps), a second core reset in each cycle of a reload
       with a write waiting behind it (``sweep_core``, 11 steps) and an APB
       reset in each cycle of a reload with a read waiting behind it
       (``sweep_apb``, 7 steps)

After a core reset in the reload the core must use the tag that
``QUERY_TAG`` reads, which is the new one unless the write failed.  After an
APB reset in the reload, local reads with an idle cycle before each must not
wait, since no reload follows.

Results
-------

A1 (``signoff run signoff/hha_top_a1.toml --only design,bench``)::

    PASS  bench        16 of 16 items passed

Release 1.0's RTL with the A1 bench (a scratch configuration in the build
folder)::

    FAIL  bench        15 of 16 items passed
      fail run/test=core_reset,cases=workload: BENCH FAIL: 13 errors, after:
      ERROR at 1673.142 ns: APB access to 020 waited 14 cycles
    ERROR at 15173.142 ns: APB access to 010 waited 14 cycles
    ERROR at 15663.142 ns: APB access to 010 waited 13 cycles

Release 1.0's bench on release 1.0's RTL
(``signoff run signoff/hha_top.toml --only design,bench``)::

    PASS  bench        16 of 16 items passed

Function checks of the sign-off command on A1
(``--only design,bench,coverage,mutants``)::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 484 s
    PASS  coverage     3 of 3 items passed, 530 s
    PASS  mutants      2 of 2 items passed, 2097 s
    all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
    control pass 75 % (at least 70), 15 of 20 caught (0 others proved equivalent)

These checks ran on the bench before its last edit, which turned one
``foreach`` over a row of a two-dimensional array into a plain ``for`` loop
with the same effect.  The survivors are those of run 016: three in the victim scan, the tuple
counter's saturation, ``prdata`` while ``psel`` is low, and the request
register loaded a ``pclk`` later while the address must stay stable.  The
draw put no mutant into the reload's logic.  Release 1.0's RTL stands in for
the one that matters, and the bench fails on it.

Each new check was also seen to fail once on a bad input, in a copy of the
bench with a fault that a plusarg turns on, which was not kept:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault
     - First error
   * - OPEN with the tag from before the configuration write
     - ``tready 07 after the last beat (last 02)``
   * - Reload sweep started six idle cycles late
     - ``the reload sweep never met the reload``
   * - Reload sweep held at two idle cycles
     - ``the reload sweep did not reach past the end of the reload``
   * - Old tag expected after a core reset in the reload
     - ``core reset -3 cycles into the reload: QUERY_TAG reads 00000781 ...``
   * - Configuration expected kept after an APB reset
     - ``register 004 reads 00000000, expected 00000007``

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 016 (release 1.0's bench)
     - A1
   * - Lines, branches
     - 99.5%, 96.2%
     - 99.5%, 96.4%
   * - Mutants, all
     - 90% (27 of 30)
     - 90% (27 of 30)
   * - Mutants, control
     - 75% (15 of 20)
     - 75% (15 of 20)
   * - Simulated time, all runs
     - 299 us
     - 382 us
   * - Bench, all runs
     - 27.1 s
     - 36.3 s

The bench times of this run were taken on a loaded machine.  Release 1.0's
bench took 30.2 s there against 25.2 s to 27.1 s before, and A1's took
36.3 s in the run above and 39.1 s in the last bench-only one, so A1's runs
should take about 33 s on a quiet machine.  Most of the growth is in ``core_reset`` (11 to 43 us of
simulated time), ``sweep_apb`` (35 to 58 us) and ``both_reset`` (6 to
23 us).

The ``core_reset``, ``both_reset``, ``sweep_core`` and ``sweep_apb`` runs also
pass in the simulator that ``tools/README.rst`` names, with the same waits.
It warned about the ``foreach`` above, which is why that loop changed.

Gate-level simulation and the layout checks were not run, so the A1 bench
has not met a netlist.  No other draw of mutants (``--seed``) was tried to
place one in the reload's logic.
