Channelbill-USP release notes
=============================

What the release holds
----------------------

Release 1.6 is release 1.5 with ECO 4, which closes a window of one clk_dsp
cycle in which a symbol handed from the front end to an idle engine was
covered by no busy indication, so that a twiddle write checked then was
written under it (``doc/eco4.rst``). It answers minor revision 6
(``doc/interface.rst``, Identification). The ECO was made on release 1.5's
routed database with the placement, clock trees and pins held. Release 1.6 is
commit ae4361f; its later commits add the review, open rows, the recorded
figures, run records and documents. The repository keeps release 1.2's RTL,
testbench, constraints and layout scripts unchanged, and the patches and
layout scripts of ECOs 1 to 3. Each release is rebuilt from the commit::

    make signoff        # release 1.2's database, ECOs 1 to 4, sign-off of channelbill_eco4, own checks on its layout
    make signoff-eco3   # release 1.5's sign-off as it was: channelbill_eco3 and the own checks on its layout
    make signoff-eco2   # release 1.4's sign-off as it was: channelbill_eco2 and the own checks on its layout
    make signoff-eco1   # release 1.3's sign-off as it was: channelbill_eco1 and the own checks on its layout
    make signoff-base   # release 1.2's sign-off as it was: channelbill and the own checks on its database
    make handoff        # release 1.6's GDS, LEF, timing models, netlists, SPEF and SDC, each read back

``doc/integration.rst`` lists every view with its corner, mode and target.

Sign-off verdict
----------------

Commit ae4361f was rebuilt by one ``make signoff`` from a clean checkout with
an empty build folder and an empty HOME (run r36, 149 minutes). The final DEFs
of releases 1.2 to 1.5 in that build are byte-identical to run r34's, so
their verdicts stand for the ECO's start database. The sign-off command on
ECO 4's configuration gave::

    SIGNOFF PASS channelbill_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and all 14 of the project's own checks passed on ECO 4's layout.
``signoff run signoff/channelbill_eco4.toml --release`` on that build, from
the checkout with the recorded figures committed, gave::

    SIGNOFF PASS channelbill_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.6 is signed off. ECO 4 added 41 cells by the frozen figure (the
patch of 17, which repair partly rebuilt into 21 cells, 19 repair buffers and
the high tie of revision bit 9), swept 13, resized and moved no start cell and
routed 799 nets again, within its goals (53, 34, 0, 0, 880). Setup is +28.6
ps at SS and hold +7.1 ps at FF in both modes, as in release 1.5. Every other
figure that release 1.5 closed reads as it did or within 0.3 ps: clk_dsp
insertion 345.0 ps, skew 55.3 / 45.2 / 26.5 ps, crossing arrivals at most
62.2 ps at SS and 62.5 ps at FF, macro advance 14.3 to 49.4 ps at SS (15 of
24 in the plan's window) and 6.1 ps and up at FF, macro clock slew at most
47.6 ps at TT, IR drop 2.28% on VDD and 1.84% on VSS, power 152.9 mW, hold
cells 5,474, 0 DRC and routing violations, 12 of 12 bench runs with line and
branch coverage of 98.3% and 97.5%, mutants 93.3% and 90.0%, and 24 of 24
gate-level runs. ``make handoff`` and ``make crossing-report`` built and read
back every view of ECO 4's layout (2,230 crossing pairs, none over 80 ps; the
SDC read-backs count 41 unclocked spare flops, as intended).

Open items
----------

Every open item stands in ``signoff/pending`` with its figure and cause. None
of them fails a check of the sign-off command or an own check; each is an
aim of the plan beyond its checks, a limit of the hand-off views or a
testbench weakness.

Layout
~~~~~~

``clock-insertion-aim``
    The clk_dsp insertion is 345.0 ps at SS (run r36; 344.9 ps in runs r28 to
    r34): inside the 350 ps limit by 5.0 ps, and 5.0 ps over the 340 ps that
    the clock arrival plan aims at so that a release keeps margin against
    routing. The latest path runs through a zigzag of the builder's tree, an
    upper net (``clknet_2_0_0_clk_dsp``) of 339 to 348 um whose route and
    coupling moved its wire delay by 5 ps between trials (run r27). The macro
    taps load the upper nets, and a trunk rule of double width and spacing
    made the figure worse (371.7 ps).

