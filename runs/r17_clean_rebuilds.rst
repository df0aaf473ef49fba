r17: clean rebuilds after the closure changes
=============================================

The fixes of runs r12 to r16 and the review cases were merged, and the block was
rebuilt with ``make signoff`` from a clean checkout with an empty build folder.
Two rebuilds stopped short of a full pass, each on a cause that the merge had
brought in.

Scan inputs on handoff nets (commit 1f2230a)
--------------------------------------------

The handoff nets are kept from repair from placement on, so that each clk_est
capture register takes its read register's QN with no cell between. The scan
chains are restitched by clock leaf after the trees, and 80 scan inputs then sat
on handoff nets. The read registers are clocked early, for the capture lead,
so the flop after one of them in its chain missed hold, and repair could not
pad a net that it may not touch. The ECO ended with::

    [INFO RSZ-0046] Found 35 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack min -17.54

The worst path ran from ``u_fft_engine/u_readout/pair_data[51]`` QN straight
to ``u_frontend/u_channel_3/read_data_q[173]/SI`` at FF. The run was stopped
in sign-off. Such a scan input now takes the net through a buffer of its own,
whose output repair may pad (commit 3e16741). The final stage then read hold
+9.1 ps over both corners, and the handoff check 81 of 81 nets clean.

Slew on long handoff nets (commit 3e16741)
------------------------------------------

The whole sign-off ran on this rebuild. Setup and hold passed in both modes at
both corners, and so did IR drop, crossings, clocks, gatesim and the other
timing and layout checks that finished. Electrical failed::

    FAIL  electrical   11 of 13 items passed, 977 s
            fail slew/func/SS: 16 pins over; worst u_fft_engine/u_readout/capture_tag[10]$_DFF_P_/D 0.398 ns (at most 0.32)

Six handoff nets run far from their read registers (25 fF and 50 ps of wire on
``pair_tag[10]``), and without repair buffers a single-drive scan flop cannot
meet the slew limit over them. The ECO now gives the read register of a
handoff net the strongest drive of its scan flop where the extracted slew
exceeds 280 ps (commit 3ab0dd5). In the rebuild of that commit's flow the
shift pass upsized seven read registers and the functional pass one, the
final stage read no slew violation at SS, and hold stayed +6.1 ps over both
corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1f2230a
     - 3e16741
     - 3ab0dd5 (flow)
   * - worst hold, final stage, both corners (ps)
     - -17.6
     - +9.1
     - +6.1
   * - worst setup, final stage (ps)
     - +18.8
     - +17.1
     - +17.0
   * - slew violations at SS
     - not measured
     - 16 pins
     - 0
   * - handoff nets with a cell
     - 0
     - 0
     - 0

The verdict of the sign-off on 3e16741 was::

    SIGNOFF FAIL channelbill (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

DRC, LVS, IR drop (VDD 1.29%, VSS 1.11%), gatesim from every start, crossings,
clocks, slack, rtl, mutants and goals passed. The record check failed only
because its open row was still listed. The figures that this run wrote with
``--record`` were committed as runs/signoff.csv and the row was closed. The own
checks passed but for the clk_dsp insertion (395.5 ps against 350).

.. image:: r17_layout.png
   :width: 480
