Tomintoul-HHA architecture
==========================

The heavy-hitter aggregator takes key and value tuples from the eight DDR5
scan engines of the query offload processor and reports the keys that occur
most often in a query.  Each reported key comes with a count that never
undercounts, an error bound, and the exact sum of its values since it was
admitted.  Every channel feeds its own partition, which hashes the key into a
count-min sketch and keeps the frequent keys in a space-saving table.  When the
query ends, the merge engine at the top walks the eight tables, probes every
key in all eight partitions, adds up the answers and streams the records out.

The block is built in ASAP7 in two levels.  ``hha_partition`` is hardened once
and placed eight times, and ``hha_top`` holds the merge engine, query control
and the APB registers.  Revision A0 runs ``core_clk`` at 1.20 GHz (0.833333 ns),
and B0 raises it to 1.25 GHz (0.8 ns) by a timing ECO on the frozen A0 netlist,
so the RTL is pipelined for 0.8 ns from the start.  The ports, registers, phases
and reset behaviour seen from outside are given in the interface specification,
which this document does not repeat.

The table size K is the sizing parameter ``TABLE_ENTRIES``.  It is 64 for now,
and the first synthesis sets it to bring the partition nearest 37,000 cells,
within the accepted range of 16 to 96.  The top does not override it.

Normal operation
----------------

Software writes the channel enable, the two thresholds and the query tag, and
then writes OPEN.  From then on every enabled channel accepts one tuple in
every cycle, so the block takes 8 tuples a cycle (9.6 G tuples/s at 1.20 GHz and
10 G/s at 1.25 GHz), whatever the keys and whatever K is.  A tuple updates one
counter in each of the four sketch rows and the table entry of its key, or, if
the key is not in the table and its sketch estimate is high enough, it takes
over an entry.

Once every enabled channel has sent its last beat, or software writes END, the
pipelines drain and the merge starts.  The merge engine reads each partition's
table in order and sends every valid key to all eight partitions at once.  Each
partition answers with its entry for the key, or with its partition minimum if
it does not hold the key, so the merged count is a plain sum of eight answers.
A key is reported by the lowest partition that holds it, if its merged count
reaches the output threshold.  The sketches and tables are then cleared and
the core returns to IDLE.

The count of an entry is an upper bound of the key's true count in that
partition, and count minus error is a lower bound.  For a key absent from a
partition the minimum is an upper bound, as shown under `Partition minimum`_.
Summing upper bounds over the eight partitions gives the never-undercount
guarantee for queries of fewer than 2^32 tuples.

Partition
---------

Pipeline
~~~~~~~~

A tuple passes through one pipeline that never stalls while the query is open.
Cycle 0 is the cycle in which the tuple sits in the input register.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Cycle
     - Work
   * - I0
     - 0
     - Input register, tag and end-marker check
   * - H
     - 1
     - Four H3 hashes of the key, each a 9-bit counter index
   * - S1
     - 2
     - Sketch read, one 128x64 bank per row, address registered at the macro
   * - S2
     - 3
     - Read data registered as it arrives, with no logic in front of the flops
   * - S3
     - 4
     - Forward the newest value of the same counter, add one, write back
   * - S4
     - 5
     - Estimate, the minimum of the four new counters
   * - M
     - 5
     - CAM match against the K entries, beside S4, and victim pick from
       registered state
   * - D
     - 6
     - Correction by the tuple one ahead, admission decision, key and valid
       bit loaded at the end of the cycle, payload read of the hit entry or
       the victim
   * - W
     - 7
     - Payload read data registered
   * - P
     - 8
     - Payload add and write, bucket and occupancy update, partition minimum
       update

The input stage drops beats whose tag differs from ``ctrl_tag`` and beats with
the end marker (``tdata[127]``), so only tuples of the current query enter H.
It records ``tlast`` only for a beat with the right tag.  ``tuple_tready``
comes from a register and is high in every cycle of OPEN until the last beat
has been seen.

Hash
~~~~

Each row r (0 to 3) uses an H3 hash.  Row r owns 64 constant 9-bit columns
Q[r][i] = bits [8:0] of splitmix64(64*r + i), for key bits i = 0 to 63, and the
row's index is the XOR of the columns of the key bits that are set.
splitmix64(x) is the first output of the SplitMix64 generator seeded with x
(splitmix64(0) = 0xE220A8397B1DCDAF).  The hash is a fixed XOR network of
about 32 inputs per index bit, done in H.

