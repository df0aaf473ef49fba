r09: clock trees, macro clocks and the readout handoff
======================================================

The trees are built in one pass from the clk_dsp port (``flow/clock.tcl``). The divided
clocks leave their clock gates on the clk_dsp tree, and the builder balances the gated
branches against the root's own, so all three related trees end at one insertion delay.
Clock wires are estimated as M5 (19 ohm/um) instead of the platform's 51 ohm/um, and the
trees use SLVT buffers only. After the trees the constraints are read again with
``clock_tree_built`` set, so the port budgets count from the built trees, and setup and
hold are repaired at the slow and fast corners together.

Insertion delay
---------------

The first tree (BUFx4 to BUFx16f, clusters of 24 registers within 40 um) had twelve
levels. The own clock check read it over the limit at the slow corner::

    FAIL insertion clk_dsp  396.3 ps (limit 350) at u_passthrough/stage_2[111]$_DFF_P_
    PASS skew clk_dsp   48.6 ps (limit 80) over 13045 registers

We built the tree alone on the same placement with a few settings, judging each by the
builder's own latency figure for clk_dsp:

.. list-table::
   :header-rows: 1

   * - Buffers, cluster size and span, slew aim at SS
     - Levels
     - Latency (ps)
     - Slew at a register (ps)
   * - BUFx4 to BUFx16f, 24 in 40 um, library default
     - 12
     - 330 to 374
     - 44
   * - BUFx8 to BUFx24, 32 in 50 um, library default
     - 11
     - 302 to 353
     - 53
   * - BUFx12f to BUFx24, 40 in 60 um, library default
     - 11
     - 314 to 351
     - 46
   * - BUFx8 to BUFx24, 32 in 50 um, 75 ps
     - 8
     - 285 to 327
     - 72
   * - BUFx12f to BUFx24, 40 in 60 um, 70 ps
     - 10
     - 315 to 376
     - 70

Larger clusters and buffers gained little, since the builder aims at sharp edges (44 ps)
and adds levels for them. A slew aim of 75 ps at the slow corner took four levels out,
and we kept that setting. Sign-off's limit of 60 ps on clock pins applies at the typical
corner, where the edges are faster.

Macro clocks
------------

The SRAM clock pins are taken off the net before the tree is built and hung on it after.
The first version tied each macro straight to the tree net whose arrival came nearest to
35 ps ahead of its driving registers, wherever that net ran. The long wires loaded those
nets, so the macros and the registers on the same nets came late::

    macro clock: u_frontend/u_capture_c3_b0_m0/u_macro         lead -580.1 ps, 266 registers
    readout handoff: read 436.5 to 625.6 ps, capture 354.3 to 427.0 ps

The tap now goes through a buffer of its own placed beside the tap, so the tree's loads
keep their timing. The taps are tried in the order of the clock advance that they promise, with
the buffer and 0.3 ps/um of wire to the macro counted, and delay buffers by the macro
take off any advance over 40 ps. The first tap that gives at least 30 ps stays, or the best
of eight.

Readout handoff
---------------

The clk_dsp read register of the readout is behind a clock gate for its data and tag
bits and on clk_dsp for its valid bit. The first loop put one delay buffer in front of
both clock pins at once, which the tool connected to the gate alone, so the gate was
delayed six times while the valid bit stayed early. Each part is now delayed on its own
pin until it is no earlier than the latest capture register.

What failed or went unchecked
-----------------------------

- The own clock and crossing checks of this run were read on the database with placement
  parasitics. The final figures are in the routing record.
- Two or three macros stay short of 30 ps of lead where later taps on a shared net moved
  their clocks. Hold repair covers their inputs with buffers.