``clock-advance``
    Six of the 24 macros are clocked less than the plan's 30 ps ahead of
    their driving registers at SS and three more than 40 ps (14.3 to 49.4 ps
    at SS, 15 in the window; run r36, 14 in run r34): the two capture_c3_b0
    macros at 14.3 and 17.5 ps, whose latest reaching tap stands beside their
    pins in the top row, four others 2.4 to 6.2 ps short, and three 3.2 to 9.4
    ps over. Every macro is ahead at FF (6.1 ps and up). The advance moves by
    up to 17 ps between the tree's estimate and the routes, and the ECO's trim
    by pin buffer size takes back part of it.

``ir-drop-top-row``
    The static drop on VSS rose to 1.84% (12.9 mV) from 1.72% in release 1.1,
    while VDD fell to 2.28% from 2.31% (runs r28, r30 and r32, within the 3% limit). Both
    are worst at the east end of a top-row segment beside capture_c3_b0_m1,
    where a clk_dsp tree buffer, that macro's tap buffer, input buffers and
    repair buffers crowd a row end that its rail feeds from the west. The
    plan asks that the branch cells raise no rail; the tap beside the pins is
    the latest that reaches those two macros, so the cells were not moved.

``spare-reach``
    96 of the 2,091 control registers are more than the plan's 25 um from a
    spare cluster, all in the top of the channel between
    ``capture_c1_b0_m0`` and ``capture_c1_b0_m1``, whose rows hold no free
    site above y 208 um. The farthest is 42.2 um away (run r32). The plan
    allows 45 um there, since ECO 2 moves no start cell.

Hand-off views
~~~~~~~~~~~~~~
``handoff-spef-corners``
    The SS and FF SPEF of the hand-off come from the kit's one set of
    extraction rules, so they differ only in 667 coupling values at the sixth
    digit and carry no RC corner between them (run r15).

``handoff-model-scan-out``
    The block's timing models lack the functional-mode bound on scan_out,
    because the model writer drops exceptions that end at a pin (run r15).

``handoff-shift-opensta``
    The stand-alone timer leaves 9,716 clk_est and clk_ctl endpoints untimed
    in shift mode, since it passes no clock through a clock gate whose test
    enable is held high; the shift SDC is read back in the router's timer
    instead (run r15).

Testbench weaknesses
~~~~~~~~~~~~~~~~~~~~

``bench-handover-guard``
    The hand-over sweep in the ``packets`` run places its checks by two
    latencies that the RTL shows and the interface does not give: status word
    0 carries the idle bits of the clk_ctl edge that puts its header on the
    port, and a write answered ``BUSY`` puts its header there two clk_ctl
    edges after its check. A change of that gap alone would shift every write
    by four clk_dsp cycles, which most likely fails the sweep but could name
    another write and pass. The sweep uses one channel and one fe_clk period,
    only its read symbols check that the engine is idle, and its closing write
    loads the table's own words.

``bench-start-window``
    The start window that release 1.6 also closes (capture idle fell two
    clk_dsp cycles after a channel took a start beat) has no sweep in the
    testbench. No request check can meet it, since the channel must be
    enabled to take the beat, and a status read sees only a latency that the
    interface does not bound. A probe simulation outside the testbench shows
    it, and shows it closed in release 1.6.

``bench-steady-state``
    The 77% bur_ready share is shown over six symbols at one channel only; the
    plan's margin at 77% is about 40 cycles a symbol, so a drop would take far
    more symbols than the time budget allows.

``bench-twiddle-release-cycle``
    A twiddle write whose check lands in the clk_dsp cycle after the engine's
    reset register releases cannot be made from the ports: the request port
    holds two words and ``pkt_in_ready`` stays low for several clk_ctl cycles
    after ``rst_dsp_n``, so the earliest check comes 37 clk_dsp cycles after
    the release. That cycle rests on the RTL (the idle register reads 1 in
    reset and is computed from the first cycle after it).

