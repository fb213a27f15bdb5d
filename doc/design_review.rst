Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and had only the requirements and the plan.  Every row below is a fault that
was shown on an earlier version of the plan with a failing case, and the fix
that is now in the specification.  The last five rows come from a second
reading of the plan.  The last column names the bench run or flow run that
covers the case.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The key was loaded into the CAM at the end of W, so the match of the
       tuple two behind an admission still saw the old table.  Keys A, X, A
       from an empty table admitted A twice, and a key seen two tuples after
       its eviction was counted in the new owner's entry.
     - serious
     - The admit signal drives the clock-gate enables of the CAM entries
       directly, and the key loads at the end of D.  M picks the victim from
       registered state, so D only corrects from the tuple one ahead.
     - Bench cases runs, hazards case (A, X, A, then X, Y, X, Y, then an
       eviction followed by the evicted key, at gaps of 0 to 3 cycles).
       Assertion that a match is at most one-hot.
   * - While the table filled, every entry of the lowest occupied bucket had
       an update in flight, so an admission found no victim and the tuple was
       lost from both the table and the minimum.
     - serious
     - The victim comes from the lowest bucket that holds an eligible entry.
       With none, the tuple is not admitted and its estimate goes into the
       partition minimum.
     - Bench cases runs, hazards case (K + 2 new keys back to back from an empty table, with and
       without an early key repeated) and victims case (a hit makes the
       lowest bucket, or the two lowest, busy for the miss right behind it).
       Assertion that an admission sets exactly one entry enable.
   * - The partition minimum took the estimate of every tuple that was not
       admitted, hits included.  One heavy key on channel 0 raised the
       minimum of P0 to its own count, and every key absent from P0 was then
       reported with a huge error.
     - serious
     - Only misses that are not admitted, and the counts of evicted entries,
       raise the minimum.
     - Bench cases runs, skewed case (one heavy key on channel 0 and 448 light keys on the
       others, expecting one record).
   * - A sketch bank clocked only when read lost the write to its other bank
       in the same cycle.  Keys A, A, B, B placed in the two banks of one row
       counted 1, 2, 1, 2.
     - serious
     - Each bank's clock gate is enabled by a read or a write of that bank.
     - Bench cases runs, hazards case (A, A, B, B with keys chosen through the hash model).
       Wrapper assertion that every read or write comes with a clock pulse.
   * - ``result_tlast`` could not be placed when the walk ended on
       duplicates, on records under the threshold or on a disabled channel,
       so the writer never saw the end of the query.
     - serious
     - The newest passing record waits in a holding register and leaves
       with ``tlast`` low when the next one passes, or high when the walk has
       retired.  It counts in the FIFO room rule.
     - Bench cases runs with ``result_tready`` high and random, tlast cases (only the first record passing, the last walked entry
       passing, channel 7 disabled, last entries duplicates, each with
       ``result_tready`` high and random).  Exactly one ``tlast`` per query
       that reports anything.
   * - The configuration toggle was reset by ``presetn`` on one side and by
       ``rst_n`` on the other, so a reset of one domain had two outcomes
       depending on the parity of the writes.  An APB reset after five writes
       disabled every channel and merged a partial query.
     - serious
     - Each domain's reset state crosses to the other through a synchronizer,
       and receivers realign their toggles without acting while the peer is
       in reset.  An APB reset alone keeps the query and the core's
       configuration, and a core reset alone reloads the configuration once.
     - Bench core_reset, apb_reset, both_reset, sweep_core and sweep_apb runs (each reset alone in mid-query after an odd and an even
       number of writes, and released in every cycle of a transfer).
   * - The 3% limit of the ECO was applied to each round.  Two rounds of 2.4%
       and 1.9% passed one by one and left B0 4.3% away from A0.
     - serious
     - The instances touched in all B0 rounds together stay within 3% of each
       level, counted against A0.
     - Count of touched instances in every B0 round, cumulative against A0,
       failing above 3% at each level.  Not built yet, since the B0 ECO has
       not started.
   * - East-west top nets can use only the row channel, since M7 runs
       north-south over the partitions.  The far partitions' interfaces with
       the result and APB buses needed up to 853 nets at one cut against
       about 528 usable tracks.
     - serious
     - Partitions answer with a count or their minimum, vertical pairs add in
       the row channel and the pair sums chain to the centre with the hit
       bits.  The result FIFO is in the centre column and the result and APB
       buses use a north channel.  Every cut stays under 75% of its tracks.
     - Floorplan check of nets against tracks at each cut (run 003: 60% at
       the fullest cut).  Global route of the top on the routed partition's
       abstract (run 007), which showed the row below.
   * - With the pair sums chained, a 12 um row channel still overflowed at
       global route by 79,623 tracks.  Each pair's 686 merge pins stood in a
       33 um field, the pair sum ran to a chain adder at the far end of P1
       and P2, and the output stage filled the north channel where P3's
       tuple ports enter.  At the mouth of the centre column 550 to 650 nets
       run along the channel against about 575 usable tracks.
     - serious
     - Merge pins spread over the whole partition edge, inputs and outputs
       interleaved, so the pair adders take both answers straight across.
       Chain adders share the near pair's region.  The output stage sits in
       the east strip beside the result ports.  The row channel, which holds
       logic and is not a plain channel, is 21.6 um.
     - Global route of the placed top after its clock tree (run 007).
   * - A result FIFO of 15 records or more (about 2,900 flops) did not fit at
       the east end of the row channel, and channel rows under 14 um get no
       tap cells from the flow.
     - serious
     - The FIFO, 16 records deep, is in the centre column.  Channel taps are
       placed by script.
     - Early sign-off of the placed top (taps).  Region utilization in the
       floorplan check.
   * - Two 64-wide priority picks in series in D, followed by the payload read
       address, came to about 880 ps at LVT, over the 0.8 ns of B0.
     - serious
     - The victim is picked in M from registered state.  D only corrects,
       decides and drives the entry clock-gate enables (about 500 ps).
     - Placed timing of the partition at SS at 0.833 and 0.8 ns (runs 003
       and 004), where the clock-gate enables are no longer among the worst
       paths.
   * - With the lower edge of the bucket as the table minimum, an estimate of
       800 evicted entries counted up to 1023, and evicted keys churned back
       in.
     - minor
     - The admission test uses the upper edge of the lowest eligible bucket.
     - Bench cases runs, hazards case (directed case).
   * - Four stacked 128x64 banks take 134.4 um of a 140 um partition, which
       left no room for halos.
     - minor
     - The partition is 144 um tall, and the outline is derived again after
       the first synthesis.
     - Floorplan check of macro spacing and halos.
   * - After a forced end, a tuple left over in a scan engine entered the
       next query, and its ``tlast`` ended that channel's part of it.
     - serious
     - OPEN sends the expected query tag to the partitions.  A beat with
       another tag is discarded and its ``tlast`` ignored, and consecutive
       queries use different tags.
     - Bench control run (a beat with ``tlast`` held over a forced END, then a new query with another tag).
   * - An APB reset alone could issue a false command, because the request
       toggle and the APB reset state cross through separate synchronizers
       and can arrive a cycle apart.
     - serious
     - A receiver acts on a toggle only after it has held for three cycles
       with the peer out of reset throughout, and realigns otherwise.
     - Bench sweep_apb run (APB reset released in every cycle of a transfer, and asserted inside the write).
   * - OPEN could overtake the configuration writes just before it and start
       the query with the old configuration.
     - serious
     - Every configuration write and command waits for the core's acknowledge
       with ``pready`` low, so accesses take effect in the order they
       complete.
     - Bench registers run (configuration writes back to back, then OPEN).
   * - Disabling a channel during a query stopped its partition's clock with
       tuples still in the pipeline.
     - serious
     - The channel enable is copied at OPEN and held until the query is done.
     - Bench control run (enable, thresholds and tag written mid-query, checked against the
       model).
   * - A channel with no tuples could not end its part of the query, so the
       query waited for END.
     - serious
     - A beat with the end marker (``tdata[127]``) carries no tuple, and with
       ``tlast`` it ends the channel's part.
     - Bench cases runs, tag_end case (a channel sending only the end marker).