The 9-bit index selects the counter.  Bit [8] is the bank, bits [7:1] are the
word in the bank, and bit [0] is the half of the 64-bit word (0 for bits
[31:0], 1 for bits [63:32]).  Two examples for checking the hash:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Key
     - Row 0
     - Row 1
     - Row 2
     - Row 3
   * - 0x0000000000000001
     - 431
     - 195
     - 446
     - 472
   * - 0x0123456789ABCDEF
     - 86
     - 301
     - 429
     - 260

Sketch
~~~~~~

Each row holds 512 counters of 32 bits in two ``fakeregfile_128x64`` banks,
two counters a word, so a partition has eight banks.  A counter is written
through the macro's bit mask, which leaves the other half of the word alone.
The read in S1 and the write in S3 use the two ports of the bank, and the
write takes effect at the end of S3.

The read of a counter in S1 cannot see the writes of the two tuples ahead.  The
tuple two ahead writes in the same cycle as the read, and a read of an address
written in the same cycle counts as stale (the model and the forwarding logic
both treat it so).  The tuple one ahead writes a cycle later.  S3 therefore
keeps the new values of the last two writes of each row with their indices,
and takes the newer one that matches its own index before adding one:

.. code-block:: text

   cycle        t     t+1   t+2
   tuple n-2    S3w
   tuple n-1    S2    S3w
   tuple n      S1    S2    S3   takes n-1's value, else n-2's, else the read data

Three tuples in a row on the same counter (for example one key repeated)
therefore count 1, 2, 3 with no stall.  Counters saturate at 2^32-1, and a
saturating update pulses ``status_saturated``.

Every bank has its own clock gate, enabled in a cycle in which the bank is
read (by the tuple in S1) or written (by the tuple in S3).  Both are needed
because S1 and S3 of two tuples often address different banks of a row.  A
clear writes zeros to all 128 words of every bank in parallel and takes 128
cycles, during which ``status_clearing`` is high.

Table match and the two-cycle loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table holds K entries.  Keys and valid bits are in flops (the CAM), and
count, error and sum are in the payload macros.  Each entry's key register
has its own clock gate, because a key is written only on admission.

M compares the key with every valid entry and registers the one-hot match.  D
makes the decision, and an admission drives the clock-gate enable of the
victim's key register directly (the admit signal ANDed with the victim that M
picked), so the new key and valid bit are loaded at the end of D.  The match of
the tuple two behind, in the next cycle, already sees it.  This is the
two-cycle loop of match, decision and key write.  Its critical path, from the
match register through the decision into K clock-gate enables, is budgeted at
about 500 ps at the slow corner.

Only the tuple one ahead can have changed the table after the match.  If it
admitted its key into entry v, D corrects the match in two ways.  A tuple with
the same key becomes a hit on v, and a tuple that matched v (the key that was
just evicted) becomes a miss.  The match is never more than one-hot after the
correction.

Example with an empty table, a threshold of 0 and the keys A, X, A in
consecutive cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - Tuple
     - M
     - D
     - What happens
   * - A
     - 5
     - 6
     - Misses and picks entry 0, the lowest free entry.  It is admitted, and
       A is loaded into entry 0 at the end of cycle 6.
   * - X
     - 6
     - 7
     - Misses.  Entry 0 is ineligible as the victim of the tuple one ahead,
       so X picks entry 1.  The correction does nothing (X is not A), and X is
       admitted into entry 1.
   * - A
     - 7
     - 8
     - The match in cycle 7 sees A in entry 0 and hits.  The tuple one ahead
       admitted X into entry 1, which does not concern it, so A stays a hit
       and its count becomes 2.

With the keys A, A the second A misses in M (cycle 6), and D corrects it into
a hit on entry 0, because the tuple one ahead admitted the same key there.
If the key load came a cycle later, the third tuple of A, X, A would miss and
admit A a second time.

Victim choice and buckets
~~~~~~~~~~~~~~~~~~~~~~~~~

Every entry keeps the bucket of its count in flops, and each of the 64 buckets
has an occupancy counter of the valid entries in it.  The bucket of a count c
is c for c = 0 and 1, and otherwise 2*floor(log2 c) plus the bit just below the
leading one, which gives two buckets per octave:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bucket
     - Lowest count
     - Highest count (upper edge)
   * - 0, 1, 2, 3
     - 0, 1, 2, 3
     - 0, 1, 2, 3
   * - 4, 5
     - 4, 6
     - 5, 7
   * - 6, 7
     - 8, 12
     - 11, 15
   * - 2m (m from 1)
     - 2^m
     - 3 * 2^(m-1) - 1
   * - 2m + 1 (m from 1)
     - 3 * 2^(m-1)
     - 2^(m+1) - 1
   * - 18, 19
     - 512, 768
     - 767, 1023
   * - 62, 63
     - 2^31, 3 * 2^30
     - 3 * 2^30 - 1, 2^32 - 1