``bench-coefficient-read-in-update``
    A coefficient read during an update cannot be made from the port, since
    the next request is taken only after the update's response.

``bench-fifo-full``
    The front-end FIFO never fills from the ports, so a FIFO that ignored its
    full flag passes every run. clk_dsp reads ten times faster than fe_clk
    writes, and while clk_dsp is in reset the reader takes the writer's
    pointer and the channels drop samples up to the next fe_start, so beats
    written over are never read. Only an fe_clk faster than clk_dsp or a
    stopped clk_dsp could fill it, and the interface defines neither.

``bench-fifo-read-pointer``
    The FIFO's read pointer can only differ from the write pointer that was
    synchronized one cycle before when two beats land within one clk_dsp
    cycle, which needs fe_clk faster than clk_dsp. A reader that loads its
    pointer from the write pointer on every cycle therefore passes every run.

``bench-product-rounding``
    Setting bit 7 of a butterfly product sum cannot change any output, because
    the rounding term has no bits below 14 and the scaled result keeps bits 15
    and up. A SAT proof of the last product stage with free products and every
    shift shows the two equal, but the full multiplier is too large for the
    sign-off proof, so that mutant stays a survivor.

``bench-status-word-select``
    A status response whose word counter is loaded in the idle state instead
    of the check state is equal at the ports, because the parser holds the
    opcode and frame status from the last idle cycle through the check. A
    property proof (PDR) over the parser and executor from reset shows both
    counters equal in every cycle that sends a status word, so that mutant
    stays a survivor.

