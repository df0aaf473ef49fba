Run r36: release 1.6
====================

One plain ``make signoff`` from a clean clone of commit ae4361f beside the
locked copy, with an empty build folder and an empty HOME, at four threads,
ended with exit 0 after 149 minutes (the base flow, ECOs 1 to 4, the sign-off
command and the own checks). It rebuilt release 1.2 and ECOs 1 to 3 byte for
byte::

    279c58b3e2c648a4fd24fb9590dfdc28138b6af60443427f9d95bfff56a97a0b  build/flow/final/channelbill.def
    e55d492fb8f05f851b9f6431942425c7335cd75fc32a26c7cef503e5c64ff807  build/eco1/final/channelbill.def
    f47a57ac9ff067b54e759016d7cc69764cf058c3eed93d8ff065a29fe0a7b1e7  build/eco2/final/channelbill.def
    341edad7484533b8bf6f8f929ed4370e01215a1b0b10ed61ac30fa0a0354a385  build/eco3/final/channelbill.def
    05ec5fd2c4722dae51660af74deefed04f3887826e0f2bc0e4faf88e75407493  build/eco4/final/channelbill.def

The first four are run r34's, so the verdicts of releases 1.2 to 1.5 stand
for ECO 4's start database. The fifth equals trial t2's (run r35). The
sign-off command on ECO 4's configuration gave::

    PASS  frozen       6 of 6 items passed, 433 s
    PASS  equiv        6 of 6 items passed, 509 s
    PASS  bench        16 of 16 items passed, 910 s
    PASS  slack        36 of 36 items passed, 932 s
    PASS  gatesim      24 of 24 items passed, 6164 s
    PASS  drc          3 of 3 items passed, 6936 s
    PASS  mutants      2 of 2 items passed, 7035 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS channelbill_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and all 14 own checks passed on ECO 4's layout (scan shift, scan enable,
four-state reset, clock tree, crossing arrivals, SLVT share, utilization,
scan chains, handoff paths, divider states, clock advance, macro clock slew,
hold classes, spare report). The recorded figures were committed (1f5ec4a).

ECO 4's figures
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - r36
   * - cone count (changed register inputs, gates, inverters)
     -
     - 17 cells (1, 13, 4)
   * - cells added, removed, resized, moved
     - at most 53, 34, 0, 0
     - 41, 13, 0, 0
   * - nets rerouted
     - at most 880
     - 799

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r34 (release 1.5)
     - r36 (release 1.6)
   * - setup at SS, func / shift
     - +28.6 / +4,865.5 ps
     - +28.6 / +4,867.9 ps
   * - hold at FF, both modes
     - +7.1 ps
     - +7.1 ps
   * - synthesized cells, placed cells
     - 80,191, 100,591
     - 80,081, 100,618
   * - line / branch coverage
     - 98.3% / 97.5%
     - 98.3% / 97.5%
   * - mutants caught, all / control
     - 93.3% / 90.0%
     - 93.3% / 90.0%
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - IR drop VDD / VSS, power
     - 2.28% / 1.84%, 152.9 mW
     - 2.28% / 1.84%, 152.9 mW
   * - clk_dsp insertion, skew at SS
     - 344.9, 55.1 ps
     - 345.0, 55.3 ps
   * - clk_ctl skew at SS
     - 26.8 ps
     - 26.5 ps
   * - crossing arrivals, worst at SS / FF
     - 62.2 / 62.5 ps over 2,226 pairs
     - 62.2 / 62.5 ps over 2,230 pairs
   * - handoff lead at FF
     - 7.9 to 62.5 ps
     - 7.8 to 62.5 ps
   * - macro advance at SS, in the plan's window
     - 14.3 to 49.4 ps, 14 of 24
     - 14.3 to 49.4 ps, 15 of 24

clk_est insertion and skew (314.3 and 45.2 ps), macro clock slew (47.6 ps at
TT), hold cells (5,474), SLVT share (9.7%), the scan chains and the spare
report read as in r34. The new cone reaches capture idle from the four
channels and the front-end FIFO, and the router reworked 799 nets around it;
clk_dsp insertion moved by 0.1 ps and capture_c2_b0_m0's advance from 29.9
to 30.2 ps. The ``packets`` run's sweep makes its gate-level runs longer, and
the gate-level check ended at 103 minutes (90 in run r34).

``make handoff`` and ``make crossing-report`` ran in the working tree's build,
whose ECO 4 final DEF (trial t2) has the checksum above, and built and read
back every view: the LEF and SS model routed 902 nets in a small top with 0
violations, the netlists linked 100,642 and 360,004 instances, both timing
models timed 420 outputs and 478 inputs, and each SDC read-back counted the
41 spare flops unclocked and nothing else. The crossing report gave 2,230
pairs, none over 80 ps.

The release run (``signoff run signoff/channelbill_eco4.toml -j 4
--release``) on this build, from the clone moved to commit 1f5ec4a with the
recorded figures, ended after 116 minutes with::

    SIGNOFF PASS channelbill_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