M picks the victim from registered state.  An entry is eligible unless an
update to it is in flight or it was just picked, that is unless it is the
match of the tuple in D, the victim of the tuple in D, or the entry that the
tuples in W or P update.  The rules are, in order:

1. If an eligible entry is free (not valid), the victim is the lowest-index
   free eligible entry, and the table minimum is 0.
2. Otherwise the victim is the lowest-index eligible entry in the lowest
   bucket that holds an eligible entry, and the table minimum is that
   bucket's upper edge.
3. With no eligible entry there is no victim, and the tuple is not admitted.

A miss is admitted when its estimate exceeds both the table minimum and
``ctrl_threshold``.  Taking the upper edge means that an admission evicts only
entries whose count is below the new estimate.  For example, with the lowest
eligible bucket at 19 (768 to 1023), an estimate of 800 is not admitted,
because it could evict a key counted 1023 that would then come back.

Eligibility keeps the victim away from every entry whose payload is still
being written, so the victim's bucket and payload are current when they are
read.  Because rule 2 looks for the lowest bucket that holds an eligible
entry, a table whose lowest bucket is busy still finds a victim in a higher
one.

Payload
~~~~~~~

The payload is held in two ``fakeregfile_64x64`` macros, one for count and
error and one for the 64-bit sum, with both ports on ``core_clk``.  Above
K = 64 both become ``fakeregfile_128x64``.  D reads the entry of the hit, or
the victim of an admission, W registers the data, and P writes the result:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Outcome
     - Count
     - Error
     - Sum
   * - Hit
     - count + 1
     - unchanged
     - sum + value
   * - Admission
     - estimate
     - estimate - 1
     - value
   * - Miss, not admitted
     - no write
     -
     -

Counts saturate at 2^32-1 and sums are kept to 64 bits.  A hit's read in D
misses the writes of the two tuples ahead in the same way as the sketch read,
so P forwards from the writes one and two ahead of the same entry.  P also
moves the entry to the bucket of its new count and updates both occupancy
counters.  An admission reads the victim's old count in the otherwise unused
read slot, for the partition minimum.

Partition minimum
~~~~~~~~~~~~~~~~~

The partition minimum is a running maximum, over the query, of two values:

* the estimate of every tuple that leaves D as a miss and is not admitted,
* the exact count of every entry at its eviction.

Hits never raise it.  It is updated in P and cleared with the table.

It bounds every key that is absent from the table.  Take such a key and its
last tuple in the query.  If that tuple was a miss that was not admitted, its
estimate counts every tuple of the key so far (the sketch never undercounts),
and there are none after it, so the minimum is at least the key's count.
Otherwise the key was in the table at its last tuple and has been evicted
since.  Its entry's count was an upper bound when it was evicted, and there
were no tuples of the key after it.  Either way the bound holds, whatever the
buckets chose, so the bucket structure decides only the quality of the result.

A single heavy key that hits all the time leaves the minimum low, which keeps
the error of keys absent from its partition small.

Walk and probe ports
~~~~~~~~~~~~~~~~~~~~

The two merge ports are used only in MERGE, when the tuple pipeline is empty,
so probes own the CAM compare and the payload read port.  Their latencies are
fixed (3 cycles for a walk read and 4 for a probe) and their answers are
registered, as the interface specification gives.

A walk read selects entry ``walk_index`` from the CAM flops in two levels of a
64-to-1 selection with a register between them, and returns its valid bit and
key.  A probe runs through the table stages:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Probe
   * - n
     - Request captured in the input register
   * - n+1
     - CAM match registered
   * - n+1 to n+3
     - Payload read of the hit entry, data registered at n+3
   * - n+4
     - Answer register: on a hit the count, error and sum, on a miss the
       partition minimum as count and error and a sum of 0

Top
---

Merge
~~~~~

The merge engine walks partition 0 from entry 0 to K-1, then partition 1, and
so on, issuing at most one walk read a cycle.  Each walk answer that carries a
valid key is broadcast as a probe to all eight partitions, so the merge sends
one probe a cycle at most.

