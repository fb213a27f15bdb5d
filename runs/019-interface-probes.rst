Run 019: probes behind the interface specification's reset and status figures
==============================================================================

The interface specification gained figures for what the ports show near the
two resets, for the wait of an access that the core takes and for the
partition's status outputs.  Before they went in we measured each one on the
RTL of revision A1 (release 1.0's RTL with the APB block's patch), with
probe benches written for the purpose in the simulator.  The probes are not
part of the project and were not committed, because the change was to the
documents alone.  They ran at zero delay with ideal synchronizers, pclk at
10 ns and the core clock at 0.833 and 0.8 ns, its phase against pclk swept
in steps of 0.1 to 0.2 ns.

Edge n is the edge at which a beat is transferred on the partition's tuple
port and edge m the edge at which ``ctrl_clear`` is captured.  Times near a
reset are in ``pclk`` cycles from the reset's edge, and a query's done is
the transfer of its last record, as the specification defines it.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Figure
     - Measured
     - Outcome
   * - ``status_last`` from edge n of the last beat until the clear
     - rises at n for a last tuple and for an end marker, falls at m+1, not
       raised by a wrong tag with ``tlast``
     - holds, "until the clear" now reads "to edge m+1"
   * - ``status_tag_error`` from n+1 to n+2
     - n+1 to n+2, with and without ``tlast``
     - holds
   * - ``status_idle`` low n to n+10 for a tuple, n to n+2 for a beat
       without one, m+1 to m+130 for a clear
     - the same for new, repeated, refused and evicting keys, wrong tags and
       end markers, and four clears
     - holds
   * - ``status_clearing`` m+1 to m+129
     - the same, four clears
     - holds
   * - An access that the core takes holds ``pready`` low for 7 cycles
     - 7 for each of 18 kinds of such access (configuration writes,
       commands, core register reads, in IDLE, OPEN and CLEAR), at 9 clock
       phases at each period, and 0 for the local ones
     - holds
   * - Done before the third edge after ``presetn`` rises sets no
       ``IRQ_STATUS.done``
     - never set before the third edge, but also lost up to 0.62 cycles
       after it, and set from the fourth edge on at every phase
     - holds as far as it went; the specification now adds that a done
       before the fourth edge may be lost
   * - Done less than 4 cycles before ``rst_n`` falls may be lost
     - lost up to 4.16 cycles before the fall (at one phase, at both
       periods), set from 4.17
     - did not hold; the specification gives 5
   * - ``CORE_STATE[0]`` reads 1 from 2 cycles after ``rst_n`` falls
     - last 0 for a setup phase beginning 1.24 cycles after the fall
     - holds, for the cycle in which the setup phase begins
   * - A request that leaves at the first edge after ``presetn`` falls is
       acted on within that edge plus 8 core cycles
     - phase changes 6.9 to 16.34 ns after the fall, 600 points, the
       latest exactly on the eighth core edge
     - holds

The loss before a core reset follows from the APB block.  The core's done
toggle moves 5 core cycles after the last record is taken, and the done
receiver commits it at the sixth ``pclk`` edge after that, once it has
passed the two synchronizer stages and the three cycles of hold.  A core
reset whose state reaches the receiver first drops it, so the window is up
to 4 ``pclk`` cycles plus 3 core cycles (4.25 cycles at 0.833 ns), which 5
covers.

Not probed: a query with no records whose done is the end of CLEAR, back to
back wrong tags, a clear while a tuple is in flight, and a request already
on its way before the first edge after ``presetn`` falls.  The synchronizers
had no metastability model, so on silicon each boundary can move by about a
cycle.
