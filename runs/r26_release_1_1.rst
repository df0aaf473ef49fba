r26: release 1.1, clean sign-off of the cloned bank gates
=========================================================

Commit eeb6b1e (its layout flow is that of 3b0d00a, trial t14 of run r25) was
cloned into an empty folder, with build/ linked to an empty folder, and
rebuilt by one plain ``make signoff``: synthesis to GDS with the ECO, the
whole sign-off with ``--record``, then the own checks. Every flow figure came
out as in trial t14 (final WNS +32.8 ps, hold +10.1 ps, the same clock
arrivals to 0.1 ps). The sign-off command's verdict was::

    SIGNOFF PASS channelbill: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clean clone's folder, which does
not hold the specification's locked copy; it passed in the release run below,
run from the project's checkout on the same build. The record check wrote the
16 figures now committed in runs/signoff.csv (against r18: cell area 15,980.5
um2 for 15,804.6, setup +39.2 ps for +21.9, hold +8.9 ps for +2.1, power 152.6
mW for 148.8, wire 1.655 m for 1.645).

The own checks, ``make own-checks`` at the end of the same run, all passed::

    PASS scan-shift
    PASS scan-enable
    PASS reset-xcheck
    PASS clock-tree
    PASS crossing-arrivals
    PASS slvt-share
    PASS utilization
    PASS scan-chains
    PASS handoff-paths
    PASS divider-states
    PASS clock-advance
    PASS hold-classes

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - +39.2
     - +282.8
     - +323.8
   * - hold, func (ps)
     - +36.5
     - +21.2
     - +8.9
   * - setup, shift (ps)
     - +4,787.5
     - +5,552.6
     - +5,950.4
   * - hold, shift (ps)
     - +36.5
     - +21.2
     - +8.9
   * - output hold, func (ps)
     - +100.0
     - +62.9
     - +45.3
   * - hold at the ds_in ports, func / shift (ps)
     - +72.5 / +72.1
     - +43.3 / +39.5
     - +24.8 / +22.9

Other checks: IR drop VDD 2.31% (16.2 mV), VSS 1.72% (12.0 mV) against 3%,
both worst at one macro's clock tap buffer in the top row (302.3, 255.2 um),
against 1.27% and 1.11% in r18; power 152.6 mW on the workload run at TT
(macros 123.9 mW, clock 9.9 mW); slew and capacitance with no pin over at any
corner (worst 309 ps against 320 at SS, a scan enable pin), clock slew 38.0 ps
at TT against 60; routing 0 violations, 0 opens of 112,452 nets, nothing
above M7; DRC 0 violations over 258 rules; LVS, equivalence (19,555 registers,
404 outputs, 6,152 macro inputs) and the RTL check pass; gatesim passes all 12
runs on the synthesized and the final netlist from three random starts and all
ones; mutants 28 of 30 caught (control 18 of 20); line coverage 97.2%, branch
coverage 96.4%; goals: four channels 38,056, transform 6,218, update 4,132
cycles, die area 90,879 um2.

The worst setup path at SS is in the butterfly's third product register
(``u3_re[1]`` to ``u_product_3/ri_low[21]``). The worst hold path at FF, in
both modes, is the readout handoff (``u_readout/pair_tag[0]`` to
``capture_tag[0]``, +8.9 ps), the pair that the launch delay was built for;
the own handoff check reads +10.1 ps on it from the router's timer. The
``ds_in`` ports' hold at FF, read from the sign-off command's per-endpoint
slack table of each mode, rose from +5.2 ps (func) and +2.1 ps (shift) in r18
to +24.8 and +22.9 ps: the ECO's two fast-corner hold passes run after the
func and shift passes and keep their 20 ps margin at the ports.

Own clock checks against r18 and r24
------------------------------------

