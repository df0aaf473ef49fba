r22 and r23: the readout's capture clock buffers
================================================

Runs r22 and r23 kept the tree of run r20 (the builder's tree over the cloned bank
gates) and changed only the readout's capture clock buffers, whose long wires had failed
r20's sign-off on clock slew (84 ps at TT against 60) and on one hold path at FF
(-0.4 ps). Both were clean clones built by ``make signoff``.

r22 (commit 82f0e56) made each capture buffer a BUFx12f by its tap. At the tree one group
of 20 capture registers came 56 ps behind its read registers. The step that delays a group clocked too far ahead had
put a BUFx2 after the capture buffer, where it drove all 20 registers and took 65 ps.
The run was stopped after the tree. From commit 4d7f67f the delay buffers go ahead of
the capture buffer and drive its input alone.

r23 (commit 4d7f67f) then led every group at the tree (3.4 to 44.1 ps) and passed
sign-off's timing::

    PASS  slack        36 of 36 items passed
    FAIL  clocks       20 of 22 items passed
            fail slew/func/TT: 90.042 ps (at most 60), u_fft_engine/u_readout/capture_tag[10]$_DFF_P_/CLK; 8 of 19554 pins over
    PASS  equiv, lvs, crossings, rtl, routing, ir, electrical, power, bench, coverage

The clock figures on r23's final database at SS, routed and extracted, with the late
derate (the own check's method)::

    clk_dsp  285.9 to 351.5 ps, skew 65.6, latest u_frontend/u_channel_1/read_data_q[30]
    clk_est  258.4 to 348.8 ps, skew 90.4 (capture_data registers to est_toggle)
    clk_ctl  314.7 to 344.7 ps, skew 30.0

Delay per level on the latest clk_dsp path::

    port to the root's input                      14.6    14.6
    clkbuf_0 (BUFx24), one load                   39.9    54.5
    BUFx12f, three loads                          35.6    90.1
    BUFx8, five loads                             30.8   120.9
    BUFx16f, four loads                           50.8   171.7
    BUFx12f, nine loads                           48.2   219.9
    BUFx12f, nine loads                           45.4   265.3
    leaf BUFx8, six clones                        57.0   322.3
    clone ICGx8DC to the register                 29.2   351.5

The stronger buffer did not cure the slew, since the wire from a far tap to its group
is what slows the edge. The run was stopped during the gate-level runs, which it killed
(three runs ended with signal 15), so their verdict does not stand. From commit 3da9233
each capture buffer stands at its group's centre and takes its tap through a BUFx12f
feed buffer, and from 7fdd87a a group that no tap leads through the feed falls back to
r23's placement (run r24).
