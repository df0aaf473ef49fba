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
gates and the readout handoff. The cloned gates are in the flow again from
commit 3b0d00a, with the changes that the next review covers; the designed
tree is not.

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
       buffers). Fixed from commit 3b0d00a: the capture registers stay on
       clk_est's own leaves, clk_est is clocked one level higher, and a read
       registers' leaf gate that leads by less than 20 ps at placement takes a
       delay buffer ahead of it. Trial t14: lead 14.5 ps at SS and 9.5 ps at
       FF, hold 10.1 ps at FF (run r25).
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

Review of the clk_est move and the launch delay
-----------------------------------------------

The flow of commit 3b0d00a changes the tree beyond the read registers' feed:
the clk_est gate is clocked from the root buffer's net, leaf buffers above the
latest clk_dsp registers grow, and the SRAM taps may sit above a leaf gate with
a stronger tap buffer. This was reviewed once from the requirements and the
plan alone, with hand figures from the kit's Liberty and the platform's RC
settings, before the full run. The outcomes give the figures of trial t14 (run
r25) and of the full build (run r26).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Case
     - Severity
     - Outcome
     - Covered by
   * - DR-27
     - clk_est moves about 30 ps ahead while clk_ctl stays, so by the windows
       alone a clk_est and a clk_ctl register can lie 80 to 85 ps apart, and
       clk_dsp against clk_est 75 ps.
     - high
     - Not changed. The clk_est and clk_ctl pairs that cross lie within
       61.1 ps at SS in t14 (65.3 ps in t11), the clk_est reset register into
       clk_ctl's reset gathering; the worst pair of all is the handoff at
       64.3 ps.
       Moving the clk_ctl gate up a level too is the remedy if a pair comes
       near the limit.
     - ``make crossing-arrivals`` at SS and FF
   * - DR-28
     - Handoff hold at FF: the early and late derates below the common point
       take about 13 ps, more than the 8 ps that the FF/SS ratio leaves of a
       13 ps SS lead, and moving the gate raises the common point by a level.
     - high
     - The hold slack with sign-off's derates is what the own check reports
       for every capture register. It stayed within about 3 ps of the worst
       FF lead in the trials, so the flow aims at 20 ps of lead at placement.
       t14: 10.1 ps of hold at FF; release 1.1 (run r26): sign-off hold at
       FF +8.9 ps on ``pair_tag[0]`` to ``capture_tag[0]`` in both modes.
     - ``make clock-advance``, sign-off hold at FF in both modes
   * - DR-29
     - A delayed read registers' leaf gate may reach 338 ps at placement and
       route over 345 ps, and the trim of the latest registers runs before
       the delays.
     - medium
     - The delay buffer is sized from BUFx24 down so that the gate's
       registers stay under 338 ps; the read registers route at 288.3 to
       337.7 ps (t14). The routed insertion scatters by about 7 ps between
       near-identical trials, which is stated with the figure.
     - ``make clock-tree``
   * - DR-30
     - The trim keeps a size step if the latest register comes earlier, which
       can pull other registers earlier, widen skew and crossings and cut a
       macro's advance.
     - medium
     - The trim runs after the macro taps and a round that does not help is
       taken back. Skew, crossings and advances are measured after it:
       clk_dsp skew 53.3 ps, least macro advance 3.7 ps at SS (t14).
     - ``make clock-tree``, ``make clock-advance``,
       ``make crossing-arrivals``
   * - DR-31
     - A capture register moved to another leaf could take another bank's
       enable, and a macro tapped above a clone could lose one.
     - high
     - A capture register may move only to a leaf that reaches the clk_est gate
       through buffers alone, and none moved in t14. A macro tap is searched
       only on the way from a driving register up to the macro's own clock
       net, so a gated macro never finds a tap above its gate. Sign-off proves
       the final netlist; CI proves only the placed one (DR-23).
     - sign-off ``equiv``, ``rtl``, ``gatesim``
   * - DR-32
     - A BUFx4 tap buffer driving an SRAM clock pin (about 25 fF) with some
       wire can exceed 60 ps of slew at TT.
     - medium
     - Confirmed, open (``macro-clock-slew``). Sign-off's clock check
       measures the 19,554 register clock pins at TT (worst 38.0 ps in run
       r26) and no macro clock pin. Measured on run r26: the macro clock pins
       reach 128.3 ps at TT (148.4 ps at SS), 12 of 24 over 60 ps, where a
       BUFx4 tap buffer drives 40 to 111 um of wire. Sign-off's electrical
       check holds them within the SRAM views' 227 ps, and the views' tables
       are flat in clock slew.
     - ``make macro-clock-slew``, sign-off ``electrical``
   * - DR-33
     - A tap directly above a clone gains little advance, and the macros'
       hold need stays at 55 ps at FF, where advances shrink.
     - medium
     - Every macro is ahead of its earliest driving register at both corners
       (least 3.7 ps at SS, 7.2 ps at FF in t14), and the macro inputs keep
       hold cells, which the SRAM class counts.
     - ``make clock-advance``, ``make hold-classes``, sign-off hold at FF
   * - DR-34
     - The arrival table gives SS only, leaves out the macro clock pins and
       the clk_est port registers, which move with the domain.
     - medium
     - The crossing report gives both corners. Twiddle writes reach the
       macros through clk_dsp registers (``table_wdata``, ``table_addr_*``),
       so no clk_ctl register drives a macro pin. The clk_est ports are held
       by sign-off's port budgets.
     - ``make crossing-arrivals``, sign-off ``slack`` (port budgets)
   * - DR-35
     - The chains are restitched by leaf before the delay buffers, so a shift
       hop into a delayed leaf gate loses 12 to 21 ps of hold at FF.
     - low
     - Not changed. Shift hold is repaired in the ECO's shift passes, and
       sign-off times shift mode at FF: +8.9 ps at worst in run r26, on the
       handoff pair, not on a scan hop.
     - sign-off hold in shift mode at FF, ``make hold-classes``
   * - DR-36
     - The 30 ps gain of the clk_est move is assumed; the gate's longer
       output net could eat it, or a tree level could give 40 ps.
     - low
     - Measured: the gate's clock from 88.0 to 58.1 ps, and clk_est from 298.4
       to 373.1 ps (r24) to 267.5 to 310.1 ps (t14). The generated clock is
       defined on the gate's output pin, which keeps its name.
     - ``make clock-tree``, sign-off ``sdc``