``bench-parser-opcode-known``
    In a mutant draw with seed 2 (not sign-off's), a parser whose opcode
    check takes every opcode as known survives, because the executor answers
    an unknown opcode ``BAD_OPCODE`` by its default branch when the frame is
    good. A PDR and induction proof over the parser and executor
    (``tests/cases/ident_opcode_proof.sh``) shows it equal at the ports, but
    sign-off's own proof cuts the instances, so it stays a survivor of that
    draw.

Thin margins
~~~~~~~~~~~~

These pass and stand in no list, but a chip integrator should know them.

- Hold at FF in both modes is +7.1 ps on the readout handoff
  (``u_readout/pair_tag[13]`` into ``capture_tag[13]``, runs r34 and r36;
  +8.2 ps in release 1.4 and +8.3 ps in release 1.2), the worst hold path of
  the block. The capture registers lead their read bits by 7.8 to 62.5 ps at
  FF, with no
  cell between. The pair lies
  inside the block, so no chip timing reaches it, but it is the first path
  that on-chip variation beyond sign-off's 10 ps hold uncertainty would break.
- The clk_dsp insertion is 5.0 ps inside its 350 ps limit (see
  ``clock-insertion-aim`` above).
- Hold at FF into the macro inputs is +16.3 ps (release 1.1: +18.6 ps), and
  two macros keep only 6.1 and 10.2 ps of clock advance at FF
  (``capture_c1_b0_m0`` and ``m1``), whose branches run 268 to 270 um from an
  upper tap.
- The pin buffer input of ``capture_c1_b0_m1``, behind 268 um of branch, sees
  213.1 ps of slew at TT and 204.8 ps at FF, the block's worst pin at those
  corners, within the 320 ps limit.
- Hold at the ``ds_in`` ports at FF is +30.5 ps in func and +27.2 ps in shift
  (run r30). The port budget allows an input 0 ps after the mean clock
  arrival.
- The SRAM timing views are typical only, so every macro arc at SS and FF
  rests on them with a 10% derate (see the integration notes, SRAM views).
- Power and IR drop rest on the workload run's activity averaged over the
  whole run and on the limits' power per macro, so they are estimates.

What changed from release 1.5
-----------------------------

ECO 4, twiddle writes at the hand-over
    Capture idle stays 0 while the front end's announcement of a captured
    symbol waits for the engine to count it. A twiddle write checked in the
    cycle of a hand-over to an idle engine is answered ``BUSY`` and nothing
    is written. It had been answered ``OK`` and written under the symbol,
    whose 2,048 pairs then came out wrong, when the cycle ended at a clk_ctl
    edge (one position in four of the last beat with an asynchronous fe_clk).
    Status word 0 no longer reads both idle bits 1 there.

ECO 4, the start of a symbol
    A start beat at a channel's input while the channel is enabled, and one
    that it accepts, count in its busy, so capture idle falls at the edge where
    the channel takes the symbol's first beat instead of two cycles later. No
    request check could meet that window, since the channel is enabled then.

How it was made
    The patched RTL was synthesized with the base settings, and the cone
    finder gave one changed register input (capture idle) and a patch of 17
    cells, which ECO 1's script put into release 1.5's final database with
    every start cell locked, sweeping 13 gates of the old cone; repair
    rebuilt part of the new logic (21 cells) and added 19 buffers. The metal trial's script then moved revision bit 8 to its low
    tie and bit 9 to its high tie. No start cell moved, and no spare cell was
    used.

Testbench and model
    The ``packets`` run sweeps twelve twiddle writes and eight status reads
    across the hand-over, with the last beat in each quarter of the clk_ctl
    period. It fails on release 1.5's RTL at the write checked at the end of
    the hand-over cycle and passes with the mend, and it fails unless it meets
    that cycle and sees both outcomes. The testbench and model expect minor
    revision 6.

Review
    The change was reviewed once from the requirements, the interface and the
    change alone (``doc/design_review.rst``, DR-84 to DR-89). The documents
    were brought in line; two weaknesses of the sweep stand open
    (``bench-handover-guard``).

Release 1.5
-----------

Release 1.5 is commit 431ee65, the start database of release 1.6. It was
rebuilt by one ``make signoff`` from a clean checkout with
an empty build folder and an empty HOME (run r34, 111 minutes). The final DEFs
of releases 1.2, 1.3 and 1.4 in that build are byte-identical to run r32's, so
their verdicts stand for the ECO's start database. The sign-off command on
ECO 3's configuration gave::

    SIGNOFF PASS channelbill_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and all 14 of the project's own checks passed on ECO 3's layout. The release
run (``signoff run signoff/channelbill_eco3.toml --release``), which releases
1.2 to 1.4 had, was not made for release 1.5: it takes as long as the run
above and would not have ended in the time left for the release. The
recorded figures are committed, so that run can be made on this commit.

Release 1.5 is signed off. ECO 3 added 38 cells by the frozen figure (the
patch of 24, 13 repair buffers and the high tie of revision bit 8), swept 32,
resized and moved no start cell and routed 842 nets again, within its goals
(73, 48, 0, 0, 930). Setup is +28.6 ps at SS and hold +7.1 ps at FF in both
modes (+8.2 ps in release 1.4, the same readout handoff pair). Every other
figure that release 1.4 closed reads as it did or within 1.1 ps: clk_dsp
insertion 344.9 ps, skew 55.1 / 45.2 / 26.8 ps, crossing arrivals at most
62.2 ps at SS and 62.5 ps at FF, macro advance 14.3 to 49.4 ps at SS and 6.1
ps and up at FF, macro clock slew at most 47.6 ps at TT, IR drop 2.28% on VDD
and 1.84% on VSS, power 152.9 mW, hold cells 5,474, 0 DRC and routing
violations, 12 of 12 bench runs with line and branch coverage of 98.3% and
97.5%, and 24 of 24 gate-level runs. ``make handoff`` and ``make crossing-report``
built and read back every view on that build (2,226 crossing pairs, none over
80 ps; the SDC read-backs count 41 unclocked spare flops, as intended).

What changed from release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 3, twiddle writes and rst_ctl_n
    The twiddle toggle no longer moves at the clk_ctl edge where
    ``rst_ctl_n`` first acts. It had written the next table word over table
    word 0 of both copies, so every later symbol on every channel was wrong
    until the table was loaded again, and no status bit showed it.

ECO 3, twiddle writes and rst_dsp_n
    An engine held in reset reads idle, so a twiddle write that meets
    ``rst_dsp_n`` is answered ``ABORTED`` (or ``OK`` once the reset is over)
    instead of ``BUSY``. Status word 0 bit 33 reads 1 during that reset, as bit
    32 already did.

ECO 3, arms and coefficient reads and rst_est_n
    The arm registers no longer load at the clk_est edge where ``rst_est_n``
    first acts, so a cut arm leaves the old probe record or, if the probe was
    armed, that probe ended by the reset. An arm or coefficient read that
    meets the reset is answered ``ABORTED``, never ``BUSY`` or ``NO_DATA``.

How it was made
    The patched RTL was synthesized with the base settings, and the cone
    finder gave five changed register inputs and a patch of 24 cells, which
    ECO 1's script put into release 1.4's final database with every start
    cell locked, sweeping 32 gates of the old cones; repair added 13 buffers.
    The metal trial's script then moved revision bit 8 to its high tie. No
    start cell moved, and no spare cell was used.

Testbench and model
    Each fault has a sweep in its reset run that fails on release 1.4's RTL
    and passes with the mends, and every sweep fails unless it sees both of
    its outcomes. The testbench and model expect minor revision 5.

Review
    The change was reviewed once from the requirements, the interface and the
    change alone (``doc/design_review.rst``, DR-78 to DR-83). The coefficient
    read's check was mended, and a fault of the base design was found and
    left open; release 1.6 mends it.

Release 1.4
-----------

Release 1.4 is commit 41d5157, the start database of release 1.5. It was
rebuilt by one ``make signoff`` from a clean checkout with an empty build
folder and an empty HOME (run r32, 95 minutes). Release 1.2's final DEF in
that build is byte-identical to run r28's and ECO 1's to release
1.3's, so both earlier verdicts stand for the ECO's start database. The
sign-off command on ECO 2's configuration gave::

    SIGNOFF PASS channelbill_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and all 14 of the project's own checks passed on ECO 2's layout, the spare
report among them. ``signoff run signoff/channelbill_eco2.toml --release`` on
that build, from the checkout with the recorded figures committed, gave::

    SIGNOFF PASS channelbill_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4 is signed off. ECO 2 added 698 cells by the frozen figure (the
patch of 118 with 7 of repair, and the 574 spares; the 16 unused revision
ties, whose outputs have no net, are not counted) and swept 109, resized and
moved no start cell and routed 799 nets again, within its goals (826, 236,
0, 0, 872). Every figure that release 1.3 closed reads as it did: setup
+28.8 ps at SS, hold +8.2 ps at FF in both modes, clk_dsp insertion 344.9
ps, skew 55.1 / 44.1 / 26.8 ps, crossing arrivals at most 62.2 ps at SS and
62.6 ps at FF, macro advance 14.3 to 49.3 ps at SS and 6.1 ps and up at FF,
macro clock slew at most 47.6 ps at TT, IR drop 2.28% on VDD and 1.84% on
VSS, power 152.9 mW, hold cells 5,474, 0 DRC and routing violations, 12 of
12 bench runs and 24 of 24 gate-level runs. The metal trials, not released,
moved one revision bit and all 16 by wires alone and passed the frozen check
with ``base_layers`` and the equivalence check. ``make handoff`` and ``make crossing-report`` built and read back every view on that build (2,228 crossing pairs, none over 80 ps; the SDC read-backs count 41 unclocked spare flops, as intended).

What changed from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2, revision cells
    The identification word's revision bytes (bits 16 to 31) come from 16
    revision cells, each a tie-high and a tie-low cell of which one drives the
    response multiplexer. Release 1.4 answers minor revision 4. A later
    revision of the layout, a metal-only one included, changes the revision
    by moving each changed bit's loads to the other tie of its cell, which
    stands beside them.

ECO 2, spare cells
    41 clusters of 14 cells (574 spares, 0.94% of the logic cells) stand in
    free sites over the logic channels: a tie-low cell, two each of
    ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1`` and ``OAI21x1``, one
    ``AO22x1``, one ``BUFx2`` and one scan flop ``SDFHx1``. Every input is on
    the cluster's tie-low net, a flop's clock included, and every output is
    open, so they serve no function until a metal change uses them. Every
    control register has a cluster within 20.2 um but the 172 in the top of
    the full channel between ``capture_c1_b0_m0`` and ``m1``, which are up to
    42.2 um away (``spare-reach``). Names start with ``spare_``. A metal
    change cuts a spare's inputs off the tie net and wires them to the
    signals, and a new state bit takes its clock from the nearest leaf.

How it was made
    The patched RTL was synthesized with the base settings, and the cone
    finder, with the revision cells' outputs as free inputs, gave 32 changed
    registers (both response queue entries, bits 16 to 31) and a patch of
    118 cells, which ECO 1's script put into release 1.3's final database
    with every start cell locked, sweeping 109 gates of the old cones. A
    second step put the spares and the unused revision ties on free sites
    and routed their tie nets; no start cell moved. Two metal trials on a
    copy of the result, not released, moved one bit (minor 4 to 5) and all
    16 bits by wires alone, and each passed the frozen check with
    ``base_layers`` and the equivalence check against the RTL resynthesized
    with the new revision.

Testbench and model
    The patched testbench expects minor revision 4, sweeps an identification
    read and its response over every edge around each reset, and sends an
    identification read as the first request after the power-up reset,
    which closes release 1.3's two identification weaknesses.

Review
    The change was reviewed once from the requirements, the plan and the
    change alone (``doc/design_review.rst``, DR-64 to DR-77). Five faults
    were fixed, among them a revision bit whose second load had been given a
    tie of its own by repair.

Release 1.3
-----------

Release 1.3 is commit 561a493, the start database of release 1.4. One ``make
signoff`` from a clean checkout (run r30) gave SIGNOFF PASS on
``channelbill_eco1`` (28 passed; lock not applicable in the clone) and all
thirteen own checks passed; the release run on that build gave SIGNOFF PASS
with 30 passed. Its timing, clock, IR, power and hold-cell figures are those
that the sign-off verdict of release 1.4 gives, which held them. Run r32
rebuilt its final DEF byte for byte, and ``make signoff-eco1`` repeats its
sign-off.

What changed from release 1.2
-----------------------------

ECO 1, identification read
    Opcode 8 answers ``OK`` with one data word (block code 0xCB04, major
    revision 1, minor revision 3), ignores and echoes the channel and address
    fields, and allows length 0 only. ``BAD_OPCODE`` is now opcode 0 or 9 to
    15. The RTL change touches the packet parser's length check and the
    executor's check state and word select, and adds no register.

How it was made
    The patched RTL was synthesized with the base settings, and the 96
    registers whose next state changed were found by simulating both netlists
    and the layout's from the same random values, with SAT proofs of every
    match. Their cones, cut wherever the layout already has a net with the
    same function, gave a patch of 351 cells, which went into release 1.2's
    final database with every start cell locked. The gates that only the old
    cones used (312) were swept, repair sized and buffered only the new cells,
    the touched nets were routed again incrementally, and hold at the rewired
    ends was checked at FF in each mode (no buffer needed). Four trials led
    there (run r29): matches taken by value alone were false where the
    values are rare (setup -213 ps, six registers not equivalent), repair's
    legalizer moved a start cell, and a cut taken from a far copy of a net
    broke the slew limit.

Testbench and model
    The patched testbench keeps every existing check as it was, but for the
    two whose outcome changed (opcode 8 leaves the ``BAD_OPCODE`` list, and
    opcode 8 with length 2 is ``BAD_LENGTH``), and adds identification checks
    to every run. The model gives the identification word and its request and
    response.

Review
    The change was reviewed once from the requirements, the plan and the
    change alone (``doc/design_review.rst``, DR-51 to DR-63). Two faults in
    the interface text were fixed.

Release 1.2
-----------

Release 1.2 is commit 1c63d7c, the start database of release 1.3. One ``make
signoff`` from a clean checkout (run r28) gave SIGNOFF PASS (27 passed; lock
not applicable in the clone) and all thirteen own checks passed; the release
run on that build gave SIGNOFF PASS with 29 passed. Its figures: setup +28.8
ps at SS, hold +8.3 ps at FF in both modes (the readout handoff), clk_dsp
insertion 344.9 ps, crossing arrivals at most 62.2 ps at SS and 62.6 ps at
FF, macro clock slew at most 47.6 ps at TT, IR drop 2.28% on VDD and 1.84% on
VSS, power 152.9 mW, hold cells 5,477 (SRAM class 1,175). Run r30 rebuilt its
final DEF byte for byte, and ``make signoff-base`` repeats its sign-off.

What changed from release 1.1
-----------------------------

SRAM clock branches
    Each SRAM clock pin is driven by a pin buffer beside it, fed through a
    small tap buffer beside the tree buffer whose input net it taps, or by
    one buffer where the tap lies within 40 um. The taps are chosen with the
    whole branch measured, from the lower half of the driving registers'
    chains or from tree buffers near the pin, and the ECO resizes the buffer
    at each pin toward 35 ps of advance on the extracted routes (``doc/plan.rst``,
    macro clock plan; run r27). The macro clock pins fell from up to 128.3 to
    47.6 ps of slew at TT, and the advance from 3.7 to 79.5 ps (3 of 24 in the
    window) to 14.3 to 48.7 ps (14 of 24).

Readout handoff at FF
    The launch delay and the capture moves hold 15 ps of lead at FF beside
    20 ps at SS, since the tag pairs lose most of their lead at FF. The worst
    handoff hold at FF is +8.3 ps in sign-off (release 1.1: +8.9 ps) and
    +11.3 ps in the own check (release 1.1: +10.1 ps); between trials it
    scattered from +3.1 to +11.3 ps with the taps (run r27).

Late leaves
    The first round of leaf-buffer growth is kept unless it costs 2 ps at
    placement. Taking it back over 0.9 ps had left routed insertion 9 ps
    later (run r27).

Own checks
    ``make macro-clock-slew`` holds every macro clock pin to 60 ps at TT and
    joins ``make own-checks``; it fails on release 1.1's layout (12 of 24
    over). ``make macro-clock-table`` and ``make clock-path-levels`` give the
    figures behind the plan's macro clock table and the insertion's causes.

