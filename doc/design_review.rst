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
