Interface of the heavy-hitter aggregator
========================================

The block takes tuples on eight AXI4-Stream channels, one per scan engine, and
streams result records on one AXI4-Stream output once a query ends.  Software
configures and starts queries through an APB4 slave on its own clock.  This
document gives everything that can be seen at the ports and registers of
``hha_top`` and of the hardened partition ``hha_partition``.  The internal
pipeline is described in the plan.

Conventions
-----------

Every port of ``hha_top`` except ``pclk``, ``presetn`` and the APB signals is
sampled or driven on the rising edge of ``clk`` (SDC clock ``core_clk``).  The APB
signals, ``irq`` included, belong to ``pclk`` (SDC clock ``apb_clk``).  The two
clocks are asynchronous.  "Cycle" means a ``core_clk`` cycle unless stated.  A
transfer on an AXI4-Stream port happens at a rising edge where both ``tvalid``
and ``tready`` are high.  Counts and errors are unsigned 32-bit values and
saturate at 2^32-1, and sums are unsigned 64-bit values.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clk``
     - in
     - Core clock, 1.20 GHz in revisions A0 and A1 and 1.25 GHz in B0 and
       B1
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion
   * - ``tupleN_tvalid`` (N = 0 to 7)
     - in
     - Channel N offers a beat
   * - ``tupleN_tready``
     - out
     - Channel N accepts a beat
   * - ``tupleN_tdata[127:0]``
     - in
     - Beat payload, see the tuple format below
   * - ``tupleN_tlast``
     - in
     - Last beat of channel N for the current query
   * - ``result_tvalid``
     - out
     - A result record is offered
   * - ``result_tready``
     - in
     - The writer accepts the record
   * - ``result_tdata[191:0]``
     - out
     - Result record, see the record format below
   * - ``result_tlast``
     - out
     - Last record of the query
   * - ``pclk``
     - in
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - APB reset, active low, asynchronous assertion
   * - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``, ``pstrb[3:0]``
     - in
     - APB4 request
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - APB4 response
   * - ``irq``
     - out
     - Interrupt, a level in the ``pclk`` domain
   * - ``scan_en``
     - in
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - Test enable of every clock gate, 0 in functional mode
   * - ``scan_in[215:0]``, ``scan_out[215:0]``
     - in, out
     - Scan chains: bits 24n to 24n+23 belong to partition n, bits 192 to 211
       to the top's ``core_clk`` registers and bits 212 to 215 to its ``pclk``
       registers

``PPROT`` is not used and is not a port.

Tuple format
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of ``tdata``
     - Field
   * - [63:0]
     - Key
   * - [95:64]
     - Value, added to the key's sum
   * - [126:96]
     - Query tag
   * - [127]
     - End marker: the beat carries no tuple

A beat is accepted as soon as it is transferred, and never stalls the channel.
Its effect depends on its tag and marker:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Beat
     - Effect
   * - Tag differs from ``QUERY_TAG``
     - Discarded, ``tlast`` ignored, the channel's tag error bit is set
   * - Tag matches, marker 0
     - Counted in the sketch and the table; with ``tlast`` the channel has
       seen its last beat
   * - Tag matches, marker 1
     - Not counted in the sketch or the table; with ``tlast`` the channel
       has seen its last beat, which lets a channel with no tuples end its
       part of the query

Software must give consecutive queries different tags, so that a beat left
over from the previous query (held by a scan engine after a forced end, or
after a core reset) is discarded.

Result record
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits of ``result_tdata``
     - Field
   * - [63:0]
     - Key
   * - [95:64]
     - Count, an upper bound of the key's occurrences in the query
   * - [127:96]
     - Error bound: count minus error is a lower bound
   * - [191:128]
     - Sum of the values of the key since it was admitted, in the partitions
       that hold it

A key is reported at most once per query.  ``result_tlast`` is high on exactly
one record of a query that reports anything, the last one.  A query in which
no key reaches the output threshold sends no record, and its end is seen in
``IRQ_STATUS`` and on ``irq``.  The record order follows the merge walk: keys
of partition 0 first, in entry order, then partition 1, and so on.

Query phases
------------

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Phase
     - Code
     - Behaviour
   * - IDLE
     - 0
     - Waits for a command.  Every ``tready`` is low.
   * - OPEN
     - 1
     - Every enabled channel that has not seen its last beat holds ``tready``
       high in every cycle.  A channel that is disabled, or has seen its last
       beat, holds it low.
   * - DRAIN
     - 2
     - Every ``tready`` is low while the partitions' pipelines empty.
   * - MERGE
     - 3
     - The tables are walked and records are streamed.  Every ``tready`` is low.
   * - CLEAR
     - 4
     - The sketches and tables are cleared (at least 128 cycles).  Every
       ``tready`` is low.