Review
    The branches were reviewed once from the requirements and the plan alone
    (``doc/design_review.rst``, DR-37 to DR-49).

Release 1.1
-----------

Release 1.1 is commit eeb6b1e. One ``make signoff`` from a clean checkout
(run r26) gave SIGNOFF PASS (27 passed; lock not applicable in the clone) and
all twelve own checks of the time passed; the release run on that build gave
SIGNOFF PASS with 29 passed. Its figures: setup +39.2 ps at SS, hold +8.9 ps
at FF in both modes (the readout handoff), clk_dsp insertion 340.9 ps,
crossing arrivals at most 64.3 ps at SS and 63.0 ps at FF, IR drop 2.31% on
VDD and 1.72% on VSS, power 152.6 mW, hold cells 5,345 (SRAM class 1,262).
Its open layout rows were the 340 ps insertion aim (340.9 ps), the macro
advance (nine macros under 30 ps, down to 3.7 ps) and the macro clock slew
(12 of 24 pins over 60 ps at TT, up to 128.3 ps), which release 1.2's own check
``macro-clock-slew`` fails. What it changed from release 1.0:

Clock tree
    Every bank clock gate is cloned per 32-register cluster under the
    builder's tree, which removes the three levels of each gate's own tree
    (runs r20 and r24). The clones brought the readout's read registers
    about 50 ps earlier, so the three related clocks were planned together
    (``doc/plan.rst``, clock arrival plan): the clk_est gate takes its clock
    from the root buffer's own net, one level above the builder's choice,
    which moves clk_est about 30 ps ahead, and the capture registers stay on
    clk_est's own leaves. A read register's leaf gate whose lead falls short
    of 20 ps at placement gets one delay buffer ahead of it. The leaf buffers
    above the latest registers are grown where that brings them earlier, and
    each macro takes a tap through a leaf gate of its driving registers' tree
    (runs r25 and r26). clk_dsp insertion fell from 395.5 to 340.9 ps at SS,
    clk_dsp skew from 73.2 to 53.3 ps, and hold cells from 7,480 to 5,345
    (the SRAM class from 3,266 to 1,262).