The answers are added where they meet.  Pn and Pn+4 face each other across the
row channel, and a pair stage there adds their answers in a register (the pair
add).  Along the row channel two chain stages, one on each side of the centre
column, add the two pair sums of their side, and the response register in the
centre adds the two sides.  The eight hit bits ride along.  Counts and errors
saturate at 2^32-1 at every adder, and sums are 64-bit adds.  Walk answers take
the same pair and chain stages back, without the adders, so a key reaches the
probe issue register 7 cycles after its walk read was issued.

The response stage decides each key:

* it is dropped as a duplicate if a partition with a lower index than the
  walked partition also holds it, so each key is reported once,
* otherwise it passes if its merged count is at least ``OUTPUT_THRESHOLD``.

A passing record goes to a holding register, and the record already there
moves into the result FIFO with ``tlast`` low.  When the walk has retired
(every walk read and probe answered), the record in the holding register
moves into the FIFO with ``tlast`` high.  This places ``tlast`` correctly even
when the walk ends on duplicates, records under the threshold or a disabled
channel.  A query with no passing record sends nothing.

The result FIFO holds 16 records in the centre column.  A walk read is issued
only when the FIFO has a place for every record that may still arrive, that is
for every walk read in flight, for the holding register and for the new read.
A walk answer without a valid key, and a dropped or failing key, give their
place back.  When ``result_tready`` is low the FIFO fills and the walk stops,
and no record is lost.  The rule counts reads that may yet be dropped, so the
walk can run below one read a cycle, and the merge time is not a target.

The FIFO feeds the output stage at the north end of the east edge over a
registered link in the north channel.  The output stage holds the result
output register and three more records, and returns a credit to the FIFO for
each record sent, so ``result_tready`` only acts on the output stage and no
path crosses the die in one cycle from a port.

Probe round trip
~~~~~~~~~~~~~~~~

The probe round trip, from the probe issue register to the response register,
is 8 cycles, within the 9 that the architecture allows:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Register
     - Place
   * - 0
     - Probe issue register
     - Centre column
   * - 1
     - Partition input register
     - Each partition, after one cycle out on the probe bus
   * - 5
     - Partition answer register
     - Each partition, 4 cycles later
   * - 6
     - Pair sum
     - Row channel, between Pn and Pn+4
   * - 7
     - Chain sum
     - Row channel, beside the centre column
   * - 8
     - Response register
     - Centre column

The far pairs (P0 with P4 and P3 with P7) set this path, because their answers
travel about 200 um to the centre, and one cycle of the bound is left spare.
The testbench cannot see inside the top, so an assertion in the merge engine
holds every response to its issue cycle plus this latency.

Query phases
~~~~~~~~~~~~

Query control runs the phases of the interface specification.  Internally:

* OPEN raises ``ctrl_open`` and gives each partition its copy of the channel
  enable, the tag and the admission threshold, held until the query is done,
* DRAIN lowers ``ctrl_open`` and waits until every partition reports
  ``status_idle``,
* MERGE runs the walk until it has retired and the holding register is empty,
* CLEAR pulses ``ctrl_clear`` and waits until no partition reports
  ``status_clearing``.

The query is done when CLEAR has finished and the result FIFO and the output
stage are empty.  ``ctrl_clock_on`` is high in reset, DRAIN, MERGE and CLEAR,
so a disabled channel's partition is clocked to clear and to answer probes.
Because the enable is copied at OPEN, disabling a channel during a query never
stops a partition's clock with tuples in flight.

Crossing between the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB registers live in the ``apb_clk`` domain, and the core registers and
the core's copy of the configuration live in the ``core_clk`` domain.  Every
access that concerns the core (a configuration write, a command, a read of a
core register) goes over one request channel.  The APB side puts the request
in holding registers and flips a request toggle, and keeps ``pready`` low.  The
core acts on the request, puts its answer (read data, error) in holding
registers and flips an acknowledge toggle, and the APB side completes the
access.  The next request cannot start before the access completes, so
requests take effect in the order they complete.  A configuration request
carries the whole configuration (channel enable, both thresholds and the tag,
103 bits), so the write of any one register is one request.  The core also
flips a done toggle when a query is done, which sets ``IRQ_STATUS.done``.

Each toggle is received through an ``hha_sync`` and acted on only after it has
held its new value for three cycles of the receiving clock, with the peer's
reset state reading "out of reset" all along.  Each domain's reset state
crosses to the other domain through an ``hha_sync`` of its own.  A reset sets
the toggles of its domain to 0, and a toggle and the reset state can arrive a
cycle apart because they pass through separate synchronizers.  The hold makes
sure the receiver has seen the reset before it could act on a toggle that the
reset flipped.  While the peer is in reset, and during its own reset and the
first cycles after, a receiver realigns its copy of every toggle to the
synchronized value without acting on it.