.. list-table:: SS unless stated, ps
   :header-rows: 1

   * - Figure
     - r18 (release 1.0)
     - r24 (not kept)
     - r26 (release 1.1)
   * - insertion clk_dsp (limit 350)
     - 395.5
     - 349.2
     - 340.9
   * - insertion clk_est / clk_ctl (limit 420)
     - 378.9 / 360.9
     - 373.1 / 345.0
     - 310.1 / 337.6
   * - skew clk_dsp / clk_est / clk_ctl (limit 80)
     - 73.2 / 70.2 / 31.9
     - 61.8 / 124.1 / 29.8
     - 53.3 / 42.6 / 25.9
   * - crossing arrivals, worst pair SS / FF (limit 80)
     - 50.7 / 36.0
     - 81.4 / 66.0
     - 64.3 / 63.0
   * - handoff lead SS / FF
     - 4.0 to 50.7 / 3.5 to 36.0
     - to -10.0 at FF
     - 14.5 to 64.3 / 9.5 to 63.0
   * - handoff hold at FF, sign-off
     - +12.4 (own check)
     - -2.4
     - +8.9
   * - least macro advance SS / FF
     - 10.2 / 10.9
     - -19.0 at SS
     - 3.7 / 7.2
   * - macros behind their driving registers at SS
     - 0
     - 9
     - 0
   * - macros under the plan's 30 ps at SS
     - 9
     - not counted
     - 9
   * - hold at FF, ds_in ports, func / shift
     - +5.2 / +2.1
     - over +12.6 / over +2.2
     - +24.8 / +22.9
   * - hold cells, SRAM class / all
     - 3,266 / 7,480
     - 3,713 / 7,923
     - 1,262 / 5,345

The arrivals against the plan's table (``doc/plan.rst``, clock arrival plan)
are those of trial t14: clk_dsp 287.6 to 340.9 ps against the planned 285 to
340, 0.9 ps over the plan's aim and 9.1 ps inside the limit; clk_est 267.5 to
310.1 and clk_ctl 311.6 to 337.6 inside their planned windows; the capture
registers on clk_est's own leaves with no cell on the capture side. The
per-level delays of the latest clk_dsp path are those of t14 in run r25.
Routed insertion moved by up to 7 ps between trials whose clock stages
differed only slightly (t11 347.4, t12 352.7, t13 353.3 ps), so the 9.1 ps
inside the limit is about one such scatter.

Hold cells by class (``make hold-classes``):

.. code-block:: text

    class         cells endpoints   func/ss   func/ff  shift/ss  shift/ff    margin   untimed
    scan           1067       790         0       225         0        54       788         0
    sram           1262       936         0       654         0         0       608         0
    port           1962       513         1       440         0      1386       135         0
    crossing        189        98         0         3         0         0       186         0
    functional      865       678         0        45         0         0       820         0
    total          5345                   1      1367         0      1440      2537         0

Clock advance at SS (``make clock-advance``): every macro is clocked ahead of
its driving registers, from 3.7 ps (``u_estimate_b1``) to 79.5 ps; nine are
under the plan's 30 ps (the two estimate banks at 3.7 and 8.0 ps and seven
capture banks at 20.9 to 29.2 ps), and at FF the advance is 7.2 to 57.2 ps.
Macro input hold is at least +85.3 ps at SS and +18.6 ps at FF.

Macro clock slew
----------------

The sign-off command's clock check limits the slew at the 19,554 register
clock pins at TT (worst 38.0 ps against 60) and measures no macro clock pin.
``make macro-clock-slew``, written after this run and run on its final
database, reads the slew at each macro clock pin with the final parasitics:

.. code-block:: text

    macro_clock_slew ss: 24 macro clock pins, worst 148.4 ps
    macro_clock_slew tt: 24 macro clock pins, worst 128.3 ps
    macro_clock_slew ff: 24 macro clock pins, worst 118.2 ps

Twelve are over 60 ps at TT (60.7 to 128.3 ps). Each is driven by a BUFx4
tap buffer placed beside its tap, and the twelve drive 40.1 to 110.7 um of
wire to the pin (the worst, ``u_capture_c2_b0_m0``, 110.7 um). Run r24's
layout, rebuilt from 7fdd87a, read 168.3 ps at SS and 139.9 ps at FF.
Release 1.0's layout, rebuilt from d4577b4 in its own folder, read 125.7 ps
at SS, 106.3 ps at TT and 96.7 ps at FF, with 23 of 24 pins over 60 ps at
TT: the builder's tree clocked the macros from leaf buffers as far away.
The electrical check holds every pin, these included, within Liberty's
limits at every corner, which for the SRAM clock pins is 227 ps. The SRAM
views' clock-to-output (218 ps) and setup and hold (50 ps) are flat over 9 to
227 ps of clock slew, so the timing of the macros does not show the slow
edges. The figure stands open in ``macro-clock-slew``.

Trial t27: a repeater at the macro clock pin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see what the remedy costs, the clock stage of this build was run again
with one change, not kept in the flow: where a macro's tap buffer stood more
than 30 um from the macro's clock pin (15 macros), a BUFx4 was placed at the
pin, and the stages after it were run to the final database. The own checks
on it:

.. list-table:: SS unless stated, ps
   :header-rows: 1

   * - Figure
     - r26
     - t27
   * - macro clock slew, worst at SS / TT / FF
     - 148.4 / 128.3 / 118.2
     - 71.9 / 52.6 / 42.8
   * - macro clock pins over 60 ps at TT
     - 12
     - 0
   * - least macro advance SS / FF
     - 3.7 / 7.2
     - -20.8 / -5.0
   * - macros behind their driving registers at SS
     - 0
     - 2
   * - insertion clk_dsp
     - 340.9
     - 348.0
   * - handoff lead at FF, its hold at FF
     - 9.5, 10.1
     - 5.3, 6.7
   * - crossing arrivals SS / FF
     - 64.3 / 63.0
     - 69.1 / 64.0
   * - hold cells, SRAM class / all
     - 1,262 / 5,345
     - 1,247 / 5,456

The repeaters bring every macro clock pin under 60 ps at TT, but the two
capture banks of channel 1 (``u_capture_c1_b0_m0`` and ``m1``), whose strong
tap buffers already drove 43 um, fall 20.8 and 19.1 ps behind their
registers, since the tap was chosen before the repeater's delay was known.
The clock stage did not touch the tree above the taps, so the 7 ps on
clk_dsp's insertion is routing and repair moving with the new cells, the
scatter seen in run r25. A remedy therefore has to choose the tap with the
repeater counted; t27 is not a candidate.

Scan trace of chain 2
---------------------

``scripts/check_floorplan.tcl`` now follows clock inverters along a chain.
On this build it traces all 16 chains (19,538 of 19,538 scan flops; clk_dsp
10 chains, longest 1,304). The flow put no clock inverter on a chain here, so
the bad input was made on run r24's layout, rebuilt from commit 7fdd87a in
its own folder, where repair had put a CKINVDCx20 between chain 2's last flop
and scan_out. ``tests/cases/scan_chain_cut.tcl`` cut the chain at that
inverter's input (``cut the chain at rebuffer14245/A``), and ``make
scan-chains`` on the cut copy failed, while the uncut copy passed::

    cut:   FAIL scan_stitching  19538 of 19538 scan flops on 15 chains {chain 2 reaches 0 scan inputs after 1304 flops} {chain 2 reaches no scan_out after 1304 flops}
    uncut: PASS scan_stitching  19538 of 19538 scan flops on 16 chains

Release run
-----------

The figures that the run recorded were committed (f47d9a2), and the release
bars were run on the same build from the project's checkout at that commit
(``signoff run signoff/channelbill.toml --release``; during the run only
documents and the open list were edited there)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS channelbill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the 16 recorded figures with this run's, each
within its band. The mutant survivors it names are the four ``bench-*`` rows
of signoff/pending, as in r18.

Hand-off views and crossing report
----------------------------------

``make handoff crossing-report`` on this build built and read back every
view: the GDS, the LEF (902 signal pins on M4 and M5, VDD and VSS as 28
shapes each on M9, routed from a top with 0 violations), the timing models at
SS and FF (420 outputs and 478 data inputs timed, none without an arc), the
netlists (100,255 cells linked to Liberty, 363,128 with physical cells linked
to LEF), the SPEF at both corners and the SDC of each mode (func: 4 clocks,
worst slack +32.8 / +36.8 ps at SS and +325.6 / +10.1 ps at FF; shift:
+10.1 ps hold at FF). The crossing-arrival report, in excerpt:

.. code-block:: text

    launch   capture    pairs     SS worst     FF worst    over 80
    clk_ctl  clk_dsp      222         32.9         11.0          0
    clk_ctl  clk_est       65         52.2         39.7          0
    clk_dsp  clk_ctl     1135         36.8         16.3          0
    clk_dsp  clk_est       82         64.3         63.0          0
    clk_est  clk_ctl      704         61.1         41.8          0
    clk_est  clk_dsp       20         54.8         55.9          0
    total                2228                                    0

    launch   capture    SS lau   SS cap  SS diff   FF lau   FF cap  FF diff  launch clock pin -> capture clock pin
    clk_dsp  clk_est     334.6    270.3    -64.3    226.1    171.6    -54.6  u_fft_engine/u_readout/pair_data[57]$_DFF_P_/CLK -> u_fft_engine/u_readout/capture_data[57]$_DFF_P_/CLK
    clk_dsp  clk_est     331.3    268.9    -62.5    228.2    165.2    -63.0  u_fft_engine/u_readout/pair_tag[12]$_DFF_P_/CLK -> u_fft_engine/u_readout/capture_tag[12]$_DFF_P_/CLK

The worst pairs are the readout handoff, where the capture register is
clocked ahead of its read register by design.

The layout picture of this build is ``runs/r26_layout.png``.
