Run r32: release 1.4
====================

One plain ``make signoff`` of commit 41d5157 from a clean clone beside the
locked copy, with an empty build folder and an empty HOME, at four threads,
took 95 minutes and ended with exit 0. It rebuilt release 1.2 and both ECOs
byte for byte::

    279c58b3e2c648a4fd24fb9590dfdc28138b6af60443427f9d95bfff56a97a0b  build/flow/final/channelbill.def
    e55d492fb8f05f851b9f6431942425c7335cd75fc32a26c7cef503e5c64ff807  build/eco1/final/channelbill.def
    f47a57ac9ff067b54e759016d7cc69764cf058c3eed93d8ff065a29fe0a7b1e7  build/eco2/final/channelbill.def

The first is run r28's final DEF, so release 1.2's verdict stands for the
start of ECO 1. The second is ECO 1's final DEF, release 1.3's layout; no earlier run record
gives its checksum, so this one does. The third is
byte-identical to the ECO 2 layout of the trials in run r31, on which the
metal trials ran. The sign-off command on ECO 2's configuration gave::

    SIGNOFF PASS channelbill_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and all 14 own checks passed on ECO 2's layout (scan shift, scan enable,
four-state reset, clock tree, crossing arrivals, SLVT share, utilization,
scan chains, handoff paths, divider states, clock advance, macro clock
slew, hold classes, spare report). The recorded figures were committed in
5e927fc, and ``signoff run signoff/channelbill_eco2.toml --release`` on that
build, from the clone moved to 5e927fc, gave::

    SIGNOFF PASS channelbill_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 79 minutes (lock 2 of 2, frozen 6 of 6, goals 11 of 11, record 18 of 18).

ECO 2's figures
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan or goal
     - r32
   * - cone count (registers, gates, inverters)
     - 
     - 118 cells (32, 115 of which 16 ties, 3)
   * - cells added (frozen figure)
     - at most 826
     - 698 (the 16 unused revision ties, whose outputs carry no net, are not counted)
   * - cells removed, resized, moved
     - at most 236, 0, 0
     - 109, 0, 0
   * - nets rerouted
     - at most 872
     - 799
   * - spare cells, clusters
     - 574, 41
     - 574, 41
   * - spare inputs tied, outputs open
     - every one
     - 1,271 of 1,271, 533 of 533
   * - farthest control register from a cluster
     - 25 um, 45 um in the full channel
     - 20.2 um, 42.2 um (96 of 172 beyond 25 um)
   * - widest cluster
     - 
     - 12.0 um from centre to its flop (cluster 15)
   * - revision loads to their ties
     - a few um
     - 0.4 to 4.6 um
   * - spares in a keep-out, band, halo or the IR box
     - none
     - none
   * - patch sizes (added, removed lines)
     - 
     - RTL 41, 3; model 7, 7; testbench 137, 35

Release 1.4 against release 1.3
-------------------------------

