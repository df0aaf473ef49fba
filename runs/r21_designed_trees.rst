r21: designed trees for the related clocks
==========================================

We built the three related clocks' trees by hand to the plan's insertion budget (commit
bd27328). The bank gates were cloned as in run r20. Below each root, BUFx16f leaf
buffers took clusters of up to 32 registers within 50 um, and the clones drove their
own. The clk_dsp root buffer (BUFx24) stood at the port, and the divider gates, sized up
to ICGx8DC, stood beside it on its net. A trunk ran from each root to the centroid of its
leaf drivers. From there each node drove one node for each quarter of its box while the
box was over 50 um, and below that one node for each share by count, until a node had
at most eight loads. Nodes stood beside the leaf driver nearest their share's centroid.
The trunk's and the first three levels' nets took M6 and M7 at double width and
spacing. Leaf drivers over 30 ps early took a BUFx4 for each 25 ps beyond.

The shape was settled at placement with the clock stage cut short after the trees:

.. list-table:: Latest register at placement, SS (ps)
   :header-rows: 1

   * - Variant
     - clk_dsp
     - clk_est
     - clk_ctl
   * - halves by count at the bottom, nodes at box centres
     - 383.5
     - 375.5
     - 360.3
   * - shares by count up to eight at the bottom
     - 357.8
     - 350.9
     - 360.4
   * - halves over 150 um, quarters down to 50 um
     - 353.7
     - 359.0
     - 384.6
   * - quarters from the centre, nodes by their share's centroid (kept)
     - 335.5
     - 335.9
     - 335.1

The kept shape met the 335 ps budget at placement with skews of 57, 55 and 46 ps. It
then went through the whole flow.

Routed, extracted and checked at SS (``make clock-tree``)::

    FAIL insertion clk_dsp  404.4 ps (limit 350) at u_frontend/u_channel_2/stored[172]$_DFF_P_
    FAIL skew clk_est  154.9 ps (limit 80)
    FAIL skew clk_ctl  102.6 ps (limit 80)
    crossing_arrivals ss: worst 91.8 ps (limit 80), 1 over; ff: worst 84.1 ps, 3 over

Per level on the routed latest path, with the same levels on the latest path at
placement::

    level                          routed   placement
    port to root input               16.2        17.8
    root and trunk (BUFx24)          79.5        56.7
    centre to quarter (BUFx24)       80.9        65.1
    quarter to quarter (BUFx24)      81.7        48.7   six loads routed, four at placement
    quarter to share (BUFx24)        48.0        36.0
    two share levels (BUFx16f)       50.1        52.5
    clone or leaf, and register      48.2        58.7
    total                           404.4       335.5

The long upper nets came out 1.3 to 1.7 times slower than their placement estimate,
although they were held to M6 and M7. The macro taps and readout feeds then hung on
those nets and loaded them further. The same kind of loss stopped run r13's tree. The
builder's tree over the same clones lost only 7 ps to routing (run r20), so the designed
trees were not kept.

An independent review of this structure (``doc/design_review.rst``, DR-18 to DR-26) also
found that the divided clocks start one gate after clk_dsp with no shared trunk, which
puts 60 to 80 ps between the related clocks, and that double-width wires on M6 and M7
are widths that the kit's deck does not allow.

Not checked: sign-off was not run on this layout.