OPEN ends when every enabled channel has seen its last beat, or when software
writes END.  Two channels that transfer their last beats in the same cycle
both count.  A query opened with no channel enabled ends at once.  MERGE ends
when the walk has retired and the last record has entered the result FIFO, and
CLEAR follows at once.  The query is done when CLEAR has finished and every
record has been transferred on the result port.  The core then returns to IDLE and sets
``IRQ_STATUS.done``.

Channel enable, both thresholds and the query tag are copied into the core
when a query opens, and these copies hold until the query is done.  A write to
those registers during a query takes effect at the next open.

APB registers
-------------

Addresses are byte addresses on ``paddr[11:0]``; bits [1:0] are ignored.  A
write honours ``pstrb`` byte by byte.  An access to an address not listed, or a
write to a read-only register, completes with ``pslverr`` and changes nothing.
Bits not listed read 0 and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 10 54

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CONTROL``
     - W
     - 0
     - [0] OPEN, [1] END, [2] CLEAR.  Reads 0.
   * - 0x004
     - ``CHANNEL_ENABLE``
     - RW
     - 0
     - [7:0] one bit per channel
   * - 0x008
     - ``ADMIT_THRESHOLD``
     - RW
     - 0
     - [31:0] a key is admitted to a table once its estimate exceeds this
   * - 0x00C
     - ``OUTPUT_THRESHOLD``
     - RW
     - 0
     - [31:0] a key is reported when its merged count is at least this
   * - 0x010
     - ``QUERY_TAG``
     - RW
     - 0
     - [30:0] expected tag; bit 31 reads 0
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] done
   * - 0x018
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] done, set when a query is done
   * - 0x01C
     - ``CORE_STATE``
     - R
     - 
     - [0] core in reset, as seen by the APB side
   * - 0x020
     - ``STATUS``
     - R, core
     - 0
     - [2:0] phase, [15:8] channel n has transferred its last beat with
       the query's tag since the last OPEN (END sets none)
   * - 0x024
     - ``ERRORS``
     - RW1C, core
     - 0
     - [7:0] partition n lost an increment of a sketch counter or an
       entry count held at 2^32-1, [15:8] channel n discarded a beat with
       a wrong tag
   * - 0x040 + 4n
     - ``TUPLE_COUNT`` n
     - R, core
     - 0
     - beats transferred on channel n since the last open, saturating
   * - 0x060
     - ``RECORD_COUNT``
     - R, core
     - 0
     - records transferred on the result port since the last open

``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero.

Registers marked "core" live in the ``core_clk`` domain.  All other
registers are held on the APB side.

Commands
~~~~~~~~

A write to ``CONTROL`` carries one command.  With no bit set it does nothing
and completes without error.  With more than one bit set it completes with
``pslverr``.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Command
     - Accepted in
     - Effect
   * - OPEN
     - IDLE
     - Copies the configuration, clears ``TUPLE_COUNT``, ``RECORD_COUNT`` and
       the last-beat flags, enters OPEN
   * - END
     - OPEN
     - Ends OPEN as if every enabled channel had seen its last beat
   * - CLEAR
     - IDLE
     - Runs CLEAR again and returns to IDLE, without setting done

A command given in any other phase completes with ``pslverr`` and changes
nothing.

Order of accesses
~~~~~~~~~~~~~~~~~

While the core is out of reset, every write to a configuration register or to
``ERRORS``, every write of one command to ``CONTROL`` and every read of a core
register is carried to the core and completes only when the core has taken it.
``pready`` is held low meanwhile, for 7 ``pclk`` cycles away from a
configuration reload or a reset and for at most 12 in every case, the reload's
cases included.  Accesses therefore take effect in the order in which they
complete, and a command always sees every configuration write that completed
before it.  Away from a reset, every other access completes with no wait
state, but for the case of the configuration reload below.  Among them are
those that the APB side refuses, which complete with ``pslverr``: an access to
an address not listed, a write to a read-only register, a write to ``CONTROL``
with several command bits, and, while the core is in reset, a command, a read
of a core register or a write to ``ERRORS``.

