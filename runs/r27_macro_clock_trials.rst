r27: SRAM clock branches, trials t28 to t46
============================================

Release 1.1 (run r26) clocked each SRAM from a BUFx4 tap buffer beside the tree
buffer whose input it tapped. On twelve macros that buffer drove 40 to 111 um
of wire into the 25 fF clock pin, so the pins reached 128.3 ps of slew at TT.
The tap search counted 15 ps for the buffer and 0.3 ps per um of wire, so the
advance over the earliest driving register came out anywhere from 3.7 to
79.5 ps after routing (3 of 24 within the plan's 30 to 40 ps). Every trial
below starts from run r26's placement and changes only ``flow/clock.tcl`` and
``flow/eco.tcl``. Each was routed to the final database and judged with the own
clock checks on extracted parasitics (``make clock-tree clock-advance
macro-clock-table macro-clock-slew crossing-arrivals handoff-paths
hold-classes``). The trials' ``flow/clock.tcl`` against commit a3438b8 stand in
``runs/r27_t29_clock.diff``, ``r27_t30``, ``r27_t32`` and ``r27_t33``; the kept
flow is commit 1c63d7c.

Branch structure
----------------

A macro's branch became a BUFx4 tap buffer beside the tapped tree buffer and a
pin buffer beside the macro's clock pin, on the pin's side of the macro (half
the macros are flipped). The long wire then carries only the pin buffer's input.
Every trial that kept this held every macro clock pin within 47.8 ps at TT
(39.3 to 47.8 ps), against 128.3 ps in r26. Where the tap lies within 40 um of
the pin, one buffer at the tap drives the pin (t35 on), which takes about 25 ps
off the branch and lets more macros use the taps above their own registers.

The placement estimate of a branch was good to a few ps with a pin buffer
(trial t27 of run r26: pin arrivals within 8 ps of routed), but a 193 um branch
driven by a BUFx4 came out 17 ps later than estimated (t28, capture_c2_b1_m0:
163 ps of slew at the pin buffer's input). The earliest driving register moved
by 2 to 9 ps between estimate and routes as well, so the routed advance scattered
by about 15 ps around the flow's aim of 35 ps. The global-route estimate of the
groute stage's database was no better (up to 21 ps off on t36).

Tree load and insertion
-----------------------

Taps on upper tree nets load the whole subtree below. In t30, nine taps on
``clknet_leaf_1_clk_dsp`` (a BUFx8 at the second level) and in t36 eleven raised
its pin load from 6.9 to 12.8 fF, its cell delay from 36.0 to 38.5 ps, its wire
delay from 7.2 to 11.4 ps and its output slew from 37.5 to 47.4 ps, which put
7 ps on every register below it (``make clock-path-levels``, r26 against t36).
Release 1.1's rule was restored: the taps in the lower half of a register's
chain first, and the upper ones only where no lower tap clocks the macro ahead
of its earliest register (t33 on). From t37 the candidates also include every
tree buffer within 60 um of the pin, counted as lower when its arrival is past
half the earliest register's, so that far macros find a late tap near them
instead of an upper one.

Three causes of the routed insertion's scatter were found:

- The late-leaf step grew 50 leaf buffers in r26, while every trial took its
  first round back because the estimate got 0.9 ps worse. With the round kept
  (``$after > $latest + 2.0``), t34 routed at 349.2 ps against 358.2 ps for the
  same taps in t32.
- The latest path of r26, t27 and t38 to t46 runs through a zigzag of the
  builder's tree: ``clknet_2_0_0_clk_dsp`` (a BUFx16f at 130, 81 um) routes 339
  to 348 um to six loads, one of which (202, 113 um) drives the next level back
  west (130, 113 um), with 100 to 113 ps of slew at its input. Between t38 and
  t40 that net's route grew from 338.6 to 347.6 um and its wire delay from 30.0
  to 35.3 ps, the largest single change of the latest path. Between r26 and
  t27 the same subtree gained 10.3 ps of wire delay from reroutes and coupling
  (level 4: 18.8 to 23.3 fF of coupling; level 5: rerouted 9.4 um longer)
  while its cells were equal.
- A trunk rule of double width and spacing on the 275 clock nets that drive
  clock cells (t29) made it worse: clk_dsp insertion 371.7 ps, skew 83.3 ps, the
  handoff 25.6 ps short of hold at FF and 53 overflowing gcell edges at global
  route. It is not kept.

The tree's zigzag is the builder's topology and is left as it is in this
round. Resizing the drivers of tapped nets to their fastest size (t39) moved
their subtrees up to 15 ps ahead and broke the skew limit (81.9 ps); resizing
them to the arrival they had without the taps (t40) routed at 349.3 ps.

Readout handoff at FF
---------------------

The tag pairs of the readout lose most of their lead at FF: the read registers'
clock path is cell-heavy, while the tag capture registers sit on clk_est leaves
behind 200 to 300 um of wire, which does not speed up with the cells. In t34
``capture_tag[13]`` led its read register by 11.9 ps at SS and by -3.5 ps at FF,
and the placement estimate with both corners loaded showed it (17.0 and
-4.6 ps). From t38 the launch delay and the capture moves aim at 15 ps at FF
beside 20 ps at SS. The routed FF hold of the worst pair still scattered with
the taps between trials: 11.3 ps in t36, t38 and t46, 3.1 to 6.7 ps in t40 to
t43. Leaf buffers of their own for the short capture registers (t42, t43) did not
help.

ECO trim
--------

The ECO's func pass resizes the buffer that drives each macro clock pin toward
35 ps of advance on the extracted routes. With BUFx4 allowed (t44, t45), two
macros took a BUFx4 that the old routes read at under 75 ps of slew at SS and
that came out at 93.9 ps at TT once placed and routed again, so the trim tries
BUFx6f and up and keeps the pin under 65 ps at SS (t46). It resized four
buffers, took the macros in the window from 11 to 14 and those over 40 ps from
5 to 3.

Trials
------

.. list-table:: Routed, extracted, SS unless stated; hold at FF is the own check's worst handoff pair
   :header-rows: 1

   * - Trial
     - Change
     - clk_dsp insertion / skew (ps)
     - handoff hold FF (ps)
     - macro slew TT, worst (ps)
     - advance SS (ps), in 30 to 40 / under / over
     - advance FF, lowest (ps)
     - hold cells (SRAM)
   * - r26
     - release 1.1
     - 340.9 / 53.3
     - 10.1
     - 128.3
     - 3.7 to 79.5, 3 / 9 / 12
     - 7.2
     - 5,345 (1,262)
   * - t28
     - tap and pin buffers, smallest promised advance
     - 354.5 / 66.1
     - 6.9
     - 40.9
     - 5.1 to 47.2, 11 / 8 / 5
     - 0.7
     - 5,728 (1,273)
   * - t29
     - t30 with the trunk rule
     - 371.7 / 83.3
     - -25.6
     - 39.5
     - 12.0 to 50.3, 11 / 8 / 5
     - -9.8
     - 5,483 (919)
   * - t30
     - nearest of the taps promising 30 to 100 ps
     - 358.7 / 66.4
     - -4.7
     - 39.9
     - 24.2 to 45.7, 13 / 5 / 6
     - 6.3
     - 5,008 (672)
   * - t32
     - t30, lower taps first
     - 358.2 / 68.5
     - 1.3
     - 39.9
     - 27.6 to 45.0, 15 / 3 / 6
     - 13.6
     - 5,073 (703)
   * - t33
     - release 1.1's tap rule with the whole branch
     - 348.6 / 64.0
     - -0.1
     - 39.3
     - 20.8 to 48.8, 8 / 6 / 10
     - 15.6
     - 5,802 (798)
   * - t34
     - t32, late-leaf round kept
     - 349.2 / 61.0
     - 0.0
     - 39.5
     - 27.1 to 55.6, 6 / 4 / 14
     - 12.1
     - 4,878 (704)
   * - t35
     - t33 with short branches
     - 354.1 / 65.4
     - 2.8
     - 47.6
     - 20.3 to 54.3, 8 / 5 / 11
     - 13.8
     - 4,880 (721)
   * - t36
     - t35, late-leaf round kept
     - 348.0 / 62.1
     - 11.3
     - 47.3
     - 20.7 to 54.0, 9 / 4 / 11
     - 12.5
     - 4,940 (818)
   * - t37
     - t35 with tree taps near the pin
     - 355.5 / 70.3
     - 7.3
     - 47.4
     - 13.6 to 48.9, 10 / 8 / 6
     - 8.4
     - 4,932 (844)
   * - t38
     - t37, late-leaf round kept, handoff at FF
     - 344.0 / 54.2
     - 11.3
     - 47.6
     - 14.2 to 48.7, 11 / 8 / 5
     - 6.1
     - 5,456 (1,170)
   * - t40
     - t38, tapped nets resized, capture moves within 80 um
     - 349.3 / 62.9
     - 3.1
     - 47.6
     - 13.0 to 48.3, 10 / 9 / 5
     - -0.8
     - 5,195 (720)
   * - t41
     - t38, upper taps under 30 ps
     - 346.2 / 53.5
     - 3.3
     - 47.4
     - 21.5 to 47.0, 12 / 4 / 8
     - 11.3
     - 5,313 (1,032)
   * - t46
     - t38 with the ECO trim
     - 344.9 / 55.1
     - 11.3
     - 47.6
     - 14.3 to 48.7, 14 / 7 / 3
     - 6.0
     - 5,477 (1,175)

The crossings' worst pair stayed within 55.1 to 71.8 ps at both corners in
every trial (62.2 / 62.6 ps in t38 and t46, 64.3 / 63.0 ps in r26), and the
handoff paths held no cell. Trial t39 (skew 81.9 ps) and the ECO trials t44 and
t45 (slew 93.9 ps at TT) are left out of the table. The flow's setup slack
at the final stage was +22.2 ps in t46 (r26: +32.8 ps), on butterfly product
paths.

Kept and open
-------------

Trial t46 is the flow of commit 1c63d7c and was rebuilt as release 1.2's
candidate (run r28). What it does not reach, with its causes:

- Seven macros stay under 30 ps at SS: the two capture_c3_b0 macros (14.3 and
  17.5 ps), whose short branch from the tree net beside their pins in the top
  row is the latest tap that reaches them, and the two estimate banks, the two
  capture_c0_b1 macros and capture_c2_b0_m0 (23.8 to 29.5 ps). Three are over
  40 ps (the two capture_c3_b1 macros at 48.7 ps, capture_c1_b1_m1 at 43.3 ps).
  None is behind its registers at FF (6.0 ps and up).
- clk_dsp insertion is 344.9 ps, inside the 350 ps limit by 5.1 ps rather than
  the 10 ps asked for, over the plan's 340 ps.
- A static IR check of t38 (``signoff run --only ir,electrical``) gave 2.28% on
  VDD and 1.84% on VSS, against 2.31% and 1.72% in r26, worst at the same spot
  in the top row (302.5, 255.2 um), where a strong tree buffer, the
  capture_c3_b0_m1 tap buffer, input buffers and rebuffered cells crowd the end
  of a row beside the macro. The branch cells there are smaller than r26's
  BUFx12f, and VSS still rose by 0.12 points.

The own check ``macro-clock-slew`` now holds the pins to 60 ps at TT. On run
r26's final database (its rebuilt layout) it fails as it should::

    macro_clock_slew tt: 24 macro clock pins, worst 128.3 ps (limit 60 ps), 12 failed
