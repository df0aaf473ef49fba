r18: clean sign-off of the released commit
==========================================

Commit d4577b4 (its layout flow is that of 3ab0dd5) was cloned into an empty
folder, with build/ linked to an empty folder, and rebuilt by one plain
``make signoff``: synthesis to GDS with the ECO, the whole sign-off with
``--record``, then the own checks. The verdict was::

    SIGNOFF PASS channelbill: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check has nothing to compare in a ``--record`` run: it wrote the 16
figures now committed in runs/signoff.csv (against the r17 figures, cell area
15,804.6 um2 for 15,802.6, setup +21.9 ps for +22.0, hold +2.1 ps for +2.0,
power 148.8 mW, wire 1.645 m).

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func (ps)
     - +21.9
     - +289.3
     - +333.4
   * - hold, func (ps)
     - +36.4
     - +19.3
     - +5.2
   * - setup, shift (ps)
     - +5,127.5
     - +5,782.1
     - +6,146.6
   * - hold, shift (ps)
     - +36.4
     - +17.6
     - +2.1
   * - output hold, func (ps)
     - +103.0
     - +70.4
     - +50.9

Other checks: IR drop VDD 1.27% (8.89 mV), VSS 1.11% (7.77 mV) against 3%;
power 148.8 mW on the workload run at TT (macros 123.9 mW); slew and
capacitance with no pin over at any corner (worst slew 310 ps against 320 at
SS); routing 0 violations, 0 opens of 114,766 nets, nothing above M7; DRC 0
violations over 258 rules; LVS, equivalence and the RTL check pass; gatesim
passes all 12 runs on the synthesized and the final netlist from three random
starts and all ones; mutants 28 of 30 caught (control 18 of 20); line coverage
97.2%, branch coverage 96.4%; goals: four channels 38,056, transform 6,218,
update 4,132 cycles, die area 90,879 um2.

The worst setup path is inside the butterfly's product register
(``u_product_1/ir_high[0]`` to ``ir[31]``). The worst hold paths at FF are
the ``ds_in`` ports into the pass-through's first stage
(``ds_in[52]`` to ``u_passthrough/stage_1[52]``): +5.2 ps in func and +2.1 ps
in shift. The port budget's minimum input delay is 0 from the mean clock
arrival, and that register's clock arrives after the mean. The ECO repairs
hold to a 12 ps margin, but its func pass ended at +6.1 ps and the shift pass
ran before the func pass re-routed the block, so the shift margin at these
ports was not held. The margin is thin: a chip whose ``ds_in`` drivers arrive
earlier than the budget's 0 ps would miss hold there.

Own checks
----------

All passed but the clk_dsp insertion delay, whose row stays open:

.. code-block:: text

    FAIL insertion clk_dsp  395.5 ps (limit 350) at u_frontend/u_channel_1/read_data_q[15]$_DFF_P_
    PASS skew clk_dsp   73.2 ps (limit 80) over 13045 registers
    PASS insertion clk_est  378.9 ps (limit 420)
    PASS skew clk_est   70.2 ps (limit 80) over 4172 registers
    PASS insertion clk_ctl  360.9 ps (limit 420)
    PASS skew clk_ctl   31.9 ps (limit 80) over 1127 registers
    crossing_arrivals ss: 164 crossings, 2228 register pairs, worst 50.7 ps (limit 80), 0 over
    crossing_arrivals ff: 164 crossings, 2228 register pairs, worst 36.0 ps (limit 80), 0 over
    PASS slvt_share             8.7% of 102572 logic cells (limit 32%)
    PASS scan_chains            clk_dsp 13038 flops on 10 chains, longest 1304 (bound 1304), spread 0.1%
    handoff_paths PASS: 81 paths, 0 with a cell or a wrong source
    DIVIDER PASS 128 start states
    SCAN SHIFT PASS 16 chains, 1504 cycles
    RESET XCHECK PASS, 639 clk_dsp cycles

Clock advance (``make clock-advance``): the 24 macros are clocked 10.2 to
78.7 ps ahead of their driving registers at SS and 10.9 to 42.0 ps at FF; nine
have less than the plan's 30 ps at SS. Their inputs keep hold cells, and the
worst macro input hold is +76.9 ps at SS and +13.1 ps at FF. The 81 handoff
capture registers lead their read bits by 4.0 to 50.7 ps at SS and 3.5 to
36.0 ps at FF, with worst hold +36.8 and +12.4 ps and no cell on any of them.

Hold cells by class (``make hold-classes``): 7,480 in all, against 7,464 in
r17 and 14,899 in r14.

.. code-block:: text

    class         cells endpoints   func/ss   func/ff  shift/ss  shift/ff    margin
    scan           1618      1111         0       427        39         0      1152
    sram           3266      1879         0      1136         0         0      2130
    port           1849       678         0       527       940         6       376
    crossing        145        93         0         0         0         0       145
    functional      602       415         0        37         0         0       565

Hand-off views and crossing report
----------------------------------

``make handoff crossing-report`` on this database built and read back every
view: the GDS, the LEF (902 signal pins on M4 and M5, VDD and VSS as 28
shapes each on M9, routed from a top with 0 violations), the timing models
at SS and FF (420 outputs and 478 data inputs timed, none without an arc),
the netlists (102,596 cells linked to Liberty, 371,349 with physical cells
linked to LEF), the SPEF at both corners and the SDC of each mode (func: 4
clocks, worst slack +17.0 / +36.6 ps at SS and +334.0 / +6.5 ps at FF;
shift: +3.5 ps hold at FF). The crossing-arrival report, in excerpt:

.. code-block:: text

    launch   capture    pairs     SS worst     FF worst    over 80
    clk_ctl  clk_dsp      222         13.9         12.1          0
    clk_ctl  clk_est       65         22.5         20.8          0
    clk_dsp  clk_ctl     1135         16.5         23.4          0
    clk_dsp  clk_est       82         50.7         36.0          0
    clk_est  clk_ctl      704         45.3         26.2          0
    clk_est  clk_dsp       20         39.0         34.6          0
    total                2228                                    0

    launch   capture    SS lau   SS cap  SS diff   FF lau   FF cap  FF diff  launch clock pin -> capture clock pin
    clk_dsp  clk_est     372.1    321.4    -50.7    251.1    219.7    -31.5  u_fft_engine/u_readout/pair_valid$_SDFFE_PP1P_/CLK -> u_fft_engine/u_readout/capture_valid$_DFF_P_/CLK
    clk_dsp  clk_est     356.1    309.3    -46.8    237.0    201.0    -36.0  u_fft_engine/u_readout/pair_tag[6]$_DFF_P_/CLK -> u_fft_engine/u_readout/capture_tag[6]$_DFF_P_/CLK
    clk_est  clk_ctl     377.1    331.8    -45.3    241.9    218.5    -23.4  u_probe_estimator/coef_rd_data[45]$_DFF_P_/CLK -> u_packet_port/u_response_queue/entry1[45]$_DFFE_PP_/CLK

Release run
-----------

The release bars were then run on the same build and the committed
runs/signoff.csv (``signoff run signoff/channelbill.toml --release``)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS channelbill: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared all 16 recorded figures with this run's, each
within its 2% band. The mutant survivors it names are the four ``bench-*``
rows of signoff/pending (product rounding, FIFO read pointer, FIFO full flag,
status word select).

.. image:: r18_layout.png
   :width: 480
