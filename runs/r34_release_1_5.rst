Run r34: release 1.5
====================

One plain ``make signoff`` from a clean clone beside the locked copy, with an
empty build folder and an empty HOME, at four threads, ended with exit 0 after
111 minutes. The clone was made at commit 6db4f31, which built the layout
(``make eco3-layout``, run first in the same clone), and moved to 431ee65 (the
testbench of the four sweeps, no RTL or layout change) before ``make
signoff``, which synthesized nothing again. It rebuilt release 1.2 and ECO 1
and 2 byte for byte::

    279c58b3e2c648a4fd24fb9590dfdc28138b6af60443427f9d95bfff56a97a0b  build/flow/final/channelbill.def
    e55d492fb8f05f851b9f6431942425c7335cd75fc32a26c7cef503e5c64ff807  build/eco1/final/channelbill.def
    f47a57ac9ff067b54e759016d7cc69764cf058c3eed93d8ff065a29fe0a7b1e7  build/eco2/final/channelbill.def
    341edad7484533b8bf6f8f929ed4370e01215a1b0b10ed61ac30fa0a0354a385  build/eco3/final/channelbill.def

The first three are run r32's, so the verdicts of releases 1.2 to 1.4 stand
for ECO 3's start database. The fourth equals trial t3's (run r33). The
sign-off command on ECO 3's configuration gave::

    SIGNOFF PASS channelbill_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and all 14 own checks passed on ECO 3's layout (scan shift, scan enable,
four-state reset, clock tree, crossing arrivals, SLVT share, utilization,
scan chains, handoff paths, divider states, clock advance, macro clock slew,
hold classes, spare report). The recorded figures were committed with this
record. The release run (``signoff run signoff/channelbill_eco3.toml
--release``) was not made: it takes as long as the sign-off above, and would
not have ended in the time left for the release.

ECO 3's figures
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - r34
   * - cone count (changed register inputs, gates, inverters)
     -
     - 24 cells (5, 21, 3)
   * - cells added, removed, resized, moved
     - at most 73, 48, 0, 0
     - 38, 32, 0, 0
   * - nets rerouted
     - at most 930
     - 842

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r32 (release 1.4)
     - r34 (release 1.5)
   * - setup at SS, func / shift
     - +28.8 / +4,866.7 ps
     - +28.6 / +4,865.5 ps
   * - hold at FF, both modes
     - +8.2 ps
     - +7.1 ps
   * - synthesized cells, placed cells
     - 80,438, 100,586
     - 80,191, 100,591
   * - line / branch coverage
     - 97.2% / 96.6%
     - 98.3% / 97.5%
   * - mutants caught, all / control
     - 93.3% / 90.0%
     - 93.3% / 90.0%
   * - gate-level runs
     - 24 of 24
     - 24 of 24
   * - IR drop VDD, power
     - 2.28%, 152.9 mW
     - 2.28%, 152.9 mW
   * - clk_est insertion, skew at SS
     - 313.1, 44.1 ps
     - 314.2, 45.2 ps
   * - crossing arrivals, worst at SS / FF
     - 62.2 / 62.6 ps
     - 62.2 / 62.5 ps
   * - handoff lead at FF
     - 8.4 to 62.6 ps
     - 7.9 to 62.5 ps
   * - macro advance at SS
     - 14.3 to 49.3 ps
     - 14.3 to 49.4 ps

clk_dsp insertion (344.9 ps), clk_dsp and clk_ctl skew, macro clock slew (47.6
ps at TT), hold cells (5,474), SLVT share (9.7%), the scan chains and the spare
report read as in r32. The hold figure is the readout handoff of release 1.2
(``u_readout/pair_tag[13]`` into ``capture_tag[13]``), 1.1 ps closer after
the router reworked 771 nets around the patch. No cell stands between the two
registers, and the own handoff check passes. The new tests lengthen the
gate-level runs of ``reset_est`` to about 15 minutes each on the final
netlist, which makes the gate-level check the last to end.

``make handoff`` and ``make crossing-report`` on that build, from the clone at
431ee65, built and read back every view: the LEF and SS model routed 902 nets
in a small top with 0 violations, the netlists linked 100,615 and 360,062
instances, both timing models timed 420 outputs and 478 inputs, and each SDC
read-back counted the 41 spare flops unclocked and nothing else. The crossing
report gave 2,226 pairs (2,228 in release 1.4), none over 80 ps.