Port hold
    The ECO runs a hold pass per mode with the fast corner alone after the
    shift and func passes, with delay buffers at ends left short of the margin
    (20 ps behind input ports). Hold at the ``ds_in`` ports at FF rose from
    +5.2 and +2.1 ps to +24.8 and +22.9 ps.

Scan trace
    The placed-design check's chain trace follows clock inverters, which
    repair can put on a chain (run r24 had one between chain 2's last flop
    and scan_out). ``tests/cases/scan_chain_cut.tcl`` cuts a chain at such an
    inverter, and the check fails on it (run r26).

Drop trials
    The replay of sign-off's drop analysis that judged run r12's trials and
    drew its maps was removed. Every drop figure in the plan comes from the
    sign-off command's own ir check.

Review
    The cloned gates and the designed tree were reviewed once from the
    requirements and the plan alone (``doc/design_review.rst``, DR-18 to
    DR-26), and the clk_est move and the launch delay once more (DR-27 to
    DR-36).

Release 1.0
-----------

Release 1.0 is commit d4577b4.

Commit d4577b4 was rebuilt by one ``make signoff`` from a clean checkout
with an empty build folder (run r18)::

    SIGNOFF PASS channelbill: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/channelbill.toml --release`` on that build, with
the figures it recorded committed in ``runs/signoff.csv``, gave::

    SIGNOFF PASS channelbill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off command passed at d4577b4, but release 1.0 was not signed off:
the plan signs the block off when ``make signoff`` gives SIGNOFF PASS and the
project's own checks all pass, and the own check ``clock-tree`` failed. Its one
failing target is the clk_dsp insertion delay, 395.5 ps at SS against 350 ps
(run r18). The main figures: setup +21.9 ps at SS, hold
+2.1 ps at FF (shift) and +5.2 ps (func), IR drop 1.27% on VDD and 1.11% on
VSS, power 148.8 mW on the workload run at TT, 0 DRC and routing violations,
12 of 12 bench runs and 24 of 24 gate-level runs. ``make handoff`` and
``make crossing-report`` built and read back every view on that build (run
r18).

Its open plan targets were these two rows, as they then stood:

``clock-tree``
    The clk_dsp insertion is 395.5 ps at SS against 350 (clk_est 378.9 and clk_ctl
    360.9 against 420; skew 73.2, 70.2 and 31.9 ps within 80; run r18). Three
    attempts: the builder tuned for slew and wire estimate (r11, 399.4 ps), a
    designed M6/M7 trunk and balanced tree that routed at 448 ps with 145 ps
    of skew because its upper nets spanned up to 150 um (r13), and the
    builder's tree with the divider registers on a median leaf (r14, 393.4
    ps). The builder's second level (a BUFx8 driving six long wires, 71 ps)
    and the bank clock gates with their own trees (60 ps) set the figure.

``clock-advance``
    Nine of the 24 macros are clocked less than the plan's 30 ps ahead of
    their driving registers at SS (10.2 to 78.7 ps at SS, 10.9 to 42.0 ps at
    FF; run r18), so their inputs keep hold cells (the SRAM class, 3,266
    cells). Hold is met at every macro input (worst +76.9 ps at SS, +13.1 ps
    at FF). The advance comes from leaf placement on the builder's tree, which
    the clock-tree attempts did not change.