Every transfer completes within a few ``pclk`` cycles.  An access that the
core takes holds ``pready`` low for 7 ``pclk`` cycles: one to launch the
request, one for the core's answer (the request is seen in the core within 3
core cycles and acted on 3 cycles later, well within one ``pclk`` cycle), two
through the acknowledge's synchronizer and three of hold, after which the
response register drives ``pready`` high.
After a core reset the APB side sends the programmed configuration once, as one
request.  An access that is already waiting carries it, but one that arrives
just after the reload has left alone waits for the reload and then for its own
request.  In release 1.0 (A0 and B0) the reload waited the three cycles of hold
like an access, and the testbench measured 14 cycles for an
access that starts one cycle after ``CORE_STATE[0]`` reads 0.  The reload
answers nobody, so release 1.1 (A1 and B1) ends it at the first match of the
acknowledge.  The hold guards against a false match when a core reset flips the
acknowledge toggle ahead of the reset state.  For the reload such a match only
ends it early, and the core reset that caused it brings another reload once the
core leaves reset, so nothing is lost.  The access behind it then waits at most
11 cycles (measured at both core periods), against the 12 that every access
has.  That margin of one cycle assumes that the core answers a request within
one ``pclk`` cycle: about 9 core cycles from the toggle's arrival to the
acknowledge, under 8 ns at either core period.  The APB side's synchronizer
of the core's reset state takes no reset in release 1.1, so after an APB
reset it shows the core as it is from the first cycle.

An access that the core has already acted on when an APB reset arrives stays
done, and one whose request the core has not yet acted on is dropped.  Either
way the reset itself issues nothing.

Resets
~~~~~~

Each reset enters through an ``hha_reset_sync`` in its own domain, with
asynchronous assertion and release after two edges.  All other flops reset
synchronously.  In the core, the synchronized reset reaches each partition
from a register at the top, which is timed like the other control ports.

Both resets must be held for at least 8 ``pclk`` cycles (80 ns).  The longest
need is the APB side seeing a core reset in time to realign: two ``pclk``
edges through the synchronizer and three of hold, plus one for the asynchronous
edge, are 6 cycles, and 8 leaves margin.  The core sees an APB reset within
about 6 core cycles.  80 ns is 96 core cycles, enough for the core's reset
registers and every pipeline.

The effects seen from outside are those in the interface specification.
Inside, a core reset returns the query control, the partitions and the core
registers to their reset state.  After release the core runs CLEAR and enters
IDLE, and the APB side reloads the configuration as soon as it sees the core
out of reset.  An APB
reset returns the APB registers, the request channel and ``irq`` to their reset
state and leaves the core alone, because the core realigns to the reset
toggles without acting.

Clocks, scan and clock gates
----------------------------

``core_clk`` is 0.833333 ns in A0 and 0.8 ns in B0, at SS, 0.63 V and 100 C,
with 5% OCV (10% on the fakeregfile macros, whose views are typical only), and
25 ps setup and 8 ps hold uncertainty.  ``apb_clk`` is 10 ns and asynchronous
to it.  The modes are ``func`` and ``shift``, and in ``shift`` both clocks run
at 10 ns with ``scan_en`` high.

Every flop is a scan flop, except the two flops of each reset synchronizer.
Chains hold at most 400 flops.  A partition has 24 chains, which hold up to
9,600 flops and so cover K = 96, and they carry about 300 flops each at
K = 64.  The top has 20 chains on ``core_clk`` and 4 on ``apb_clk``, so no chain crosses
domains.  Each partition's scan ports sit on the die edge beside its tuple
port.  The top's own flops lie in every channel, so each of its chains starts
and ends at the die edge that a straight wire reaches from its ends, and its
ports stand there level with its end flops (run 013).  The result FIFO's chains
keep the north edge above the centre column, 12 um from their ends, while the
chains of the west and east columns end on the south, west and east edges.

Clock gates are ``hha_clock_gate`` cells, with the test enable on
``test_mode``:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Gate
     - Count
     - Enabled when
   * - Partition root
     - 1 per partition
     - ``ctrl_enable`` or ``ctrl_clock_on``
   * - Sketch bank
     - 8 per partition
     - The bank is read in S1 or written in S3, or a clear is running
   * - CAM entry key register
     - K per partition
     - The entry is admitted into

The valid bits stay outside the entry gates, so a clear reaches them in one
cycle.

Timing budgets
--------------