.. list-table:: r30 is release 1.3, r32 release 1.4; ps unless stated
   :header-rows: 1

   * - Figure
     - r30
     - r32
   * - setup, func, SS / TT / FF
     - +28.8 / +269.0 / +316.6
     - +28.8 / +268.9 / +316.6
   * - hold, func, SS / TT / FF
     - +36.5 / +21.3 / +8.2
     - +36.5 / +21.3 / +8.2
   * - setup, shift, SS / TT / FF
     - +4,866.7 / +5,619.6 / +6,018.6
     - +4,866.7 / +5,618.4 / +6,018.3
   * - hold, shift, SS / TT / FF
     - +36.5 / +21.3 / +8.2
     - +36.5 / +21.3 / +8.2
   * - hold at the ``ds_in`` ports at FF, func / shift, by the router's timer without derate
     - +38.5 / +41.5 (release 1.3's layout in this build)
     - +38.5 / +41.5
   * - IR drop VDD / VSS
     - 2.28% / 1.84%
     - 2.28% / 1.84%
   * - power on the workload, TT
     - 152.9 mW
     - 152.9 mW
   * - hold cells: scan, SRAM, port, crossing, functional, total
     - 1,108, 1,175, 2,078, 202, 911, 5,474
     - 1,108, 1,175, 2,078, 202, 911, 5,474
   * - SLVT share of logic cells
     - 9.7%
     - 9.7%
   * - DRC, LVS, routing
     - 0 violations, pass, 0 violations
     - 0 violations, pass, 0 violations
   * - wire length
     - 1.672 m
     - 1.673 m
   * - clk_dsp insertion, SS
     - 344.9
     - 344.9
   * - clk_est / clk_ctl insertion, SS
     - 313.1 / 342.3
     - 313.1 / 342.3
   * - skew clk_dsp / clk_est / clk_ctl, SS
     - 55.1 / 44.1 / 26.8
     - 55.1 / 44.1 / 26.8
   * - crossing arrivals, worst pair SS / FF
     - 62.2 / 62.6
     - 62.2 / 62.6
   * - handoff lead SS
     - 13.2 to 62.2
     - 13.2 to 62.2
   * - macro advance at SS, at FF
     - 14.3 to 49.3, 6.1 and up
     - 14.3 to 49.3, 6.1 and up
   * - macro clock slew, worst at TT
     - 47.6
     - 47.6
   * - clock slew at register pins, TT
     - 39.4
     - 39.4
   * - bench runs, coverage lines / branches, mutants all / control
     - 12 of 12, 97.2% / 96.6%, 28 of 30 / 18 of 20
     - 12 of 12, 97.2% / 96.6%, 28 of 30 / 18 of 20
   * - gate-level runs
     - 24 of 24
     - 24 of 24

The trees and every start cell were held, so every clock figure reads as in
release 1.3. The ``ds_in`` figure is measured here with the router's timer on
both final databases alike, without sign-off's derate, so it is not the
+30.5 / +27.2 ps that run r30 gave by sign-off's settings. Both layouts read
the same.

Metal trials
------------

Both ran on run r31's ECO 2 layout, which is byte-identical to this run's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - ``make eco2-metal-trial``
     - minor revision 4 to 5: revision bit 8 (word bit 24) to its high tie, 1 load
     - SIGNOFF PARTIAL with 10 passed: frozen 5 of 5 (``base_layers`` 0 changes), equiv 6 of 6 against the RTL synthesized with minor 5, and every timing check (setup +28.8 ps at SS, hold +8.2 ps at FF); 2 nets rerouted, 0 routing violations
   * - ``make eco2-metal-all-trial``
     - all 16 bits to their other ties (0x0401 to 0xFBFE), 17 loads, bit 17 with 2
     - SIGNOFF PARTIAL with 2 passed: frozen 5 of 5, equiv 6 of 6 against the RTL synthesized with 0xFBFE; 225 nets rerouted, 0 routing violations

The frozen figure ``cells_added`` reads 1 in the first trial and 16 in the
second, although ``base_layers`` finds no cell added or moved: a tie whose
output had no net is counted as added once it drives one. The issue is the
figure's, not the layout's; the metal trials hold no goal on it.

Hand-off
--------

``make handoff`` on this build first failed its own read-back of the func
constraints, because the 41 spare flops' clock pins are unclocked (``check_setup``
lists them). The read-back now leaves out a finding that lists only spare
flops' clock pins and reports their count; any other finding still fails
it. ``make handoff`` and ``make crossing-report`` on the release build, from the checkout at 2d2b431, then built and read back every view: the LEF and SS model routed 902 nets in a small top with 0 violations, the netlists linked 100,610 and 360,077 instances, both timing models timed 420 outputs and 478 inputs, and each SDC read-back counted 41 spare flops unclocked and nothing else; 2,228 crossing pairs, none over 80 ps. The changed read-back was seen to fail on the func SDC with ``fe_clk`` left out (1,251 unclocked pins, the 41 spare ones among them).

Not checked
-----------

Antenna, rebuilt, levels and faults have nothing to judge here, as in
release 1.3. The ``ds_in`` figure is not sign-off's. Neither metal trial ran
DRC, LVS or IR, since a metal ECO's own sign-off would.
