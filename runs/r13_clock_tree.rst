r13: a designed clock tree, and the divider registers on the balanced tree
========================================================================

In run r11 clk_dsp reached its latest register 399.4 ps after the port at SS, against a
limit of 350. The builder's tree had nine levels, and its top levels were weak buffers
on long wires. The path to the latest register of r11's tree at placement, SS, late
derate::

    clk_dsp (in)                  13.3
    clkbuf_0_clk_dsp   BUFx24     45.5
    clkbuf_leaf_0      BUFx8     114.8    fanout 6, 34 fF, slew 56 ps
    clkbuf_leaf_2      BUFx12f   154.0
    clkbuf_leaf_5      BUFx16f   189.0
    clkbuf_2_3__f      BUFx12f   242.0
    clkbuf_4_14_0      BUFx8     283.9    fanout 1, a delay for balance
    clkbuf_5_10__f     BUFx12f   312.3
    clkbuf_leaf_176    BUFx8     369.5
    stage_1[225]/CLK             379.6

Designed tree (commit 290ce48)
------------------------------

We built the trees by hand in ``flow/clock.tcl``: a BUFx24 at the clk_dsp pin driving a
trunk of double width and spacing on M6 and M7 to channel C at (211, 129) um, where both
divider gates and three clk_dsp root buffers hang on its end. The root's loads were split
by x among the three roots. Below each root and each divider gate the registers were
clustered by bisection into leaves of at most 32 within 60 um, then middle and branch
levels of at most six nodes. A bank gate joined the level whose buffers had as many
levels below them as the gate's own tree, and trees with fewer levels took buffers in
front, so clk_dsp, clk_est and clk_ctl all had six levels below the trunk end. Slow
branch buffers shared their loads with a copy, and late gates, middle buffers and leaves
took their clock one level higher, early leaves a delay buffer.

At the tree, on placement estimates, the own check read clk_dsp 352.2 ps (skew 87.5),
clk_est 343.2 ps and clk_ctl 310.6 ps at SS, against 379.6 ps for the builder. The routed
and extracted design was far worse:

.. list-table::
   :header-rows: 1

   * - Own check, SS
     - r11, builder
     - designed tree, routed
   * - insertion clk_dsp (ps)
     - 399.4
     - 448.4
   * - skew clk_dsp, clk_est, clk_ctl (ps)
     - 62.6, 75.7, 15.9
     - 145.3, 111.4, 51.7
   * - insertion clk_est, clk_ctl (ps)
     - 394.9, 358.1
     - 360.4, 351.9
   * - crossing arrivals, worst pair SS / FF (ps)
     - 39.8 / 30.5
     - 112.0 / 102.6, 11 crossings over 80

The cause is the branch nets. Bisection without a span limit above the middle level
grouped nodes up to 150 um apart, and such a net routed in M2 to M7 with its vias came out
about twice as slow as its estimate on M6/M7 (``clock_dsp_branch_577`` 105 ps,
``clock_dsp_branch_563`` 80 ps on the latest path). The macro taps also hung on the trunk
and root nets, so the first root drove 11 loads (88 ps). The balance ran on placement
estimates and could not see either. A partial sign-off of this GDS (``--only
slack,clocks,electrical``, stopped in clocks) read setup func/SS -0.6 ps and hold
shift/FF -11.1 ps at scan_in[4], and ``port_buffers`` failed on scan_in[11] and [12],
whose chains began on another flop after the restitching.

The designed tree was therefore not kept. What would make it work: a span limit on every
level, balance after global route on its parasitics, and no taps above the middle level.
We ran out of time for that attempt.

Kept from this run
------------------

- The divider registers move off the builder's first buffer onto the clk_dsp leaf nearest
  them whose registers are within 10 ps of the median clk_dsp register, and the own
  clock check counts them (finding DR-17).
- The scan chains are restitched by clock leaf after the trees (see r14).
- The readout handoff nets are kept from repair, so no hold cell lands between the read
  and capture registers.

Results with the builder's tree
-------------------------------

The flow of commit 290ce48 less the designed tree was built from synthesis to GDS and
checked on the extracted final database (own checks; sign-off in r14). The latest clk_dsp
register sits behind a bank gate; its path at SS, late derate, routed and extracted, gives
the delay per level::

    clk_dsp (in)                      13.0
    clkbuf_0_clk_dsp       BUFx24     43.5   +30.6
    clkbuf_leaf_0          BUFx8     114.2   +70.7   fanout 6, slew 57 ps
    clkbuf_leaf_1          BUFx16f   158.2   +43.9
    clkbuf_leaf_3          BUFx12f   203.8   +45.6
    u_read_gate/u_icg      ICGx2     263.4   +59.6
    clkbuf_0__025483_      BUFx24    295.2   +31.9
    clkbuf_2_3__f          BUFx8     349.8   +54.6
    clkbuf_leaf_18         BUFx8     392.6   +42.8
    read_data_q[15]/CLK              393.4

.. list-table::
   :header-rows: 1

   * - Own check
     - r11
     - r13, SS
     - r13, FF
   * - insertion clk_dsp (ps, limit 350)
     - 399.4
     - 393.4, FAIL
     - 264.6
   * - insertion clk_est, clk_ctl (ps, limit 420)
     - 394.9, 358.1
     - 393.7, 352.5
     - 259.6, 225.6
   * - skew clk_dsp, clk_est, clk_ctl (ps, limit 80)
     - 62.6, 75.7, 15.9
     - 59.1, 76.7, 12.6
     - 47.7, 55.2, 14.5
   * - clk_dsp registers counted
     - 13,045
     - 13,049
     - 13,049
   * - crossing arrivals, worst pair (ps, limit 80)
     - 39.8 / 30.5
     - 40.0
     - 32.0

The four divider registers now hang on ``clknet_leaf_130_clk_dsp``, 17.4 um away, whose
registers are within 10 ps of the median clk_dsp register (358.1 ps at the tree), and the
skew figure counts them. Insertion at SS stays over its limit by 43 ps. The builder's
second level (``clkbuf_leaf_0``, a BUFx8 driving six long wires, 71 ps) and the bank
gate with the tree behind it (ICGx2, 60 ps) cost most. The next attempt should keep the
builder's leaves and replace only its top three levels by a trunk and taps limited in
span, balanced after global route.
