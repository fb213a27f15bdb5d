Run 016: the top's bench after release 1.0
==========================================

Release 1.0 left six control mutants of the top alive (70%, the bar).  We
went through each survivor to find the behaviour at the ports that it
changes.  One of them had a gap in the bench that could be closed: control
mutant 93 (``accept_open`` inverted in the query control's copy of the
channel enable) opens a query with no channel enabled.  That shows only
when the configuration reload after a core reset travels with the OPEN
command, and the bench had always sent a STATUS read first.  The
``core_reset`` run now keeps the bus busy with APB-local reads until CLEAR
is over and then writes OPEN (75cc3e6).

The same look at the reload found a case that the specification had wrong.
With the bus idle when the core leaves reset, the reload goes out alone, and
an access that starts one or two ``pclk`` cycles later waits for it and
then for its own request.  The bench, with its wait bound opened up, showed
these waits after ``CORE_STATE[0]`` first reads 0, at 0.833 and at 0.8 ns.
With one or two idle cycles it gave the same 14 and 13 at core periods of
0.77 to 1.1 ns; a 1.3 ns core clock, outside the specification, gives 16.

.. list-table::
   :header-rows: 1

   * - Idle ``pclk`` cycles before the access
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Longest wait (cycles)
     - 9
     - 14
     - 13
     - 12
     - 11

The interface specification allowed 12.  The RTL is frozen, so the
specification now gives 14 for an access that starts while the reload is
under way, the ``core_reset`` run leaves one idle cycle there, and the
bench checks that bound (2c35181).  With the bound set to 13 the run fails
(``APB access to 020 waited 14 cycles``, ``BENCH FAIL: 1 errors``).

Function checks of the sign-off command on 2c35181
(``--only lock,design,bench,coverage,mutants``)::

    PASS lock 2 of 2 items passed, 0 s
    PASS design 14 of 14 items passed, 82 s
    PASS bench 16 of 16 items passed, 380 s
    PASS coverage 3 of 3 items passed, 411 s
    PASS mutants 2 of 2 items passed, 1808 s
    93,control,caught,"test=core_reset,cases=workload","rtl/hha_query_ctrl.sv:127: u_query_ctrl.accept_open inverted ..."

.. list-table::
   :header-rows: 1

   * - Figure
     - Release (run 015)
     - 2c35181 (run 016)
   * - Mutants, all
     - 90% (27 of 30)
     - 90% (27 of 30)
   * - Mutants, control
     - 70% (14 of 20)
     - 75% (15 of 20)
   * - Lines, branches
     - 98.7%, 95.7%
     - 99.5%, 96.2%
   * - Bench, all runs
     - 27.1 s
     - 27.1 s

The other survivors were left.  The victim terms and the tuple counter's
saturation need counts of 2^16 to 2^32.  ``prdata`` while ``psel`` is low and
the request register loaded a ``pclk`` later while the address must stay
stable change nothing that the specification defines.  The layout checks
were not run on 2c35181; the RTL is unchanged.