Every path is pipelined for 0.8 ns at SS from the start, and A0 closes at
0.833333 ns with the margin and Vt headroom that B0 needs.  Port budgets scale
with the period.  The top's budgets outside the block are:

.. list-table::
   :header-rows: 1
   :widths: 28 22 25 25

   * - Interface
     - Outside the block
     - A0
     - B0
   * - Tuple inputs and ``tready``
     - 40%
     - 333 ps
     - 320 ps
   * - Result port
     - 50%
     - 417 ps
     - 400 ps
   * - APB
     - 50% of 10 ns
     - 5 ns
     - 5 ns
   * - Scan, in ``shift``
     - 50% of 10 ns
     - 5 ns
     - 5 ns

The tuple inputs run from the die pin straight to the partition's input
register, with no register at the top.  The top's share is a wire of about
12 um across the north channel (none for the bottom row), for which we allow
5%, so the partition sees 45% outside and keeps 55%.  ``tuple_tready`` is the
same in reverse.  Walk, probe, control and status ports are registered at
both ends.  The top's side carries the long wires to the centre (about 200 um
for the far pairs) and the pair adders, so it takes 60% and the partition
keeps 40%:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition port
     - Outside the partition
     - Inside, A0
     - Inside, B0
   * - Tuple inputs and ``tuple_tready``
     - 45%
     - 458 ps
     - 440 ps
   * - Walk, probe, control, status, ``rst_n``
     - 60%
     - 333 ps
     - 320 ps

The paths to watch are the CAM enable loop (about 500 ps), the sketch and
payload read data, which arrive late after the macro access and are therefore
registered with nothing in front, the probe bus to the far partitions, and
the pair and chain adders.

Floorplan
---------

The partition outline was first estimated from the planned cell count, as
below.  The outlines that the floorplan scripts give at 62% partition
utilization from the synthesized netlist are under `Die and channels`_.

Partition outline
~~~~~~~~~~~~~~~~~

We assume a mean standard-cell area of 0.15 um² for ASAP7, from 0.36 um² for a
scan flop (``SDFHx1``, 1.35 x 0.27 um) and about 0.10 um² for the other cells.
A partition of 37,000 cells with about 7,100 flops then needs about 5,580 um²
of cells, and 9,000 um² of row area at 62% utilization.

The macros are placed as follows.  The eight sketch banks (each 8.36 x 33.6 um)
stand in two columns of four along the west and east sides, 134.4 um tall,
with their pins (all on M4, on one long edge) facing the logic in the middle.
The two payload macros (each 8.36 x 28.0 um) stand back to back at the
row-channel end, near the probe pins, with their pins facing out.  The CAM
lies in the middle, between the match logic and the payload.  With a 2 um halo
the two bank columns take 2 x 12.36 x 138.4 = 3,420 um² and the payload pair
20.72 x 32 = 660 um².

The height is set by the bank columns, 134.4 um plus the halos and a band of
rows at each end for the pins, giving 144 um.  The area is 9,000 + 4,080 =
13,080 um², so the width is about 91 um and the outline 91 x 144 um.  The
floorplan script snaps it to the row and site grid.

Die and channels
~~~~~~~~~~~~~~~~

The partition comes out of its floorplan script at 92.448 x 145.8 um, and the
die at 540.864 x 338.040 um (1.6:1).  From west to east the die holds a
10.8 um strip, P0, an 11.7 um channel, P1, the 126.144 um centre column, P2, an
11.7 um channel, P3 and a 10.8 um strip on the east edge.  From south to north
it holds a 7.6 um strip for the south channels' port cells, the bottom row,
the 27.0 um row channel, the top row and the 11.9 um north channel.  The
centre column takes whatever width keeps the die at 1.6:1.

The vertical channels, the edge strips and the north channel are plain
channels of at most 12 um.  The row channel is not: it holds the pair and
chain adders and the control registers of all eight partitions, and every
merge net of one half runs along it.  At 12 um it overflowed at global route
by about 40,000 tracks even with the merge pins spread along the partition
edge.  At 21.6 um it routed in run 007, but once the top's logic had grown
global route overflowed there by 3,222 tracks, and at 27.0 um it routes
(runs 011 to 013).  Most of that width is wiring: its cells fill 14.5% of its
rows (run 012).