Top floorplan as built
----------------------

The top's floorplan moved away from the plan between runs 007 and 011: a 27 um
row channel that holds logic, merge pins spread along the partition edge, the
output stage in the east strip and delay buffers at the partition clock pins.
It was reviewed again on the layout of run 012 against the Floorplan, Power
and layers and Sizes sections of the specification.  Each script below takes
the build folder (or its sign-off folder), so it can be run again on a later
layout, and its self-test (``tests/scripts/test_review_*.py``) shows it
failing on a bad input and passing on a good one.

.. list-table::
   :header-rows: 1
   :widths: 36 8 26 20 10

   * - Failing case
     - Severity
     - Fix or reason
     - Test or run
     - Status
   * - The output stage is not in the east strip.  All 780 cells of
       ``u_merge.u_result_port`` lie outside its box (x 530.06 to 540.86,
       y 284.04 to 326.16 um), with their median at (432.5, 329.9) um in the
       north channel over the P2 and P3 gap, about 100 um from the result
       ports.  The floorplan puts the stage in its region and then swaps every
       flop for its scan twin by deleting and creating the instance, so the
       new flops belong to no region (0 of 780 in the placed DEF).
       ``result_tready``, which misses flat timing by 16.9 ps in run 012,
       runs that far to the stage, and global route's tightest area of run
       012 (96% at x 418.4, y 326.0 um) lies among these cells.
     - serious
     - Form the output stage's group at placement, after the scan swap, as
       the other groups are formed, or let the swap keep each flop's region.
       Tried in run 013: with the group formed after the swap, all 782 cells
       went into the 10.8 um strip and global route overflowed there
       (GRT-0116), so the strip is too narrow for the stage and its buses.
     - ``review_output_stage.py``, run 012 placed and final DEF, run 013
     - open
   * - The gaps beside the keep-out are plain channels of 23.072 um.  The
       126.144 um centre column leaves x 207.36 to 230.43 and 310.43 to
       333.50 um beside the 80 um keep-out, from the south row's edge to
       y = 60 um, and the placement blockage keeps every cell out of them.
     - minor
     - Block placement over the keep-out only, so the gaps take centre
       column logic.  Narrowing the centre column instead cannot keep 1.6:1,
       because the partitions and the other channels already take
       414.72 um of the 540.864 um width.
     - ``review_channels.py``, run 012 placed DEF
     - open
   * - The row channel is 27 um wide and holds 2,056 um² of cells, 14.5% of
       its rows.  At the 60% that the merge groups are held to, that logic
       fills 6.34 um of the channel, so 20.66 um of it is wiring space over
       the 12 um allowed for a plain channel.  The west end (x 0 to 50 um)
       and x 460 to 490 um hold 0 to 4%.  The width was set by routing,
       since 21.6 um ended global route at 3,222 tracks of overflow.
     - serious
     - Not fixed in the layout.  Either the specification records the row
       channel as a wiring channel of its routed width, or fewer nets run
       along it to the mouth of the centre column.
     - ``review_channels.py``, run 012 placed DEF
     - open
   * - Nets across each channel cut against 75% of the M2, M4 and M6
       tracks, routed.  At 27 um the fullest row channel cut (x = 427 um)
       takes 813 of 1,685 tracks (48.2%, M2 52%), P1 and the centre column
       801 of 1,685 (M4 58%), the north channel at most 37.6% and the cuts
       around the keep-out at most 0.8%.  The placed-netlist count of the
       floorplan check passes 47% at the fullest cut of a 21.6 um channel
       (run 012's placement closed up by 5.4 um), where global route of
       that width overflowed (a94628b), so it is a weak test and the global
       route stays the real one.
     - weakness
     - None needed at 27 um.  Global route still leaves 7 gcell edges over
       their adjusted capacity, all at the mouths of the centre column
       (x 205.2 and 334.6 um), so little margin is left there.
     - ``review_channel_cuts.py``, run 012 final DEF
     - no fault found
   * - The top's power and IR drop leave out the partitions.  In run 012's
       sign-off folder of the top, ``power/instances.tsv`` gives u_part0 to
       u_part7 0.0 W each and the top's own cells 18.42 mW, the 18.4 mW at
       which IR drop was said to pass.  The eight partitions draw
       8 x 49.19 = 393.5 mW (the partition's sign-off) through the top's M7 to
       M9 grid, 21 times that current.  The whole run's report gives power and
       ir as errors, and the folder holds no IR result.
     - serious
     - Run the partition whole first, so that the top takes its power from
       that run, or give ``hha_partition`` its power in the top's
       configuration.  Then run the top's power and IR drop again against
       its 1.7% share.
     - ``review_top_power.py``, run 012 sign-off folders, where it stops
       on the partition's missing report and, given one, fails on the table
     - fixed: with the partitions counted, run 013 read 2.11% and 2.20%;
       with the grid of run 014 (M7 at 10.8 um, M8 and M9 at 10 um, the
       supply pins as bump pads at 40 um per rail) the top's whole runs read
       1.27% and 1.09% (A0, 411.9 mW) and 1.29% and 1.11% (B0, 417.8 mW)
   * - Supply over the row channel.  M1 and M2 rails, M5 and M6 straps at
       5.4 um and M7 at 21.6 um (10.8 um from run 014) reach every row piece, the grid check of run
       012 finds no pin or shape cut off on either net, and the straps take
       46 of 422 M6 tracks and up to 100 of 700 M2 tracks at each cut.
     - none
     - None needed.
     - Sign-off grid check, run 012, and ``review_channel_cuts.py``
     - no fault found
   * - Probe round trip of the far pairs at 0.8 ns.  The RTL gives 8 cycles
       (issue register, the partition's input, D, W and P stages and answer
       register, pair, chain and centre), equal to ``ROUND_TRIP``, within 9.
       Run 012's A0 sign-off timing at SS, moved to 0.8 ns, misses on 6 of
       the 12 far-pair hops, worst -21.6 ps (P3 into the pair adder) and
       -20.5 ps (west chain into the centre).  B0's round 1 ends at +12.0 ps
       WNS, with the far pairs' answers at +20.1 ps (P7) and +20.2 ps (P4)
       among its ten worst, on the flow's extraction.
     - none
     - B0 meets these hops only through its Vt swaps.  Its own sign-off
       timing, on the command's extraction, must pass the script before B0 is
       taken as closed.
     - ``review_round_trip.py``, run 012 sign-off timing and B0 round 1
     - no fault found at B0 on the flow's extraction
   * - Pin sides.  In run 012 every pin rule of the floorplan check passes.
       The change after run 012 (5023a01) moves the top's own scan ports
       (chains 192 to 215) to the die edge beside their ends, while the
       specification keeps them on the north edge over the centre column.
       On run 012's placement and chain order, that rule would put chains
       192 and 193 on the south and west edges and chains 208 to 211 and 215
       at x 408 to 459 um.
     - minor
     - The plan follows the change (Scan, clocks and clock gates), and the
       floorplan check holds each of those ports within 20 um along the
       edge of its end flop.  The specification's sentence on them stays as
       written.
     - ``check_floorplan.py``, run 013 (passes; run 012 fails it 41 times)
     - fixed in the plan and check
   * - The plan is out of date.  It gives a 21.6 um row channel, a 532.224 x
       332.640 um die, pair regions 6 um short of the centre column and APB
       ports above the result ports.  Run 012 has 27.0 um, 540.864 x
       338.040 um, a 126.144 um centre column, pair regions up to the column
       and the APB ports below the result ports.  The plan review's row on
       the row channel above also says 21.6 um.
     - minor
     - The plan's floorplan figures now follow run 012 and 013.
     - Floorplan settings and placed DEF, run 012
     - fixed

Findings from the testbench after sign-off
------------------------------------------

A probe of the testbench on the signed-off RTL found one case that the
specification had wrong.  The RTL was frozen, so the specification was
corrected and the testbench now runs the case.

.. list-table::
   :header-rows: 1
   :widths: 36 8 26 20 10

   * - Failing case
     - Severity
     - Fix or reason
     - Test or run
     - Status
   * - After a core reset with the APB bus idle, the configuration reload
       leaves as a request of its own.  An access that starts one or two
       ``pclk`` cycles later waits for it and then for its own request, 14
       or 13 cycles with ``pready`` low, where the interface specification
       allowed 12.  The plan's estimate of about 10 cycles counted one
       request, not two.  The testbench had never left the bus idle at that
       moment, so the reload alone was never sent.
     - minor
     - The interface specification (Order of accesses) gives 14 cycles for
       an access that starts while the reload is under way, and 12 for every
       other.  Letting such an access ride on the reload would need an RTL
       change.
     - Bench ``core_reset`` run (one idle cycle after ``CORE_STATE[0]``
       reads 0); it fails with the bound set to 13
     - specification corrected in release 1.0, fixed in release 1.1
       (below)

Review of the release 1.1 change
--------------------------------

Release 1.1 ends a configuration reload that is sent alone at the core's
acknowledge (revisions A1 and B1).  The change, the changed sections of the
interface specification (Order of accesses, Resets) and the plan's crossing
section were reviewed by an engineer who had no part in them, with only the
requirements and those sections at hand.  The review drove the patched RTL
with a directed testbench of its own at both core periods and four clock
phases: an access of each kind in each ``pclk`` cycle of the reload, a core
or APB reset in each cycle of the reload and of the access behind it, the
held-data rule, and the order of configuration writes and commands.  It
found no fault in the change itself (worst wait 11 cycles, every capture
equal to its launch, every OPEN with the configuration written before it).
Its findings and a point from the testbench work follow.

.. list-table::
   :header-rows: 1
   :widths: 36 8 26 20 10

   * - Failing case
     - Severity
     - Fix or reason
     - Test or run
     - Status
   * - With ``rst_n`` held low, an APB reset and an access in its release
       cycle: ``CORE_STATE`` reads 0 and a configuration write completes
       with ``pslverr``, because the APB side's synchronizer of the core's
       reset state was reset to "out of reset" by ``presetn``.  Also in
       release 1.0.
     - moderate
     - The synchronizer takes no reset, so it follows the core's reset state
       through an APB reset (RTL patch of A1 and B1; its two stages are two
       of the four registers that the ECO changes).
     - Bench ``both_reset`` run (APB reset inside a held core reset, then
       ``CORE_STATE``, three configuration writes and the probe query that
       shows the reload); it fails on release 1.0's RTL with ``register 01c
       reads 00000000``
     - fixed in A1 and B1
   * - A request whose toggle moves at the first ``pclk`` edge after
       ``presetn`` falls, or that is already on its way, is still served by
       the core after the fall (an OPEN, or a reload),
       where the Resets section said that only what the core had served
       before the APB reset stays.  Also in release 1.0.
     - moderate
     - The APB logic takes its reset at the second edge after ``presetn``
       falls and the core sees it a few core cycles later, so no design can
       drop a request already in flight.  The Resets section now gives the
       window.
     - Bench ``sweep_apb`` run (APB reset in each cycle of a write and of a
       reload; either outcome inside the window, the registers cleared and
       no reload after it)
     - specification corrected
   * - A configuration write that waits for the core when a core reset is
       seen completes with ``pslverr``, yet its value stays in the register
       and the reload takes it to the core.  The specification did not say.
     - minor
     - The Resets section says that the value stays and is reloaded.
     - Bench ``core_reset`` run (a write in flight at a core reset must read
       back its new value, and the next query uses it)
     - specification corrected
   * - The plan's crossing section still described release 1.0's reload and
       did not say why the reload may skip the hold.
     - moderate
     - The plan now gives release 1.1's reload, the 11-cycle worst wait and
       the reason: a false match from a core reset only ends the reload
       early, and the reset brings another reload.
     - Review's skew model (reset state one cycle behind the acknowledge):
       no lost or repeated configuration
     - corrected
   * - The bound of 12 has one cycle of margin (11 measured), and rests on
       the core answering a request within one ``pclk`` cycle.
     - minor
     - The plan states the assumption and its figure (about 9 core cycles,
       under 8 ns at either core period).
     - Bench ``core_reset`` run at 0.833 and 0.8 ns (waits 11, 10, 9, 8 in
       C0+1 to C0+4)
     - documented
   * - Parts of the reload text named internal events that the ports do not
       show.
     - minor
     - The reload is now given case by case from C0, the first cycle in
       which ``CORE_STATE`` reads 0.
     - Bench ``core_reset`` reload sweep
     - corrected
   * - With no idle cycle after ``CORE_STATE`` first reads 0, an OPEN goes
       with the reload while the core is still in its CLEAR after reset, and
       is refused with ``pslverr`` (found while writing the A1 testbench).
     - minor
     - As the command table gives.  The Resets section now says that
       ``CORE_STATE`` reading 0 is not yet IDLE.
     - Bench ``core_reset`` reload sweep (the refusal is allowed only within
       200 core cycles of the release, and OPEN is then given again)
     - specification clarified

