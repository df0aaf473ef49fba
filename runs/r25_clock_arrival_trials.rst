r25: arrival trials on the cloned gates
=======================================

Run r24 met the clk_dsp insertion limit with the cloned bank gates (349.2 ps) but left
the readout's read registers among clk_dsp's earliest registers (from 289.7 ps), while
clk_est started at 298.4 ps. The capture registers had been pulled off clk_est's leaves
onto early taps to stay ahead of their read bits, which gave clk_est 124.1 ps of skew, a
crossing of 81.4 ps and a readout hold miss of 2.4 ps at FF.

We planned the three windows together (``doc/plan.rst``, clock arrival plan) and tried
the clock stage on r24's placed database, each trial taken through global route,
detailed route, the four ECO passes and the final stage, with the own clock checks on
the extracted database. Trials t1 to t5 were judged at the clock stage alone.

Trials
------

- t1 (capture registers on their own clk_est leaves, read registers' leaf gates delayed
  up to 332 ps): leads -16.9 to 43.4 ps at placement. The tag capture registers sit on
  clk_est leaves at 340 to 350 ps, beside read registers at 320 to 337 ps, so no delay
  under the limit could serve them and no clk_est leaf within 40 um was early enough.
- t2 and t3 (the clk_est gate on the root buffer's net, the clk_ctl gate one level up
  too): leads 2.3 to 71.8 ps, clk_est skew 46 ps, but every clk_dsp register came about
  7 ps later, since the gate joined the root net 26 um from its only load. Growing the
  leaf buffers of every register after 328 ps at once (70 buffers) left the latest
  register 2 ps later, as the larger buffers loaded the level above.
- t4 and t5 (a BUFx12f or BUFx24 feed from the clk_dsp port at the root buffer): the gate
  stayed at 82 and 88 ps, since the feed drove the same 94 um to the gate. One BUFx2
  ahead of a leaf gate added about 30 ps, too coarse for the read registers.
- t6 (the clk_est gate and the buffer that it drives moved beside the first tree buffer,
  on the root's net): the gate at 58.1 ps against 88.0, clk_dsp unchanged. Handoff
  passed at both corners and clk_est skew fell to 41.9 ps, but clk_dsp reached
  354.7 ps routed.
- t7 (macro taps above the middle of the chains wherever an advance stayed under
  30 ps): clk_dsp 361.3 ps, the handoff lead at FF -1.2 ps. Upper taps load nets above
  thousands of registers, so they are now taken only for a macro that would otherwise
  be clocked after its registers.
- t8 (t7 with the leaf buffers above the latest registers grown before the macro taps):
  348.3 ps routed, but four macros behind their registers.
- t9 and t10 (BUFx12f tap buffers for every macro): 15 ps on clk_dsp's insertion, and
  BUFx2 padding at a macro pin overshot (about 50 ps into the pin), leaving macros
  behind their registers. Padding now stands ahead of the tap buffer.
- t11 (BUFx4 tap buffers, a BUFx12f only for a macro still behind its registers, leaf
  buffers grown after the taps): 347.4 ps, every macro ahead of its registers, handoff
  lead at FF -0.7 ps with 2.5 ps of hold.
- t12 and t13 (the leaf buffers grown one at a time, each kept only where it brought
  the latest register earlier): 344.9 ps at placement but 352.7 and 353.3 ps routed.
- t14 (t11 with delay buffers from BUFx24 down to BUFx2, so the read registers' leaf
  gates take a finer step): kept, commit 3b0d00a.

.. list-table:: Routed trials, own checks at SS (FF where stated), ps
   :header-rows: 1

   * - Trial
     - clk_dsp insertion
     - skew clk_dsp / clk_est / clk_ctl
     - handoff lead SS, FF
     - handoff hold FF
     - least macro advance SS / FF
     - worst crossing SS / FF
   * - r24
     - 349.2
     - 61.8 / 124.1 / 29.8
     - -10.7, -10.0
     - -2.3
     - -13.8 / -19.0
     - 81.4 / 66.0
   * - t6
     - 354.7
     - 64.6 / 41.9 / 26.1
     - 13.5, 7.2
     - 6.8
     - -8.7 / -3.3
     - 63.3 / 62.1
   * - t7
     - 361.3
     - 68.7 / 48.2 / 33.6
     - 10.9, -1.2
     - 0.4
     - -7.8 / -3.6
     - 64.8 / 62.3
   * - t8
     - 348.3
     - 57.0 / 42.9 / 33.3
     - 8.7, 2.8
     - 6.7
     - -8.7 / -4.0
     - not run
   * - t11
     - 347.4
     - 58.0 / 46.3 / 30.3
     - 4.5, -0.7
     - 2.5
     - 4.6 / 7.2
     - 71.3 / 66.0
   * - t12
     - 352.7
     - 64.7 / 45.9 / 24.6
     - 11.8, 3.1
     - 5.0
     - 3.1 / 7.1
     - 63.1 / 62.9
   * - t13
     - 353.3
     - 62.2 / 45.0 / 29.6
     - 20.0, 6.3
     - 8.2
     - 5.4 / 7.6
     - 70.1 / 68.6
   * - t14
     - 340.9
     - 53.3 / 42.6 / 25.9
     - 14.5, 9.5
     - 10.1
     - 3.7 / 7.2
     - 64.3 / 63.0

What they show:

- Moving clk_est ahead is what closes the handoff. With the capture registers on
  clk_est's own leaves, the read registers need no more than one buffer on six of
  their 29 leaf gates.
- The routed insertion scatters by about 7 ps around the placement estimate between
  trials that differ only in a few cells (t11 and t14 differ in three delay buffers:
  347.4 against 340.9 ps; t12 read 344.9 ps at placement and 352.7 ps routed). t14's
  340.9 ps is therefore one draw of that scatter, not a margin of 9 ps that a small
  change would keep.
- The latest path of t14, routed and extracted at SS::

      port to the root's input                    15.0
      clkbuf_0 (BUFx24), two loads           43.1   58.1
      BUFx12f, two loads                     31.9   90.0
      BUFx8, six loads                       43.2  133.2
      BUFx8, ten loads                       56.2  189.4
      BUFx8, three loads                     40.4  229.8
      BUFx8, nine loads                      45.5  275.3
      leaf BUFx16f, five clones              35.7  311.0
      clone ICGx8DC, 16 registers            29.9  340.9

Not checked in the trials: sign-off itself, the gate-level runs, the scan checks and the
hold-cell count. The candidate's full run is r26.
