r28: release 1.2, clean sign-off of the macro clock branches
=============================================================

Commit 1c63d7c (the flow of trial t46 of run r27) was cloned into an empty
folder, with build/ linked to an empty folder and HOME empty, and rebuilt by
one plain ``make signoff``: synthesis to GDS with the ECO, the whole sign-off
with ``--record``, then the own checks, in 78 minutes at four threads. The
final DEF came out byte-identical to trial t46's. The sign-off command's
verdict was::

    SIGNOFF PASS channelbill: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clean clone's folder, which does
not hold the specification's locked copy; it passed in the release run below.
The record check wrote the 16 figures now committed in runs/signoff.csv
(against r26: cell area 15,998.6 um2 for 15,980.5, setup +28.8 ps for +39.2,
hold +8.3 ps for +8.9, power 152.9 mW for 152.6, wire 1.666 m for 1.655).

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
    PASS macro-clock-slew
    PASS hold-classes

``signoff run signoff/channelbill.toml --release`` then ran on the same
build from a fresh clone of commit 806025f, which holds this run's recorded
figures in runs/signoff.csv, beside the specification's locked copy, in 30
minutes::

    SIGNOFF PASS channelbill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the lock check 3 of 3 and the record check 18 of 18.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - +28.8
     - +268.1
     - +315.6
   * - hold, func (ps)
     - +36.5
     - +21.3
     - +8.3
   * - setup, shift (ps)
     - +4,866.8
     - +5,618.0
     - +6,018.0
   * - hold, shift (ps)
     - +36.5
     - +21.3
     - +8.3
   * - output hold, func (ps)
     - +99.9
     - +69.7
     - +51.1
   * - hold at the ds_in ports, func / shift (ps)
     -
     -
     - +29.4 / +25.9

Other checks: IR drop VDD 2.28% (15.9 mV) at the tree buffer
``clkbuf_5_14__f_clk_dsp`` and VSS 1.84% (12.9 mV) at the
``capture_c3_b0_m1`` tap buffer, both at (302.5, 255 um) in the top row,
against 2.31% and 1.72% in r26; power 152.9 mW on the workload run at TT
(macros 123.9 mW, clock 10.1 mW); slew and capacitance with no pin over at any
corner (worst 310.2 ps against 320 at SS, a scan enable pin; at TT and FF the
pin buffer input of ``capture_c1_b0_m1``, 213.1 and 204.8 ps); clock slew
39.4 ps at TT against 60; routing 0 violations, 0 opens of 112,147 nets,
nothing above M7; DRC 0 violations over 258 rules; LVS, equivalence (19,555
registers, 404 outputs, 6,152 macro inputs) and the RTL check pass; gatesim
passes all 24 runs; mutants 28 of 30 caught (control 18 of 20); line coverage
97.2%, branch coverage 96.4%; goals: four channels 38,056, transform 6,218,
update 4,132 cycles, die area 90,879 um2.