Configuration reload.  After a core reset the APB side carries the
programmed configuration to the core once, before any other request.  Let C0
be the first ``pclk`` cycle after the reset that, as the setup phase of a read
of ``CORE_STATE``, would return 0.  The cases below hold at both core periods:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Setup phase of the next access
     - Outcome
   * - In C0, an access that the core must take
     - The configuration travels with it as one request, and the access
       waits as any other
   * - In C0, a local access
     - Served at once; the reload leaves when the logic is next idle
   * - None in C0
     - The reload leaves alone in C0.  It answers no access, so it ends as
       soon as the core's acknowledge is seen, without the three cycles of
       hold that an access's answer waits for, in C0+4
   * - In C0+1 to C0+4, any access
     - Waits for the reload with ``pready`` low, then is served as if it had
       started after it: a local access completes at once (4 cycles in all in
       C0+1, one fewer for each later cycle), and any other goes to the core
       as its own request (11 cycles in all in C0+1, one fewer for each later
       cycle)
   * - From C0+5
     - As without a reload

A core reset that the APB side sees while the reload is under way ends it,
and the reload is sent again once the core leaves that reset.  An access
waiting behind it is then served as the Resets section gives for an access
during a core reset.  An APB reset abandons the reload with every other APB
activity, and no reload follows it (but see the Resets section for a request
already on its way).

Errata of release 1.0 (revisions A0 and B0).  There the reload held
``pready`` low for three cycles of hold after the acknowledge, like an
access.  An access with its setup phase in C0+1 waited 14 cycles in all (13
in C0+2, 12 in C0+3), and a local access 7 (6, 5 and so on).  And with
``rst_n`` held low, an access in the first cycle after an APB reset read
``CORE_STATE`` as 0, and a configuration write there completed with
``pslverr`` though it was stored.  Revisions A1 and B1 (release 1.1) end the
reload at the acknowledge, which restores the bound of 12 for every access,
and follow the core's reset state through an APB reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - A read of ``TUPLE_COUNT`` or ``RECORD_COUNT`` while it counts
     - The count of the transfers up to three cycles before the core cycle
       in which the read is served, because the counters sit behind three
       register stages
   * - A configuration write during a query
     - Stored; used from the next open
   * - END and the last beat of the last channel in the same query
     - The query ends once; END completes without error if the core was still
       in OPEN when it was served, else with ``pslverr``
   * - A write of 1 to ``IRQ_STATUS.done`` as a query becomes done
     - The new done event wins: the bit stays set
   * - A walk read and a probe on one partition in one cycle
     - Both are served; they use different resources
   * - A beat with a wrong tag and ``tlast``
     - Discarded, ``tlast`` has no effect

Resets
------

Both resets are asserted asynchronously and released through a synchronizer
in their own domain.  Each must be held low for at least 8 ``pclk`` cycles
(80 ns), which covers the synchronizers and handshakes of both domains.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Effect in its own domain
     - What the other domain sees
   * - ``rst_n`` alone
     - The query, the tables, the sketches and every core register return to
       their reset state.  Each ``tready`` falls asynchronously with the
       assertion, within two core periods, and every core register takes the
       reset at the third clock edge after it, so no beat is accepted by
       logic in reset.  ``result_tvalid`` falls with the assertion too.  After
       release the core runs CLEAR (128 cycles and a few
       more) and enters IDLE.  ``CORE_STATE[0]`` reads 0 from the start of
       that CLEAR, so a command given before ``STATUS`` shows IDLE can
       still complete with ``pslverr``.
     - The APB registers keep their values.  While the core is in reset,
       for every access whose setup phase begins 2 or more ``pclk`` cycles
       after ``rst_n`` falls, ``CORE_STATE[0]`` reads 1, a configuration write is
       stored and completes without error, a command, a core register read
       or a write to ``ERRORS`` completes with ``pslverr``, and an access
       waiting for the core completes with ``pslverr``.  A configuration
       write that completes so still leaves its value in the register, as
       one stored during the reset does.
       Once the core is out of reset the programmed configuration is
       carried to it again, once, as Order of accesses gives.  A query that
       became done less than 5 ``pclk`` cycles before ``rst_n`` falls may
       not set ``IRQ_STATUS.done``.
   * - ``presetn`` alone
     - Every APB register returns to its reset value, ``irq`` falls, and an
       access in progress is abandoned.  An access in the first cycles after
       release is held with ``pready`` low until the APB logic is out of
       reset, then completes normally.  ``CORE_STATE`` shows the core's
       reset state from the first access after the release, since the APB
       side follows it through its own reset (in release 1.0 it read 0 for
       one cycle, see the errata under Order of accesses).  A query that
       becomes done while ``presetn`` is low, or before the third ``pclk``
       edge after it rises, does not set ``IRQ_STATUS.done``, and one that
       becomes done before the fourth edge may not, so after an APB reset
       software reads ``STATUS`` to learn whether the query has ended.
     - The running query, the core configuration and the core registers are
       unchanged.  No command is issued to the core by the reset.  The APB
       logic takes the reset at the second ``pclk`` edge after ``presetn``
       falls and the core sees it a few core cycles later, so a request
       that was on its way when ``presetn`` fell, or that left at the first
       edge after, can still be served up to the first ``pclk`` edge after
       the fall plus 8 core cycles (under 17 ns), and then stays in effect.
       Any other is dropped.
   * - Both
     - As each alone
     - As ``rst_n`` alone

