Channelbill-USP release notes
=============================

What the release holds
----------------------

Release 1.0 is commit d4577b4 of the repository, whose later commits change
documents, run records and the open list only: the specification
(``doc/plan.rst``, ``doc/interface.rst``), the bit-exact model and its cases,
the RTL of ``channelbill`` with its 24 SRAM macros, the self-checking
testbench, the constraints of the ``func`` and ``shift`` modes, and the flow
that builds the routed block from them. The layout and the integration views
are not stored in the repository. They are rebuilt from the commit by::

    make signoff     # the block to GDS, the whole sign-off and the own checks
    make handoff     # GDS, LEF, timing models, netlists, SPEF and SDC, each read back

``doc/integration.rst`` lists every view with its corner, mode and target.

Sign-off verdict
----------------

Commit d4577b4 was rebuilt by one ``make signoff`` from a clean checkout
with an empty build folder (run r18)::

    SIGNOFF PASS channelbill: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and ``signoff run signoff/channelbill.toml --release`` on that build, with
the figures it recorded committed in ``runs/signoff.csv``, gave::

    SIGNOFF PASS channelbill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off command passes at d4577b4, but release 1.0 is not signed off:
the plan signs the block off when ``make signoff`` gives SIGNOFF PASS and the
project's own checks all pass, and the own check ``clock-tree`` fails. Its one
failing target is the clk_dsp insertion delay, 395.5 ps at SS against 350 ps
(run r18). The main figures: setup +21.9 ps at SS, hold
+2.1 ps at FF (shift) and +5.2 ps (func), IR drop 1.27% on VDD and 1.11% on
VSS, power 148.8 mW on the workload run at TT, 0 DRC and routing violations,
12 of 12 bench runs and 24 of 24 gate-level runs. ``make handoff`` and
``make crossing-report`` built and read back every view on that build (run
r18).

Open items
----------

Every open item stands in ``signoff/pending`` with its figure and cause. None
of them fails a check of the sign-off command; each is a target of the plan,
a limit of the hand-off views or a testbench weakness.

Plan targets of the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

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

- Hold at the ``ds_in`` ports at FF is +5.2 ps in func and +2.1 ps in shift
  (``ds_in[52]`` into ``u_passthrough/stage_1[52]``, run r18). The port budget
  allows an input 0 ps after the mean clock arrival, and that register is
  clocked after the mean. A ``ds_in`` driver earlier than the budget's minimum
  would miss hold.
- The SRAM timing views are typical only, so every macro arc at SS and FF
  rests on them with a 10% derate (see the integration notes, SRAM views).
- Power and IR drop rest on the workload run's activity averaged over the
  whole run and on the limits' power per macro, so they are estimates.

After release 1.0
-----------------

No release followed 1.0. The work after it aimed at the clk_dsp insertion
delay, at the ports' hold at FF in both modes, and at judging drop trials only
with the sign-off command. The flow at the head equals release 1.0's, so the
verdicts above still describe what ``make signoff`` builds.

Clock tree
    The plan now budgets the insertion level by level from the kit's Liberty
    (305.3 ps against a 335 ps budget, ``scripts/clock_budget.py``). Cloning
    every bank gate per register cluster removed the three levels of each
    gate's own tree. Under the builder's tree the clones pass equivalence, LVS
    and the gate-level runs, and run r24 reached 349.2 ps at SS. The clones
    bring the readout's read registers about 50 ps earlier, and the clk_est
    tree could not clock their capture registers that far ahead: sign-off
    hold at FF missed by 2.4 ps on the handoff, clk_est skew rose to 124.1 ps
    and one crossing pair to 81.4 ps. Designed trees over the clones reached
    335.5 ps at placement but 404.4 ps routed (run r21). Neither was kept; the
    ``clock-tree`` row gives the figures per level.

Port hold
    The ECO gained a hold pass per mode with the fast corner alone and delay
    buffers at ends left short of the margin (20 ps behind input ports). In
    run r24 no ds_in port was among the five worst hold paths at FF, against
    +5.2 ps (func) and +2.1 ps (shift) in run r18. It went with the cloned
    tree and was not signed off on release 1.0's tree, so the flow does not
    carry it and the thin margins above stand.

Drop trials
    The replay of sign-off's drop analysis that judged run r12's trials and
    drew its maps was removed. Every drop figure in the plan comes from the
    sign-off command's own ir check.

Review
    The cloned gates and the designed tree were reviewed once from the
    requirements and the plan alone (``doc/design_review.rst``, DR-18 to
    DR-26).