.. code-block:: text

  y=338.0 +---------------------------------------------------------------------+
          |  north channel: tuple, scan and APB ports, APB bus to the east edge  |
  y=320.8 |  +--------+  +--------+             +--------+  +--------+  +----+  |
          |  |   P0   |  |   P1   |   centre    |   P2   |  |   P3   |  |out |  |
          |  |   R0   |  |   R0   |   column    |   R0   |  |   R0   |  |put |  |
  y=175.0 |  +--------+  +--------+             +--------+  +--------+  +----+  |
          |  row channel: pair and chain adders, control registers             |
  y=153.4 |  +--------+  +--------+             +--------+  +--------+          |
          |  |   P4   |  |   P5   |             |   P6   |  |   P7   |          |
   y=60.0 |  |   MX   |  |   MX   | +---------+ |   MX   |  |   MX   |          |
          |  |        |  |        | |keep-out | |        |  |        |          |
    y=0.0 +--+--------+--+--------+-+---------+-+--------+--+--------+----------+
          0 10.8   103.2 114.9  207.4 226  306 324.9  417.3 429.0 521.4    532.2

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Placement
   * - Top row
     - P0 to P3 west to east in R0, tuple and scan pins on their north edges
   * - Bottom row
     - P4 to P7 in MX, tuple and scan pins on their south edges at the die edge
   * - Row channel
     - 27.0 um between the rows.  Each pair adder and the control registers
       of its two partitions lie along the whole partition edge, where the
       merge pins are.  The west and east chain adders share the region of
       the pair next to the centre column (P1 and P5, P2 and P6), and the
       pair regions reach the centre column.
   * - North channel
     - 11.9 um between the top row and the die edge, carrying the APB bus
       and the link from the result FIFO to the output stage
   * - Keep-out
     - 80 x 60 um at the middle of the south edge, under the centre column,
       for the chip's process monitor and thermal sensor
   * - Centre column
     - Between P1 and P2 and above the keep-out, holding the merge engine,
       the centre chain adder, the result FIFO at its north end, query
       control and the APB registers
   * - East strip
     - The output stage's region (skid and result register, about 780
       cells) beside P3 at the north end, with the result ports on the east
       edge beside it and the APB ports below them.  Its flops leave the
       region at the scan swap and are placed about 100 um west, in the
       north channel over the P2 and P3 gap (design review, Top floorplan
       as built)
   * - Edge strips by the tuple ports
     - Each channel's reset synchronizer and transfer tap, which gate
       ``tready`` and feed ``TUPLE_COUNT``, next to the channel's ports

Each partition has its walk, probe, control and status pins spread over the
whole edge that faces the row channel, inputs and outputs interleaved in
proportion and the clock at the middle.  Every partition has the same pins,
and MX mirrors only in y, so bit n of Pn and of Pn+4 face each other across
the channel and the pair adder takes its two inputs straight across.
``clk`` and ``rst_n`` enter on the north edge above the centre column, and
the top clock tree is balanced to the eight partition clock pins by the
insertion delay that the partition's timing view gives.  The tuple inputs are
timed from the mean clock arrival at the top's registers but captured inside
the partitions, so one or two buffers at each partition clock pin bring the
partition's registers to that mean.  Each takes the size from BUFx2 to BUFx8
and the threshold voltage (LVT or RVT) that brings the partition nearest the
mean, from about 20 to 45 ps at SS, first on estimated wires at the clock
tree stage and again on the routed, extracted wires (run 013).
Clocked earlier, the tuple inputs lose setup ps for ps; clocked a whole clock
buffer later, they need hold buffers at the top, which flat timing then
misses (run 011).  After routing, the port and hold buffers of the tuple
inputs take their LVT twins, which gives flat timing its last 3 ps.  Channel rows
narrower than 14 um get their tap cells by script, because every cell must be
within 30 um of one.

Nets across the channels
~~~~~~~~~~~~~~~~~~~~~~~~

East-west top nets can use only the row and north channels and the south
strip, because the partitions take M1 to M6 and M7 runs north-south.  A
channel of height h has h/0.036 tracks on M2, h/0.048 on M4 and h/0.064 on
M6, about 64 tracks per um, of which global routing counts three quarters as
usable.  The nets that must run along the row channel at the mouth of the
centre column are the far pair's sum (199 nets), the chain sum of the half
(about 200), the probe and control broadcasts (about 150), and the fan-out of
the control registers, which gather at the inner end of their region, about
550 to 650 in all by the count of run 007.  Against the 575 usable tracks of
a 12 um channel that does not fit, and against the 1,036 of 21.6 um it does.
The floorplan check repeats the count from the placed netlist at each cut
between partitions and fails at 75% of the raw tracks, and the global route
of the placed top is the real check.

Power and layers
----------------

