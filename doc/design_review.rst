Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases came from a later reading
of the same documents. Each row is a fault shown with a failing case, the fix
that the specification now carries, and the bench run or sign-off check that
covers it. Bench runs are named by their plusargs (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Channel 3 with CP 640 and roll-off 224 keeps its weighted prefix tail in
       a capture macro 250 um from the front end's adder, and the plan gave the
       pair no path back to it.
     - high
     - The window adder sits in each pair's capture logic. The write bus
       carries the weighted word and an add flag, and the local logic reads,
       adds and writes.
     - ``window`` (every channel at CP 640, roll-off 224, against the model)
   * - DR-02
     - At CP 96 with ``bur_ready`` low one cycle in four, the backlog grows by
       405 cycles a symbol, and after about 34 symbols pass 0 reads a buffer
       that the front end is overwriting.
     - high
     - A channel whose next buffer is not free at ``fe_start`` drops the whole
       symbol, counts it and skips its number in the tag. The interface states
       the 77% bound on ``bur_ready``.
     - ``backpressure``
   * - DR-03
     - ``rst_dsp_n`` alone clears the read pointer while the write pointer
       keeps counting, so the reader takes stale and unwritten beats.
     - high
     - A reset of one FIFO side is a flush: the writer keeps its pointer, the
       reader adopts the synchronized write pointer, and channels drop samples
       to their next ``fe_start``. Pointers return to zero only under both
       resets.
     - ``reset_dsp``, ``reset_fe``
   * - DR-04
     - A short ``rst_dsp_n`` during the boot twiddle load leaves
       ``pkt_in_ready`` high and the table with a hole. ``rst_ctl_n`` during a
       coefficient read leaves clk_est sending stale words.
     - high
     - Each domain's reset state is a register that the others read. A reset
       at either end of a transfer aborts both ends with ``ABORTED``.
       ``pkt_in_ready`` stays low while a needed domain is in reset.
     - ``reset_dsp``, ``reset_est``, ``reset_ctl``
   * - DR-05
     - Divider flops at the clock root capture ``div_sync`` about 200 ps away
       from the other clk_dsp port registers, which fails the port-register
       arrival bar.
     - high
     - ``div_sync`` is captured by an ordinary balanced port register, and the
       dividers load one cycle later with the phase advanced by one.
     - ``divsync``; sign-off clocks check
   * - DR-06
     - At 330 x 270 um the north and south bands take a quarter of the free
       area, and the channels reach over 90% density with halos.
     - high
     - Bands of about 3 um and the height moved into width: about 345 x 258
       um for the first floorplan.
     - placed-design check in CI; global-route congestion of each run
   * - DR-07
     - Pass p+1's first outputs were scaled before pass p's last group was
       measured, so a peak in the last group escaped.
     - medium
     - A bubble of at most four cycles at each pass boundary. Reads and writes
       have fixed, separate cycles in the frame.
     - ``peaks`` (a peak in the last group of each pass)
   * - DR-08
     - The clk_dsp to clk_est handoff has no logic between registers and fails
       hold at FF by about 1 ps. Every macro input needs 55 ps of hold.
     - medium
     - Hold is met by clock arrival: the handoff's clk_est registers are
       clocked at or up to 40 ps ahead of the read register, and macro clock
       pins 30 to 40 ps ahead of their driving registers.
     - fast-corner hold at sign-off; crossing-arrival report
   * - DR-09
     - The block exponent had no pins on the burst port.
     - medium
     - ``bur_tag`` carries channel, first, last, exponent and symbol number.
     - every stream run checks each tag against the model
   * - DR-10
     - An average started from zero gives 0.64 H after 16 symbols, and the next
       probe starts from the old coefficients.
     - medium
     - The first received window symbol loads the average.
     - ``probe`` (two probes in a row)
   * - DR-11
     - A length-counting parser loses framing on a short packet, an odd
       twiddle length writes half a word, and an unknown opcode gets no
       response.
     - medium
     - Framing by ``last`` alone, length checked at ``last``, reserved bits
       and parity in the header, whole words only, one response to every
       request.
     - ``packets``
   * - DR-12
     - Arm on a disabled channel, start an update, read status: the status
       response waits behind an update that never ends.
     - medium
     - Arms are acknowledged at once, updates while armed are rejected, and
       every response is bounded.
     - ``packets``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Two probe symbols leave with exponents 8 and 9, and the average of 6000
       and 3000 is wrong at either exponent.
     - high
     - One exponent is kept with the average, and each read-modify-write
       aligns the average or the new estimate to the larger exponent.
     - ``probe`` (symbol exponents differ by one)
   * - 2
     - A repeated or interrupted update turns coefficients back into estimates
       and reports success.
     - high
     - An estimates-valid flag: set when a probe completes, cleared when an
       update starts. An update without it gets ``NO_DATA``.
     - ``probe`` (repeated update), ``reset_ctl`` (update cut by a reset)
   * - 3
     - ``rst_ctl_n`` alone in the middle of a response or a request breaks
       framing with the fabric in both directions.
     - high
     - Packet-open flags that only a full reset clears: input is discarded
       through ``last``, and an open response is closed by an abort word.
     - ``reset_ctl``
   * - 4
     - Asynchronous reset assertion reaches running synchronous logic and the
       fabric's ready input without synchronization.
     - high
     - Resets are asserted and released at a clock edge through two-register
       synchronizers, and ready outputs come from registers.
     - every reset run; setup and hold of the reset paths at sign-off
   * - 5
     - A dropped symbol inside a probe window makes the estimator wait 128
       symbols, or average a data symbol.
     - medium
     - The window is the symbol numbers n to n+c-1 modulo 128, skipped numbers
       use up the count, and the number averaged is reported.
     - ``backpressure`` (a window partly dropped, and one dropped whole, which
       ends with none averaged and an update refused with ``NO_DATA``)
   * - 6
     - Scan capture clocks all three domains from clk_dsp with the dividers
       bypassed, which neither mode times.
     - medium
     - The shift-mode constraints leave ``scan_en`` free, so capture paths are
       timed and repaired with the dividers bypassed.
     - shift-mode hold at sign-off

Changes after the review
------------------------

The divided clocks were first planned as divider register outputs. They are now
clk_dsp through clock gates opened on every second and fourth edge, because a
register-output clock makes simulation take the new value of a clk_dsp register
at a shared edge where silicon takes the old one (the plan, Clocks). The test
enable of the gates replaces the scan clock muxes. The review of this change
follows.

Review of the changed clocking
------------------------------

The change to gated dividers, synchronized reset assertion and the macros'
clock advance was reviewed from the requirements and the plan alone. Each case
has a test or a timing check that runs on the design as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - DR-13
     - ``rst_ctl_n`` falls 1 ns after clk_ctl edge C0, the synchronized reset
       rises after C2, and a ready register reset from it still shows 1 at C3,
       where the packet port's registers clear, so a word taken at C3 is lost.
     - already handled
     - The sweep passes on the frozen RTL too, since the port registers and the
       framing flag survive the clk_ctl reset and count the word taken at C3.
       The port's valid and ready registers now clear one edge before the
       logic behind them (a third synchronizer register resets the logic), and
       the interface states the edges.
     - ``reset_ctl``, ``reset_dsp``, ``reset_est`` (each reset's falling edge
       swept over 80 points around a status read and a configuration write,
       and over readouts cut in each clk_dsp phase)
   * - DR-14
     - Sixteen chains of at most 1,000 flops cannot hold 19,555 scan flops.
     - wrong bound
     - The plan bounds each chain by its domain's balanced share, with the
       chains of a domain within 5% of each other, and the stitcher cuts each
       domain's strips by flop count.
     - the placed-design check (``scan_chains``), on the placed and final
       databases
   * - DR-15
     - Synthesis puts an inverter behind the QN of the readout's read register,
       so the handoff into clk_est holds a cell.
     - fixed in RTL
     - The read register holds the complement, so its QN drives the capture
       register's D with no cell between.
     - ``make handoff-paths`` on the synthesized netlist and the final database
   * - DR-16
     - An advance built at SS is about half as large at FF, so a macro 30 ps
       ahead at SS has about 15 ps at FF against 55 ps of derated hold, and a
       handoff capture register at 0 ps lead misses hold at FF by about 10 ps.
     - partly handled
     - The plan states both advances at both corners. The measured FF advance
       is not half the SS one (macros 8.1 to 113.6 ps at SS, 10.6 to 76.8 ps at
       FF). The macro inputs still take hold cells at FF (493 needed), and nine
       macros stay under 30 ps of advance at SS. The handoff nets take no hold
       cell, and the capture registers' lead alone gives their hold.
     - ``make clock-advance`` (advance and hold slack of every macro input and
       handoff register at SS and FF), ``make hold-classes``
   * - DR-17
     - The divider registers are clocked beside the first clk_dsp buffer,
       about 40 ps against 270 to 350 ps for the other clk_dsp registers, and
       the skew figure leaves them out.
     - fixed
     - The divider registers hang on a clk_dsp leaf within 10 ps of the median
       clk_dsp register, and the skew check counts them. Only the gate cells
       stay out.
     - ``make clock-tree``

Review of the cloned clock gates
--------------------------------

The clock attempts after release 1.0 cloned the bank gates into leaf gates
(runs r20 to r24) and, in run r21, also carried a designed trunk and H-tree.
That structure was reviewed once from the requirements and the plan alone,
with hand figures from the kit's Liberty and the platform's RC settings. DR-18,
DR-19 and DR-24 concern the designed tree alone; the others concern the cloned
gates and the readout handoff. Neither structure is in the flow now, which
keeps release 1.0's tree, so the outcomes below are those of the runs named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Case
     - Severity
     - Outcome
     - Covered by
   * - DR-18
     - Slew per level: with wire slew, the gate level's real wire (about 50 fF
       for 32 registers) and the divider gates on the root net, register
       clock pins reach 68 to 80 ps at SS against the 65 ps aim, and the
       budget's 305.3 ps becomes 325 to 334 ps. The budget rests on SLVT
       clock cells.
     - medium
     - Not fixed in the budget script. The builder's trees size for the slew
       aim; sign-off's clock-pin slew at TT binds.
     - sign-off ``clocks`` (slew at TT)
   * - DR-19
     - The designed tree starts the divided clocks one gate after the clk_dsp
       root with no shared trunk, about 60 to 70 ps (clk_est) and 82 ps
       (clk_ctl) later at SS, and crossing pairs reach about 120 ps against 80.
     - high
     - The designed tree was dropped. Its routed crossings read 91.8 ps at SS
       and 84.1 ps at FF (run r21). With the builder's tree over the clones the
       worst pair was 81.4 ps at SS (run r24), since the early capture
       registers pull clk_est apart.
     - ``make crossing-arrivals`` at SS and FF
   * - DR-20
     - Readout handoff: a capture clock buffer far from its group, or delay
       cells after it, can leave capture registers behind their read
       registers; an SS lead under about 13 ps leaves FF hold short.
     - high
     - Seen in runs r20 (a far tap gave 84 ps of slew and 0.4 ps short of hold
       at FF), r22 (a BUFx2 after the capture buffer left a group 56 ps late),
       r23 (90 ps of slew) and r24 (2.4 ps short of hold at FF with fed
       buffers). Open: this is why the cloned gates were not kept.
     - ``make clock-advance``, ``make handoff-paths``, sign-off hold at FF
   * - DR-21
     - Scan shift between leaves of different clones: up to 25 to 30 ps of hold
       delay at FF where a chain passes to a later leaf, more from the early
       capture registers. Ordering leaves from late to early would save most.
     - low
     - Not changed. The chains keep their nearest-first order by leaf, and
       shift hold is repaired with delay cells, which the hold-cell count
       shows under scan.
     - sign-off hold in shift mode at FF, ``make scan-shift``,
       ``make hold-classes``
   * - DR-22
     - Random start: clones of one gate can disagree for the first half cycle
       if the clock starts high, where the single RTL latch cannot.
     - low
     - No change; the registers concerned start random anyway and the runs
       reset first.
     - sign-off ``gatesim`` (24 of 24 from random starts and all ones, run r20)
   * - DR-23
     - Equivalence: the netlist that CI proves is the placed one, before the
       clones; whether the checker matches several cloned latches to one RTL
       gate is not shown.
     - medium
     - Sign-off's ``equiv`` and ``rtl`` checks proved the final netlist with the
       clones (runs r20, r23 and r24). CI proves only the placed netlist.
     - sign-off ``equiv``, ``rtl``
   * - DR-24
     - Double width on M6 and M7 (0.064 um) is an even multiple of the minimum
       width, which the deck's M6.W.3 and M7.W.3 forbid.
     - high
     - Applied only in run r21's dropped tree, which was not signed off. The
       builder's trees use their own rules, which routed clean.
     - sign-off ``drc``
   * - DR-25
     - Enables and test enables now fan out to every clone; the gating check
       keeps about 824 ps. Power moves the gating point to the leaves.
     - low
     - No change.
     - sign-off gating slack, ``electrical``, ``power``
   * - DR-26
     - Macro advance is set at SS but hold binds at FF, so the macro inputs
       keep hold cells that cost 65 to 87 ps of setup at SS.
     - low
     - Not changed; the macro inputs keep hold cells. Over the clones the
       advances were poorer than release 1.0's (nine macros under 0 ps, run
       r24).
     - ``make clock-advance``, sign-off setup at SS