The worst setup path at SS is a butterfly product register
(``u2_im[9]`` to ``u_product_2/ir_high[24]``), +28.8 ps, where r26's worst
was a neighbouring product path at +39.2 ps; the new clock stage left these
paths about 10 ps tighter after repair. The worst hold path at FF, in both modes, is the readout
handoff (``pair_tag[13]`` to ``capture_tag[13]``, +8.3 ps; the own check reads
+11.3 ps on it from the router's timer).

From the sign-off command's per-endpoint slack tables, against r26:

.. list-table:: ps, both modes where they differ by no more than 0.1 ps
   :header-rows: 1

   * - Paths
     - r26
     - r28
   * - macro outputs into registers, hold at FF
     - +113.9
     - +123.6
   * - macro outputs into registers, setup at SS
     - +331.0
     - +211.7
   * - registers into macro inputs, setup at SS
     - +202.4
     - +134.1
   * - registers into macro inputs, hold at FF
     - +18.6
     - +16.3
   * - into the read registers (``pair_*``), setup at SS, func
     - +148.7
     - +175.1

Own clock checks against r26
----------------------------

.. list-table:: SS unless stated, ps
   :header-rows: 1

   * - Figure
     - r26 (release 1.1)
     - r28 (release 1.2)
   * - insertion clk_dsp (limit 350, plan's aim 340)
     - 340.9
     - 344.9
   * - insertion clk_est / clk_ctl (limit 420)
     - 310.1 / 337.6
     - 313.0 / 342.2
   * - skew clk_dsp / clk_est / clk_ctl (limit 80)
     - 53.3 / 42.6 / 25.9
     - 55.1 / 44.0 / 26.8
   * - crossing arrivals, worst pair SS / FF (limit 80)
     - 64.3 / 63.0
     - 62.2 / 62.6
   * - handoff lead SS / FF
     - 14.5 to 64.3 / 9.5 to 63.0
     - 13.2 to 62.2 / 8.5 to 62.6
   * - handoff hold at FF, own check / sign-off
     - +10.1 / +8.9
     - +11.3 / +8.3
   * - macro advance SS
     - 3.7 to 79.5
     - 14.3 to 48.7
   * - macros in 30 to 40 ps / under / over at SS
     - 3 / 9 / 12
     - 14 / 7 / 3
   * - least macro advance at FF
     - 7.2
     - 6.0
   * - macro clock slew, worst SS / TT / FF (plan 60 at TT)
     - 148.4 / 128.3 / 118.2
     - 65.6 / 47.6 / 38.1
   * - macro clock pins over 60 ps at TT
     - 12
     - 0
   * - hold cells, SRAM class / all
     - 1,262 / 5,345
     - 1,175 / 5,477

Hold cells by class (``make hold-classes``):

.. code-block:: text

    class         cells endpoints   func/ss   func/ff  shift/ss  shift/ff    margin   untimed
    scan           1108       815         0       209        26        24       849         0
    sram           1175       694         0       627         0         0       548         0
    port           2081       552       912       858        23        15       273         0
    crossing        202       104         0         9         0         0       193         0
    functional      911       684         0        27         0         0       884         0
    total          5477                 912      1730        49        39      2747         0

The SRAM class fell by 87 cells with the larger advance, and the port class
rose by 119; the total rose by 132 cells (2.5%).

The macro clock table of ``doc/plan.rst`` (macro clock plan) is this run's
``make macro-clock-table``. Fourteen macros are within 30 to 40 ps at SS,
seven under (down to 14.3 ps) and three over (up to 48.7 ps); each stands in
``clock-advance`` with its cause.

Latest clk_dsp path
-------------------

``make clock-path-levels`` on this build, SS, extracted (cell and wire delay
of each level, the input slew, the routed length of the level's net):

.. code-block:: text

    lvl cell                                 master     in     out    cell  wire  inslew  length
    0   clkbuf_0_clk_dsp                     BUFx24     15.0   43.6   28.7  15.5   34.3   106.6
    1   clkbuf_leaf_0_clk_dsp                BUFx12f    59.1   85.3   26.2   8.3   50.6   141.6
    2   clkbuf_1_0_0_clk_dsp                 BUFx8      93.6  122.4   28.7   0.6   36.7     2.9
    3   clkbuf_2_0_0_clk_dsp                 BUFx16f   123.0  148.2   25.3  26.0   15.2   338.6
    4   clkbuf_3_3__f_clk_dsp                BUFx12f   174.3  211.5   37.2  11.1   91.3   275.7
    5   clkbuf_leaf_24_clk_dsp               BUFx12f   222.6  262.1   39.5  11.1   71.4   155.0
    6   clkbuf_leaf_105_clk_dsp              BUFx12f   273.2  309.6   36.4   4.6   70.4    27.3
    7   u_channel_1/u_read_gate/u_icg_leaf_9 ICGx8DC   314.1  336.4   22.3   8.4   48.3    61.6
        u_frontend/u_channel_1/read_data_q[30] CLK at 344.9 ps

Level 3 drives 339 um of M6 and M7 to six loads, and levels 4 and 5 take 91
and 71 ps of slew at their inputs; wire carries 86 of the path's 345 ps. This
is the south-west subtree whose reroutes moved insertion between trials (run
r27), and it stands open in ``clock-insertion-aim``.

Hand-off views
--------------

``make handoff`` and ``make crossing-report`` ran on the same build from the
same clone, and every read-back passed: the router placed the block's LEF and
slow model in a small top and routed its 902 ports with 0 violations; the
router's timer read both modes' SDC at both corners (func: setup +22.2 ps at
SS, hold +11.3 ps at FF); the stand-alone timer read both timing models (420
outputs and 478 data inputs timed, none without an arc) and the netlist. The
crossing report lists 2,228 register pairs, none over 80 ps (worst 62.2 ps at
SS and 62.6 ps at FF, clk_dsp into clk_est). The hand-off SDC counts the port
budgets from clk_dsp at 291.7 ps (SS) and 194.0 ps (FF), clk_est at 269.1 and
177.0 ps, clk_ctl at 299.3 and 193.6 ps and fe_clk at 147.6 and 95.2 ps, each
the register nearest its clock's mean arrival.

What failed or went unchecked
-----------------------------

- The plan's 340 ps aim (344.9 ps), the 30 to 40 ps window for ten macros,
  and the VSS drop's rise stay open, each in ``signoff/pending``.
- The first attempt of this run stopped at global route when the disk filled
  with trial builds; the trial builds were removed and the run was started
  again from an empty build folder. The figures above are those of the second,
  complete run.
- The advance figures carry no derates; the sign-off hold and setup figures
  above do.