The tuple ports accept nothing while the core is in reset or in CLEAR, and the
APB port accepts nothing while its logic is in reset.

Partition interface
-------------------

``hha_partition`` is hardened once and placed eight times.  Every input is
sampled on the rising edge of ``clk`` and every output, ``tuple_tready``
included, comes from a register.  ``rst_n`` is synchronous, active low, and
already synchronized at the top.  ``K`` is the table size (``TABLE_ENTRIES``).
In the status rows, a beat is transferred at edge n and ``ctrl_clear`` is
captured at edge m.

.. list-table::
   :header-rows: 1
   :widths: 32 8 60

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and synchronous reset
   * - ``tuple_tvalid``, ``tuple_tdata[127:0]``, ``tuple_tlast``
     - in
     - Tuple channel, as at the top
   * - ``tuple_tready``
     - out
     - High from the second cycle after ``ctrl_open`` and ``ctrl_enable``
       are both high until the last beat is seen.  Low from the cycle after
       the last beat, and from the second cycle after ``ctrl_open`` or
       ``ctrl_enable`` falls
   * - ``ctrl_open``
     - in
     - The query is in OPEN
   * - ``ctrl_enable``
     - in
     - This channel's copy of the channel enable
   * - ``ctrl_clock_on``
     - in
     - Keeps the partition's root clock gate open (reset, MERGE, CLEAR)
   * - ``ctrl_clear``
     - in
     - One-cycle pulse: clear the sketch, the table, the minimum and the
       last-beat flag
   * - ``ctrl_tag[30:0]``
     - in
     - Expected query tag
   * - ``ctrl_threshold[31:0]``
     - in
     - Admission threshold
   * - ``status_last``
     - out
     - The last beat has been seen.  High from edge n of the last beat to
       edge m+1 of the next clear
   * - ``status_idle``
     - out
     - No tuple in the pipeline and no clear in progress.  Low from edge n
       to edge n+10 for a tuple and to edge n+2 for a beat that carries none
       (wrong tag or end marker), and from edge m+1 to edge m+130 for a
       clear
   * - ``status_clearing``
     - out
     - A clear is in progress.  High from edge m+1 to edge m+129
   * - ``status_saturated``
     - out
     - One-cycle pulse when an increment of a sketch counter or an entry
       count is lost because the value is already 2^32-1
   * - ``status_tag_error``
     - out
     - High from edge n+1 to edge n+2 for each beat discarded for its tag
   * - ``walk_valid``, ``walk_index[6:0]``
     - in
     - Walk read of entry ``walk_index``
   * - ``walk_rvalid``, ``walk_entry_valid``, ``walk_key[63:0]``
     - out
     - Valid bit and key of the entry, 3 cycles after the request
   * - ``probe_valid``, ``probe_key[63:0]``
     - in
     - Key probe
   * - ``probe_rvalid``, ``probe_hit``, ``probe_count[31:0]``,
       ``probe_error[31:0]``, ``probe_sum[63:0]``
     - out
     - Answer 4 cycles after the request: on a hit the entry's count, error
       and sum, on a miss the partition minimum as count and as error, and a
       sum of zero
   * - ``scan_en``, ``test_mode``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - in, out
     - Scan

A request present at the partition's inputs at edge n is captured at edge n
and its answer is driven from edge n+L to edge n+L+1 (L = 3 for a walk read,
4 for a probe).  Probes and walk reads are only issued in MERGE, when the tuple
pipeline is empty, and every cycle may carry one of each.

The root clock gate of a partition is open while ``ctrl_enable`` or
``ctrl_clock_on`` is high.  The top holds ``ctrl_clock_on`` high during reset,
DRAIN, MERGE and CLEAR, so a disabled channel's partition still clears and
answers every probe.