Review of the macro clock branches
----------------------------------

The flow of commit 1c63d7c gives each SRAM clock a branch of its own: a small
tap buffer beside a tree buffer, a pin buffer beside the clock pin (one buffer
where the tap lies within 40 um), delay buffers ahead of the tap buffer, taps
taken from the lower half of the registers' chains or from tree buffers near
the pin, and an ECO pass that resizes the buffer at each pin on the extracted
routes. The change was reviewed once from the requirements and the plan alone.
The outcomes give the figures of release 1.2's build (run r28), whose final
database is byte-identical to trial t46 of run r27.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Case
     - Severity
     - Outcome
     - Covered by
   * - DR-37
     - Macro output hold at FF: a larger advance brings the read data earlier
       into the capturing registers, and the views' 218 ps clock-to-output is
       typical and flat in slew.
     - medium
     - Sign-off hold at FF on paths from macro outputs is at least +123.6
       ps in both modes (release 1.1: +113.9 ps), from
       ``capture_c1_b1_m0`` into ``u_channel_1/read_data_q[67]`` (run r28,
       the sign-off command's per-endpoint slack table).
     - sign-off hold at FF in both modes
   * - DR-38
     - Register-to-macro setup at SS: the macro's capture edge comes earlier
       by its advance over the launching register, up to about 85 ps.
     - low
     - Sign-off setup at SS into macro inputs is at least +134.1 ps
       (release 1.1: +202.4 ps), into ``capture_c1_b1_m1``'s write data, and
       from macro outputs +211.7 ps (release 1.1: +331.0 ps). Both rest on
       the typical-only views, which sign-off notes (run r28).
     - sign-off setup at SS
   * - DR-39
     - Macro input hold at FF: the ECO sets the advance at SS only, and the
       FF advance is 0.2 to 0.9 of it, so a trimmed macro can lose hold that
       its inputs' hold cells were sized for.
     - high
     - The trim runs in the func pass before its hold repair, and the two
       fast-corner passes repair hold after it. Sign-off hold at FF into macro inputs is at least +16.3 ps in both
       modes (release 1.1: +18.6 ps), into ``capture_c1_b0_m1``; the own
       check reads at least +20.1 ps at FF at every macro input (run r28).
     - sign-off hold at FF, ``make clock-advance`` at FF
   * - DR-40
     - The ECO's resize moves a wider cell in full rows and channels and
       reroutes its nets, so the advance and the pin slew move again.
     - medium
     - Seen in trial t44: a BUFx4 read at under 75 ps of slew at SS on the old
       routes came out at 93.9 ps at TT. The trim now tries BUFx6f and up and
       keeps the pin under 65 ps at SS; r28's pins are at most 47.6 ps at TT.
       Four buffers were resized, and DRC, routing and the floorplan check
       pass on the ECO's database. Sign-off's ``drc``, ``routing`` and ``placement`` pass on run
       r28.
     - ``make macro-clock-slew``, sign-off ``drc``, ``routing``, ``placement``
   * - DR-41
     - A short branch's tap buffer drives the pin, so its size loads the tree
       net directly, and the ECO may grow it.
     - medium
     - Short-branch tap buffers stay within BUFx4 to BUFx8 (0.54 to 1.20 fF)
       at the tree and in the trim. About 6 fF of taps put 7 ps on a subtree
       (run r27), so two grown taps on one net would cost about 1 ps.
     - ``make clock-tree``
   * - DR-42
     - Taps load the register tree: seven taps sit on
       ``clknet_2_2_0_clk_dsp`` and five on ``clknet_leaf_1_clk_dsp``, and
       upper taps cost the readout handoff's hold at FF.
     - medium
     - clk_dsp insertion 344.9 ps at SS, 5.1 ps inside the limit and 4.9 ps
       over the plan's aim (open, ``clock-insertion-aim``); skew 55.1 ps;
       handoff lead at FF 8.5 to 62.6 ps, own check hold +11.3 ps.
     - ``make clock-tree``, ``make clock-advance``
   * - DR-43
     - The readout's read registers take the working buffers' read data, so
       their setup starts at the work banks' clock pins, which now lie 34 to
       39 ps ahead of their registers, on typical-only views.
     - medium
     - Sign-off setup at SS into the read registers is at least +175.1 ps
       (release 1.1: +148.7 ps), on typical-only views (run r28).
     - sign-off setup at SS
   * - DR-44
     - Static IR drop at the new cells: pin buffers up to BUFx12f beside the
       macro pins, and two branch cells in the top row beside
       capture_c3_b0_m1, where release 1.1 peaked at 16.2 mV.
     - high
     - VDD 2.28% (15.9 mV; release 1.1: 2.31%) and VSS 1.84% (12.9 mV;
       release 1.1: 1.72%), both at the east end of a top-row segment beside
       ``capture_c3_b0_m1``, at the tree buffer ``clkbuf_5_14__f_clk_dsp`` and
       that macro's tap buffer (run r28). Within the 3% limit, but VSS rose:
       open in ``ir-drop-top-row``.
     - sign-off ``ir``
   * - DR-45
     - The macro clock pins' slew is checked at TT only, and the branch's
       internal pins (the pin buffer's input behind up to 270 um of wire) are
       not among the register clock pins.
     - medium
     - ``make macro-clock-slew`` gives SS and FF beside the TT verdict (at
       most 65.6 ps at SS and 38.1 ps at FF in r28). The branch's internal
       pins are held by sign-off's slew limit of 320 ps at every corner: the
       pin buffer's input of ``capture_c1_b0_m1``, behind 268 um of branch,
       is the block's worst pin at TT and FF (213.1 and 204.8 ps; run r28).
     - ``make macro-clock-slew``, sign-off ``electrical``
   * - DR-46
     - A tap on a gated net or another clock would stop or retime a macro's
       clock.
     - high
     - The candidates are the inputs of buffers and leaf gates on the walk
       from the macro's own registers up to the macro's original clock net,
       and of tree buffers that reach that net through buffers and leaf gates
       only, so every tap is on the macro's own clock above any leaf gate.
       Equivalence proves the clocks of all 19,554 registers and the
       6,152 macro inputs equal to the synthesized netlist, and the 24
       gate-level runs pass on the final netlist (run r28).
     - sign-off ``equiv``, ``gatesim``
   * - DR-47
     - On-chip variation on the separate branch: with an upper or nearby tap
       the common clock path ends at the tap, so the derates eat part of the
       advance (about 16 ps of capture_c1_b0_m0's 33.3 ps).
     - medium
     - The advance figures are without derates; sign-off's hold and setup
       carry the derates and the common-path credit. Every macro stays ahead
       at FF (6.0 ps and up) and the macro inputs keep hold cells.
     - sign-off hold at FF, ``make hold-classes``
   * - DR-48
     - The own skew and crossing checks read register pins only, so a macro
       read by another domain (the estimate banks into the packet port) is
       not among the crossing pairs.
     - medium
     - Not changed: the 80 ps crossing limit is judged on register pairs, and
       paths launched by a macro into another domain are timed by sign-off as
       related clocks. Sign-off passes setup and hold on every such path in both modes
       (run r28).
     - sign-off ``slack``, ``crossings``
   * - DR-49
     - Pulse width at the macro clock pins behind four-cell branches, and
       scan-mode hold on the new branches.
     - low
     - Sign-off's pulse-width check passes at every corner and mode (least
       slack 406.5 ps, at a register clock pin), the macros' minimum period
       passes with 819.6 ps to spare, and shift-mode hold at FF is +8.3 ps,
       on the readout handoff pair (run r28).
     - sign-off ``slack`` (pulse width), shift-mode hold at FF
   * - DR-50
     - The static drop slows the branch cells where it is largest: 16 mV is
       about 2.5% of the SS supply, some 2 ps of a 60 to 100 ps branch, which
       timing at the nominal supply does not see.
     - low
     - Not modelled. The advance figures have no margin for it, and every
       macro keeps at least 6.0 ps of advance at FF.
     - none

ECO 1 review
------------

ECO 1 (opcode 8, the identification read) was reviewed once from the
requirements, the plan, the interface specification and the change alone: the
interface text, the RTL patch and the way the ECO is made on release 1.2's
routed database. No fault was found in the RTL or in the ECO's steps, and two
in the interface text, which was then fixed. The outcomes give the figures of
the ECO's layout (run r30).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-51
     - Opcode 8 sent malformed: length 1 with one data word, length 0
       followed by two data words, bad parity, or bit 57 set with length 1.
     - low
     - None needed: ``header_bad`` is tested first, then ``length_allowed``
       (now length 0 for opcode 8) and ``length_match``, then
       ``opcode_known``. The answers are ``BAD_LENGTH``, ``BAD_LENGTH``,
       ``BAD_HEADER`` and ``BAD_HEADER``, each with no data word, as the
       status table orders them.
     - ``packets``: each malformed opcode 8 (lengths 1 and 0xFFFF, words
       before ``last``, bad parity, each reserved bit) against status, length
       and ``last``
   * - DR-52
     - Opcode 8 queued just before and just after a coefficient read of
       2,048 pairs.
     - low
     - None needed: the second request waits in the request buffer until
       ``request_done`` of the last pair, and the stream never touches
       ``word_select``. Opcode 8 goes from the header to ``STATE_WORDS``,
       the read to ``STATE_COEF_ISSUE``, chosen by the held opcode.
     - ``probe``: identification reads before and after a read of all
       2,048 pairs, with ``pkt_out_ready`` low 30% of the time
   * - DR-53
     - Two single-word opcode 8 requests back to back, then a status read.
     - low
     - None needed: the identification push wraps ``word_select`` from 3 to
       0, the next check loads 3 again, and the status read loads 0. Each
       request starts only after the previous ``request_done``.
     - ``packets``: six identification reads back to back among status,
       bad-length and bad-opcode requests, all queued before the first answer
   * - DR-54
     - ``rst_ctl_n`` alone while opcode 8 is open: header taken without
       ``last``, request queued but unanswered, header sent and data word
       still in the queue or the output register.
     - low
     - None needed: the cases take the paths of opcode 6. The packet is
       discarded through its ``last``, the queued request gets no response,
       and a response whose header left at or before C3 is closed by the
       abort word.
     - ``reset_ctl``: an identification request open at the reset and a
       response held at the reset, at one point each; the edge sweep uses
       status reads and writes, so an identification request is not swept over
       every edge (listed open)
   * - DR-55
     - Opcode 8 as the first request after ``rst_dsp_n``, ``rst_est_n``,
       ``rst_ctl_n``, ``rst_fe_n`` and the full reset.
     - low
     - None needed: ``word_select`` resets to 0 and the check loads 3, and
       opcode 8 reads no other domain. Ready stays low through the
       ``rst_dsp_n`` and ``rst_est_n`` holdoff for every request, because
       it cannot see the opcode, which is what the reset rules state.
     - ``reset_ctl``, ``reset_dsp``, ``reset_est``, ``reset_fe``: an
       identification read first after an added reset of each port;
       ``divsync``: first after a full reset (listed open: not after the
       power-up reset itself)
   * - DR-56
     - Opcode 8 with channel 3, address 0xFFFF and tag 0xA5.
     - low
     - None needed: the header is built from the parser's registered
       fields, so it echoes them with length 1, status ``OK`` and parity
       that makes the word's exclusive OR zero.
     - ``packets``: channels 0 to 3 with addresses 0, 1, a random one and
       0xFFFF, every response header compared
   * - DR-57
     - ``word_select`` in ``STATE_WORDS`` takes 0, 1 and 2 (status), 2
       (offset) and now 3 (identification), so no value is unreachable
       there.
     - low
     - None needed: ``push_last = word_select[1]`` is low at 0 and 1 and
       high at 2 and 3, and the data mux has an arm for each. Only opcodes
       6 to 8 enter ``STATE_WORDS`` and each loads ``word_select`` at the
       check.
     - the bench checks above; sign-off ``equiv``
   * - DR-58
     - The changed flops include some reached only through ``push_last``
       at ``word_select`` 3: queue ``entry0``/``entry1`` bit 64, executor
       ``state[2:0]`` and parser ``state``. A partial ECO would send the
       word without ``pkt_out_last`` and stall the port.
     - low
     - None needed: the stated method compares the next-state function of
       every flop. It finds these with ``entry*`` bits 40:0,
       ``status[1:0]``, ``response_length[0]``, ``word_select`` and
       ``frame_status[1:0]``.
     - sign-off ``equiv`` of the ECO's layout against the patched netlist
       (19,555 registers), ``frozen``
   * - DR-59
     - The rebuilt ``entry*`` cones also end the clk_dsp to clk_ctl status
       paths (bits 33:0, one clk_dsp period at real edges) and the clk_est
       offset paths. At SS clk_est arrives 269 to 313 ps, clk_ctl 315 to
       342 ps, so the offset bits need hold delay at FF.
     - low
     - None needed: repair runs at SS and FF in both modes on new and
       touched cells. That covers these endpoints and any offset hold
       buffer swept with the old mux. No crossing pair is added. In run r30
       the paths into the 96 rewired registers hold +28.4 ps at FF and
       +167.2 ps of setup at SS, and no delay buffer was needed.
     - sign-off ``slack`` at SS and FF in both modes, ``crossings``
   * - DR-60
     - New gates for the queue flops land in the east band beside the
       packet port's logic and the ``pkt_out_*`` pins.
     - low
     - None needed: the loads are existing queue flops, the output
       register and pins stay put. In run r30 the rows beside the queue were
       full, so legalization placed new cells up to 27.7 um from their
       targets, all in the channels of the east half beside the packet
       port's registers and the ``pkt_out`` pins.
     - sign-off ``frozen``, ``drc``, ``lvs``, ``slack``; the marked layout
       picture of run r30
   * - DR-61
     - A new register would need a scan chain, a clock leaf and crossing
       pairs.
     - low
     - None needed: the patch adds no register, since ``IDENT_WORD`` is a
       constant and ``word_select`` keeps two bits. No chain, leaf or tree
       changes.
     - sign-off ``frozen``, ``crossings``; ``make scan-shift`` and
       ``make scan-chains`` on the ECO's layout
   * - DR-62
     - The interface gives the identification values twice, in the table
       and as ``0x0000_0000_0301_CB04``. Its only value column is "Release
       1.3", so it does not say whether block code 0xCB04 stays fixed in
       later releases.
     - low
     - Fixed: the table alone gives the word, and says that the block code
       is the same in every release.
     - every bench run checks each identification word against the table
   * - DR-63
     - A release 1.2 block answers ``BAD_LENGTH`` to opcode 8 with length 0
       and one data word (1 word, length 0). The Identification section
       states without condition that it answers ``BAD_OPCODE``.
     - low
     - Fixed: release 1.2's answer stands once, in the ``BAD_OPCODE`` row,
       and the section points to the framing and reset rules without "below".
     - ``packets`` on release 1.2's RTL answers opcode 8 ``BAD_OPCODE``
       and fails the patched testbench

ECO 2 review
------------

ECO 2 (revision cells and spare cells) was reviewed once from the
requirements, the plan (the ECO 2 document), the identification section of the
interface specification and the change alone: the RTL patch, the spare plan,
the layout steps, the metal trial and the sign-off configuration. The review
found two faults of high severity, two of medium and one of low, all fixed
before the release. The outcomes give the figures of the ECO's layout (run
r31 and the release run).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-64
     - The patched copy applies only the RTL patch, so its testbench and
       model still expect minor revision 3 while the RTL answers 4, and
       every identification read of ``packets`` fails.
     - high
     - Fixed: the testbench and model patches expect minor revision 4.
     - bench run ``packets``; ``make eco2-function``
   * - DR-65
     - Revision bit 17 drives two pins (B2, B3) of one gate. Repair of the
       patch gave B2 a tie of its own, so a metal change that moves bit 17's
       loads to the high tie would leave B2 low and the bit at 0.
     - high
     - Fixed: the spares step puts every load that the patch wires to a
       revision tie back on that tie's net and removes the extra tie. The
       spare report fails a revision load that takes any other tie.
     - ``make spare-report``; the metal trial
   * - DR-66
     - The own checks count the 41 spare flops as registers and scan flops:
       41 registers without a clock arrival, 41 scan enables on a tie and 41
       scan flops on no chain.
     - medium
     - Fixed: the clock tree, scan enable and chain checks leave out cells
       named ``spare_*``, and the spare report checks that their inputs are
       tied.
     - ``make eco2-own-checks``
   * - DR-67
     - The configuration held no goals, the plan gave no bound for
       ``nets_rerouted``, and the first bound on added cells counted the 16
       used revision ties twice.
     - medium
     - Fixed: five goals, 826 cells added, 236 removed, none resized or
       moved, 872 nets rerouted, each derived in the plan.
     - sign-off ``goals``
   * - DR-68
     - The reach is measured to a cluster's centre, and cluster 15's flop
       stands 12 um from it, so four control registers outside the full
       channel are 26.7 to 28.1 um from the nearest spare flop.
     - low
     - Fixed in the plan: the reach is defined to the centre, and the widest
       cells now take the sites nearest it. A flop 12 um off the centre
       still serves a metal change within reach of its wires.
     - ``make spare-report`` (widest cluster)
   * - DR-69
     - Synthesis folds a revision cell's constant into the response
       multiplexer, and the revision can no longer be moved by metal.
     - high
     - None needed: both ties carry ``keep`` and synthesis sees them as
       cells without a function. The new netlist has 32 ties, each used
       one on a net into the multiplexer.
     - ``make eco2-cones`` (16 free cells used); the metal trial's
       equivalence check
   * - DR-70
     - The cone finder wires only the three bits that change from minor 3
       to 4, so the other 13 stay constants of the layout.
     - high
     - None needed: the revision cells' outputs are free inputs of the cone
       finder, so all 16 bits reach 32 changed registers (both response
       queue entries, bits 16 to 31) and each is wired to its cell.
     - ``make eco2-cones``; ``make spare-report`` (16 bits)
   * - DR-71
     - A cluster lands in a full row, in the IR spot beside
       ``capture_c3_b0_m1``, in a port band or in a macro halo.
     - medium
     - None needed: clusters take free sites only, outside the bands, the
       IR box and the rows' halos, and no start cell moves. The top of the
       channel between ``capture_c1_b0_m0`` and ``m1`` has no free site, so
       its 172 registers are allowed 45 um (pending ``spare-reach``).
     - ``make spare-report`` (keep-outs, reach); sign-off ``frozen``,
       ``placement``
   * - DR-72
     - A spare input left floating, or a spare output on a net.
     - medium
     - None needed: every spare input is on its cluster's tie net and every
       output is left without a net.
     - ``make spare-report`` (1,271 inputs tied, 533 outputs open);
       sign-off ``structure``
   * - DR-73
     - A spare flop on a clock net, or with its clock left floating.
     - medium
     - None needed: its clock is on the cluster's tie net, off every tree.
       The clock tree check of ``frozen`` counts each as an added register,
       and they stand under ``except``.
     - sign-off ``clocks``, ``constrained``, ``frozen``; ``make spare-report``
   * - DR-74
     - Hold at FF on the rewired revision bits.
     - low
     - None needed: a tie launches no path, and the paths into the 32
       rewired registers run from the word select. Both hold steps found no
       end short of the ECO's margin. A later metal change that moves a bit
       to 1 sensitizes other paths, so it needs its own timing run.
     - sign-off ``slack``; the metal trial's ``slack``
   * - DR-75
     - The spare flops upset the scan chains or their balance.
     - low
     - None needed: the spare flops stay out of every chain, so the chains
       and their lengths are release 1.3's.
     - ``make scan-shift`` and ``make scan-chains`` on ECO 2's layout
   * - DR-76
     - The structure check reports the spare cells' outputs as constant.
     - low
     - None needed: the outputs carry no net, and the structure check
       passed without an ``[[allow]]``. An entry that matches nothing would
       fail, so none is listed.
     - sign-off ``structure``
   * - DR-77
     - The metal trial moves the wrong bits. Minor revision 4 to 5 changes
       only bit 24 (revision bit 8), from low to high.
     - low
     - None needed: the trial moves bit 8's load to its high tie. The
       frozen check with ``base_layers`` found no change of cell, place or
       fill.
     - ``make eco2-metal-trial``

ECO 3 review
------------

ECO 3 (resets against requests) was reviewed once from the requirements, the
interface specification and the change alone: the RTL, testbench and model
patches, the cone finder's new settings, the layout steps, the sign-off
configuration and the documents. It found one fault of high severity in the
RTL, one outside the change, test gaps and wording. All were fixed before the
release but DR-79, which release 1.6 mends (ECO 4 review below).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-78
     - A coefficient read checked while clk_est's reset register is high is
       answered ``NO_DATA``, because the reset clears the coefficients' valid
       bit and the check tests it first. An arm or read that meets the reset
       while a probe is armed or an update runs gets ``BUSY``.
     - high
     - Fixed: the check tests ``est_reset`` before ``BUSY`` and ``NO_DATA``
       for both opcodes.
     - bench run ``reset_est`` (coefficient read sweep, ``NO_DATA`` at leads
       0 to 7 on release 1.4's RTL)
   * - DR-79
     - When a captured symbol is handed to an idle engine, capture idle and
       engine idle both read 1 for one clk_dsp cycle, so a twiddle write can
       be answered ``OK`` and written under that symbol.
     - high
     - Fixed in release 1.6 by ECO 4: capture idle stays 0 while the
       announcement waits for the engine.
     - bench run ``packets`` (hand-over sweep, release 1.6)
   * - DR-80
     - The twiddle sweep never checks a write after the reset's release, and
       no check reads the idle bits during a reset.
     - medium
     - Fixed where the ports reach it: a write held behind a status read at
       33 release edges in each phase, and a status read built during the
       reset. The cycle right after the release cannot be reached
       (``bench-twiddle-release-cycle``).
     - bench run ``reset_dsp``
   * - DR-81
     - A sweep can pass without hitting its window, and the arm sweep depends
       on its order: once a record is an ended one, a false record equals a
       legal one.
     - medium
     - Fixed: each sweep fails unless it sees both outcomes, and a record with
       one averaged symbol is restored before each arm.
     - bench runs ``reset_ctl``, ``reset_dsp``, ``reset_est``
   * - DR-82
     - The cone finder proved only the arm gate's wrapper, not the estimator
       that owns it.
     - low
     - Fixed: a clock gate's owner instance is proved.
     - ``make eco3-cones``
   * - DR-83
     - Documents: the engine is said busy until the last pair has left, but
       it is idle once the readout has read the last pair from memory; the
       fault table and goals paragraph were loose.
     - low
     - Fixed in the interface's Collisions table and the ECO 3 document.
     - 

ECO 4 review
------------

ECO 4 (hand-over of a captured symbol) was reviewed once from the
requirements, the interface specification and the change alone: the RTL
patch, the testbench sweep and the documents. The reviewer traced every
clk_dsp edge from the start beat at the FIFO's output to the readout's last
read and found each covered by one of the twiddle check's three terms, no busy
term that can stay high, and no other hand-over that a request check can
reach. The findings were in the documents and the testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-84
     - Other documents still said that the hand-over fault was open and not
       mended, and the release notes had no section for release 1.6.
     - medium
     - Fixed: DR-79 is closed, and the README and release notes describe
       release 1.6.
     -
   * - DR-85
     - The sweep places its writes and reads on one grid through two
       latencies that the RTL shows and the interface does not give. If
       that alignment were off by one clk_ctl period, another write could be
       taken as the one at the hand-over.
     - medium
     - Open (``bench-handover-guard``). A calibration at the ports, with a
       write and a read on the same grid at the engine's end of work, would
       close it.
     - bench run ``packets``
   * - DR-86
     - The write symbols do not check that the engine is idle at the
       hand-over. A previous readout still running would make every write
       ``BUSY`` in both releases.
     - low
     - Open (``bench-handover-guard``). The read symbols check it, and on
       release 1.5's RTL the sweep fails at the write at the hand-over.
     - bench run ``packets``
   * - DR-87
     - The search for the idle beats that put the last beat in a quarter
       ends without a message if none fits.
     - low
     - None needed: the placement is then off, and the check of the last
       beat's cycle fails the run.
     - bench run ``packets``
   * - DR-88
     - A start beat that is refused or meets a flush drops capture idle for
       one cycle though no symbol is taken, and the interface's new sentence
       on the idle bits was absolute.
     - low
     - The one-cycle drop stands, since a channel must then be enabled and
       the twiddle check is already ``BUSY``. The interface now says the bits
       cover a symbol from its accepted first beat until its last pair is
       read, or until it is cut, flushed or ended by a reset.
     -
   * - DR-89
     - The ECO 4 document gave wrong line counts for two patches and
       described the start window three times.
     - low
     - Fixed: counts from the patches, and the start window once in the
       fault table and once as an open row.
     -
