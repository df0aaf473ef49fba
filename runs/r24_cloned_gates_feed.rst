r24: cloned gates with fed capture clock buffers
================================================

Run r24 is a clean clone of commit 7fdd87a built by ``make signoff``: the builder's tree
over the cloned bank gates (run r20), each readout capture clock buffer at its group's
centre fed through a BUFx12f beside its tap, groups split where their registers lie over
30 um apart, and the group that no tap led through the feed (two registers) taking its
buffer by the tap as in run r20. The ECO ran its two hold passes with the fast corner
alone after the shift and func passes, and padded hold ends left short of the margin
(20 ps behind input ports).

The routed layout of r24 (drawn by ``make picture-final``):

.. image:: r24_layout.png
   :width: 480
   :alt: routed layout of run r24

Sign-off::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.002388 ns (at least 0), u_fft_engine/u_readout/pair_tag[13]$_DFF_P_/QN to u_fft_engine/u_readout/capture_tag[13]$_DFF_P_/D; 2 of 45871 endpoints miss
            fail hold/shift/FF: -0.002388 ns (the same path)


The own checks on the final database (``make own-checks``)::

    PASS insertion clk_dsp  349.2 ps (limit 350) at u_frontend/u_channel_2/stored[222]
    PASS skew clk_dsp   61.8 ps (limit 80)
    PASS insertion clk_est  373.1 ps, clk_ctl 345.0 ps (limit 420)
    FAIL skew clk_est  124.1 ps (limit 80), 249.0 at capture_tag[10] to 373.1 at g_skid[0].held[0]
    crossing_arrivals ss: worst 81.4 ps (limit 80), 1 over; ff: worst 66.0 ps
    FAIL handoff at FF: leads -10.0 to 66.0 ps, worst hold -2.3 ps at capture_data[14]
    FAIL scan_stitching: chain 2 traced to no scan input or scan_out after 1,304 flops
    PASS scan-shift (16 chains, 1,504 cycles), reset, divider states, SLVT 8.4%
    hold classes: 7,923 hold cells (sram 3,713, scan 1,166, port 1,926, crossing 196, functional 922)

.. list-table:: Before and after, SS unless stated
   :header-rows: 1

   * - Figure
     - r18 (release 1.0)
     - r24
   * - insertion clk_dsp (limit 350 ps)
     - 395.5
     - 349.2
   * - skew clk_dsp, clk_est, clk_ctl (limit 80 ps)
     - 73.2, 70.2, 31.9
     - 61.8, 124.1, 29.8
   * - crossing arrivals SS / FF (limit 80 ps)
     - 50.7 / 36.0
     - 81.4 / 66.0
   * - hold at FF, ds_in ports (func / shift)
     - +5.2 / +2.1 ps
     - over +12.6 / over +2.2 ps (no port among the five worst clk_dsp paths)
   * - hold at FF, worst (func / shift)
     - +5.2 / +2.1 ps
     - -2.4 / -2.4 ps (readout handoff)
   * - SRAM hold cells (make hold-classes)
     - 3,266
     - 3,713
   * - all hold cells
     - 7,480
     - 7,923

What it shows:

- The cloned gates reach the insertion limit, by 0.8 ps. The latest path, routed and
  extracted at SS, is the builder's eight levels and a clone::

      port to the root's input                  15.0    15.0
      clkbuf_0 (BUFx24), one load               41.0    56.0
      BUFx12f, three loads                      36.0    92.0
      BUFx8, five loads                         30.8   122.8
      BUFx16f, four loads                       53.1   175.9
      BUFx12f, nine loads                       46.1   222.0
      BUFx12f, nine loads                       48.5   270.5
      leaf BUFx8, five clones                   52.1   322.6
      clone ICGx8DC to the register             26.6   349.2
- With the ECO's fast-corner passes and padded short ends, no ds_in port is among the
  five worst clk_dsp hold paths at FF in either mode. In func mode that puts the ports
  over +12.6 ps (against +5.2 in r18); in shift mode the five worst are handoff paths,
  so the run bounds the ports only by +2.2 ps and does not settle the margin.
- The readout handoff is now what fails. A clone brings the read registers about 50 ps
  earlier than release 1.0's bank gate tree did, so the capture registers must be
  clocked that much earlier on the clk_est tree, which is not built for it. That pulls
  clk_est's skew to 124.1 ps and one crossing pair over 80 ps, and a lead built at
  placement did not hold at FF after routing.
- The scan trace of chain 2 fails although the scan-shift run passes every chain; its
  cause was not found.
- Nine macros are clocked after their earliest driving register (the least advance
  -19.0 ps), met by 447 more SRAM hold cells than release 1.0.

Not run: the rest of sign-off beyond slack, clocks, macros, power and the checks listed
above was still running when the flow was returned to release 1.0's tree; ``--release``.