Partitions route signals on M1 to M6 and carry their supply pins on M6.  The
top routes on M1 to M7, M7 crossing the partitions, and M8 and M9 carry the
top grid, fed from bump points at a pitch set by the drop budget.  Static IR
drop is within 2.5% of the supply per rail, shared as 0.8% inside a partition
and 1.7% at the top, because the drops of the two levels add.  The macros are
taken at 1.6 mW per ``fakeregfile_128x64`` and 1.0 mW per
``fakeregfile_64x64``, 14.8 mW per partition and 118.4 mW for the 80 macros
of the block.  The cell power comes from the activity of the workload run.
SLVT stays at or below 32% of the cells at each level, in A0 and B0.

The top's grid, as built: M1 and M2 rails and M5 and M6 straps at 5.4 um in
the channels, M7 straps of 0.544 um at 10.8 um over the whole die, and M8 and
M9 straps of 1.6 um at 10 um, each pitch holding one VDD and one VSS strap.
The eight partitions draw about 95% of the die's power through their M6 pins,
so the path from M9 down to those pins sets the drop: with M7 at 21.6 um and
M8 and M9 at 20 um the top dropped 2.11% (VDD) and 2.20% (VSS) with every M9
strap as a feed (run 013), over the top's share.  M8 and M9 carry no signal,
and M7 was 2.2% used by signals at global route (run 013), so the denser
straps cost no routing.  The top's supply pins are its bump pads: at each
bump site, a pin on every M9 strap of its net under the 16 um pad, VDD sites
on a 40 um square grid and VSS sites half a pitch away in both directions, so
that the chip's bumps, at 40 um per rail, land on the pins and sign-off feeds
the grid only there.  The generator's pins at the die edges are removed, so
the bumps are the only feed.  The flow's own estimate on the floorplan
(``make ir-estimate-top``: the partitions alone, at 49.83 mW each, on the
platform's wire values) gives 0.58% (VDD) and 0.71% (VSS) for this grid and
these pads (run 014).  On run 013's floorplan, fed over every M9 strap, it
gave 2.20% and 2.02%, where sign-off read 2.11% and 2.20%.

Size
----

The cell and flop counts by unit are estimates at K = 64, to be replaced by
the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Partition unit
     - Cells
     - Flops
   * - CAM keys, valid bits and compare
     - 10,000
     - 4,160
   * - Sketch pipeline, forwarding, adders, minimum, clear
     - 5,000
     - 500
   * - Walk selection
     - 4,000
     - 130
   * - Buckets and occupancy counters
     - 3,500
     - 830
   * - Payload read-modify-write and forwarding
     - 3,000
     - 450
   * - Victim pick, correction and decision
     - 3,500
     - 100
   * - Hash
     - 1,500
     -
   * - Tuple pipeline and input stage
     - 1,500
     - 700
   * - Probe answers, minimum, control and status
     - 1,500
     - 250
   * - Clock gates, macro wrappers and buffering
     - 3,500
     -
   * - Partition
     - 37,000
     - 7,100

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Top unit
     - Cells
     - Flops
   * - Result FIFO, holding register, output stage
     - 9,000
     - 3,700
   * - Pair and chain stages, answer and walk pipelines
     - 6,500
     - 2,000
   * - Merge engine
     - 2,500
     - 400
   * - Probe, walk and control fan-out
     - 1,500
     - 600
   * - Query control and core registers
     - 2,500
     - 700
   * - APB registers and crossing
     - 1,500
     - 500
   * - Clock gates, reset distribution and buffering
     - 1,500
     - 100
   * - Top
     - 25,000
     - 8,000

The block is then about 321,000 cells and 80 macros.  The top's 7,500 core
flops give about 375 a chain, close to the limit of 400, which the first
synthesis must confirm.

Each table entry costs about 300 cells (65 key and valid flops with their
compare, its share of the walk selection, its bucket and its part of the
victim pick).  K is set from the synthesized counts
below, which are filled in after the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - K
     - Estimated cells
     - Synthesized cells
   * - 16
     - 22,600
     - after the first synthesis
   * - 64
     - 37,000
     - after the first synthesis
   * - 96
     - 46,600
     - after the first synthesis

B0
--

B0 runs ``core_clk`` at 0.8 ns by timing ECO on the frozen A0 netlist.  RTL,
floorplan, macros, partition pins and the clock tree stay as they are.  Each
round may resize, swap Vt and buffer, is proved equivalent to the frozen
netlist and records WNS and TNS.  The instances touched in all rounds together
stay within 3% of each level's instances, counted against A0, and every name
and constraint stays the same apart from the period.
