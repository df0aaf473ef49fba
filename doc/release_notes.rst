Channelbill-USP release notes
=============================

What the release holds
----------------------

Release 1.1 is commit eeb6b1e of the repository, whose later commits change
documents, run records, the open list, one measurement that gives figures
without a verdict (``make macro-clock-slew``) and the flow's code without its
result (commit fe78c1c: rebuilt from release 1.1's stages, its clock tree
and fast-corner ECO passes gave byte-identical databases, and the other
stages did not run, their inputs and settings unchanged): the specification
(``doc/plan.rst``, ``doc/interface.rst``), the bit-exact model and its cases,
the RTL of ``channelbill`` with its 24 SRAM macros, the self-checking
testbench, the constraints of the ``func`` and ``shift`` modes, and the flow
that builds the routed block from them. The RTL, the testbench and the
constraints are those of release 1.0; the flow's clock stage and ECO changed
(see what changed below). The layout and the integration views are not
stored in the repository. They are rebuilt from the commit by::

    make signoff     # the block to GDS, the whole sign-off and the own checks
    make handoff     # GDS, LEF, timing models, netlists, SPEF and SDC, each read back

``doc/integration.rst`` lists every view with its corner, mode and target.

Sign-off verdict
----------------

Commit eeb6b1e was rebuilt by one ``make signoff`` from a clean checkout
with an empty build folder (run r26)::

    SIGNOFF PASS channelbill: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(the lock check had nothing to compare in the clean clone's folder, which
does not hold the specification's locked copy; it passed in the release run
below), and every one of the project's own checks passed in the same run (scan
shift, scan enable, four-state reset, clock tree, crossing arrivals, SLVT
share, utilization, scan chains, handoff paths, divider start states, clock
advance, hold cells). ``signoff run signoff/channelbill.toml --release`` on
that build, with the figures it recorded committed in ``runs/signoff.csv``,
gave::

    SIGNOFF PASS channelbill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 is signed off: the plan signs the block off when ``make
signoff`` gives SIGNOFF PASS and the project's own checks all pass. The main
figures: setup +39.2 ps at SS, hold +8.9 ps at FF in both modes (the readout
handoff), clk_dsp insertion 340.9 ps at SS against 350 (clk_est 310.1 and
clk_ctl 337.6 against 420; skew 53.3, 42.6 and 25.9 ps within 80), crossing
arrivals at most 64.3 ps at SS and 63.0 ps at FF, IR drop 2.31% on VDD and
1.72% on VSS, power 152.6 mW on the workload run at TT, 0 DRC and routing
violations, 12 of 12 bench runs and 24 of 24 gate-level runs. ``make
handoff`` and ``make crossing-report`` built and read back every view on
that build (run r26).

Open items
----------

Every open item stands in ``signoff/pending`` with its figure and cause. None
of them fails a check of the sign-off command or an own check; each is an aim
of the plan beyond its checks, a figure that no check limits, a limit of the
hand-off views or a testbench weakness.

Layout
~~~~~~

``clock-insertion-aim``
    The clk_dsp insertion is 340.9 ps at SS (run r26): inside the 350 ps
    limit, but 0.9 ps over the 340 ps that the clock arrival plan aims at so
    that a release keeps margin against routing. Routed insertion moved by up
    to 7 ps between trials whose clock stages differed only slightly (run
    r25), so the 9.1 ps inside the limit is about one such scatter. The leaf
    buffers loaded by five or six clones and the builder's upper levels over
    long wires set the latest path.

``clock-advance``
    Nine of the 24 macros are clocked less than the plan's 30 ps ahead of
    their driving registers at SS (3.7 to 79.5 ps at SS, 7.2 to 57.2 ps at
    FF; run r26): the two estimate banks at 3.7 and 8.0 ps and seven capture
    banks at 20.9 to 29.2 ps. None is clocked after its registers, and their
    inputs keep hold cells (the SRAM class, 1,262 cells against 3,266 in
    release 1.0). Hold is met at every macro input (worst +85.3 ps at SS,
    +18.6 ps at FF).

``macro-clock-slew``
    The macro clock pins reach 148.4 ps of slew at SS, 128.3 ps at TT and
    118.2 ps at FF, and 12 of the 24 are over 60 ps at TT (run r26, ``make
    macro-clock-slew``), the figure that the sign-off command's clock check
    holds at the register clock pins (worst 38.0 ps) and does not apply to
    macro clock pins. They stay within the SRAM views' limit of 227 ps, which
    the electrical check holds at every corner, but the views' tables are
    flat in clock slew, so what a slow edge does to the macros is not
    modelled. Each macro's BUFx4 tap buffer stands beside its tap, so on
    those twelve it drives 40 to 111 um of wire. Release 1.0's layout had 23
    of 24 over 60 ps (up to 106.3 ps). A strong tap buffer at every tap put
    15 ps on clk_dsp's insertion (run r25); a repeater at each far pin
    brought every pin under 60 ps but left two macros about 20 ps behind
    their registers (run r26, trial t27). A tap search that counts the
    repeater is not built in this release.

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

``bench-steady-state``
    The 77% bur_ready share is shown over six symbols at one channel only; the
    plan's margin at 77% is about 40 cycles a symbol, so a drop would take far
    more symbols than the time budget allows.

``bench-reset-race``
    A reset that lands between a twiddle write's last word and its execution
    is not tested: the interface gives no status for it (the block answers
    BUSY to a twiddle write there). Status reads and configuration writes are
    swept over every edge around each reset in the reset runs.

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

Thin margins
~~~~~~~~~~~~

These pass and stand in no list, but a chip integrator should know them.

- Hold at FF in both modes is +8.9 ps on the readout handoff
  (``u_readout/pair_tag[0]`` into ``capture_tag[0]``, run r26), the worst
  hold path of the block. The capture registers lead their read bits by 9.5
  to 63.0 ps at FF, with no cell between. The pair lies inside the block, so
  no chip timing reaches it, but it is the first path that on-chip variation
  beyond sign-off's 10 ps hold uncertainty would break.
- The clk_dsp insertion is 9.1 ps inside its 350 ps limit (see
  ``clock-insertion-aim`` above).
- Hold at the ``ds_in`` ports at FF is +24.8 ps in func and +22.9 ps in shift
  (run r26; +5.2 and +2.1 ps in release 1.0). The port budget allows an input
  0 ps after the mean clock arrival.
- The IR drop's worst point, 2.31% of VDD and 1.72% of VSS, is one macro's
  clock tap buffer in the top row (302.3, 255.2 um), up from 1.27% and 1.11%
  in release 1.0.
- The SRAM timing views are typical only, so every macro arc at SS and FF
  rests on them with a 10% derate (see the integration notes, SRAM views).
- Power and IR drop rest on the workload run's activity averaged over the
  whole run and on the limits' power per macro, so they are estimates.

What changed from release 1.0
-----------------------------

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

