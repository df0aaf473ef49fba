r12: power grid under the bumps
===============================

Run r11 missed the static IR limit on both rails (3% of 0.7 V, 21 mV), and VSS
dropped twice as much as VDD although both carry the same current. No VSS
point of the core came within 60 mV of the bumps and no VDD point within
20 mV, so the drop was in series between the bumps and the mesh. A rerun of
the r11 layout with ``--only ir`` gave the same figures, and its files are
quoted below.

Cause
-----

The feed points of the sign-off configuration sit on the right nets. Each bump
is one point on a 1.6 um M9 strap of its own net, all bumps on the rows
y = 25 + 50k um. The M8 straps were not under them:

.. list-table:: Top straps of the r11 grid (strap centres, um)
   :header-rows: 1

   * - Layer
     - VDD
     - VSS
     - Bumps
   * - M9, 1.6 um
     - x = 37 + 50k
     - x = 12 + 50k
     - VDD at x = 37 + 50k, VSS at x = 12 + 50k
   * - M8, 1.6 um
     - y = 37 + 50k
     - y = 12 + 50k
     - y = 25 + 50k for both
   * - M7, 0.544 um
     - x = 18.5 + 25k
     - x = 6 + 25k
     -

A VDD bump is 12 um below its M8 strap, a VSS bump 13 um above one M8 strap
and 37 um below the next. Sign-off's solver joins an M9 strap to the via array
of an M8 crossing only from below, since the strap's node just above each array
has no link to the next one. In the current file of the VSS analysis::

    M9,12.0000,12.3910,M9,12.5130,12.1710,6.650e-04     strap node into the M8 crossing at y = 12
    M9,12.0000,13.1910,M9,12.5130,12.6270,0.000e+00     last node joined to it
    M9,12.0000,13.9910,M9,12.0000,14.7910,0.000e+00     first node of the next piece, no link from 13.191
    M9,12.0000,25.0000,M9,12.0000,25.9910,6.641e-03     the bump's whole current runs north

So every bump fed only the M8 strap above it: 12 um of strap for VDD and
37 um for VSS, at 6 to 7 mA a bump and 0.25 ohm/um of 1.6 um M9. The
voltage maps show it (drop from 0 to 95 mV, VDD above and VSS below, layers
M9, M7, M5 and M1 from left to right): the VSS columns on M9 run from each bump
up to the next VSS strap, and every lower layer of VSS sits 40 mV deeper than
VDD.

.. image:: r12_ir_before.png

The physical strap is continuous, so the missing link is a weakness of the
solver. The grid must meet the limit in sign-off's model all the same, so each
pad now lands on its own net's M8 straps and M9 is needed only under the pads.

Via arrays per net (cuts in brackets), from the DEF of each run:

.. list-table::
   :header-rows: 1

   * - Layers
     - r11 VDD
     - r11 VSS
     - r12 VDD
     - r12 VSS
   * - M1-M2
     - 3,130 (1,208,052)
     - 3,136 (1,210,156)
     - 3,130 (1,208,052)
     - 3,136 (1,210,156)
   * - M2-M3
     - 9,063 (27,189)
     - 9,059 (27,177)
     - 8,560 (25,680)
     - 8,573 (25,719)
   * - M3-M4
     - 9,063 (18,126)
     - 9,059 (18,118)
     - 8,560 (17,120)
     - 8,573 (17,146)
   * - M4-M5
     - 24,105 (48,210)
     - 24,239 (48,478)
     - 23,602 (47,204)
     - 23,753 (47,506)
   * - M5-M6
     - 3,168 (6,336)
     - 3,168 (6,388)
     - 3,120 (6,240)
     - 3,120 (6,344)
   * - M6-M7
     - 672 (18,816)
     - 672 (18,816)
     - 672 (18,816)
     - 672 (18,816)
   * - M7-M8
     - 70 (10,290)
     - 70 (10,290)
     - 280 (45,080)
     - 308 (49,588)
   * - M8-M9
     - 35 (6,860)
     - 35 (6,860)
     - 560 (143,360)
     - 616 (157,696)

The counts were equal for both nets in r11, so the asymmetry came from where
the straps lie against the bumps, not from missing vias.

Fix
---

- M8: two 1.8 um straps of each net every 25 um, VDD at y = 19 and 23 um and
  VSS at 27 and 31 um (then every 25 um), so every bump row crosses both nets'
  pairs under its pads and M7 spans 12.5 um at most.
- M9: four 1.8 um straps of each net, 4 um apart, centred on each bump column.
  The deck allows 2 um at most, and pdngen dropped straps of a second call that
  stood 1.2 um apart, so the straps are 2.2 um apart.
- Feed: each bump is its 16 um pad, given as nine points along each of the four
  M9 straps under it, 1.75 um apart and inside the pad. The list is written by
  scripts/pad_sources.py from the bump plan in flow/settings.tcl.
- M5: the stripes start at 1.2 um instead of 0.3 um. In r11 the clock tap buffers
  at the west end of the short rows in channel B (x = 125 um) were 4.8 um of rail
  from the nearest via stack, which cost 10 mV between M4 and M1 there. The new
  offset puts a stripe pair within a micron of both ends of the rows in channels
  A and B.
- The sign-off configuration names the workload run (``test=workload``) as the
  source of activity, which was its default.

Before the layout run, each change was judged by replaying sign-off's analysis
on the r11 database with the grid rebuilt in it. Points on a single 1.6 um strap
under the pad alone gave 5.3% on VDD and 11.7% on VSS. The new top straps gave
2.8% on VDD, with 13 mV of it between M4 and M1 at channel B, and the M5 offset
brought VDD to 1.4%. Halving the M5 pitch instead gave 1.6%. VSS was not
replayed with the new grid, since the rebuilt grid lost the vias of its bottom
rail in that session, which the flow's own grid stage does not.

Results
-------

The layout was built by make from commit f8cfeac (synthesis to GDS) and judged
with ``--only ir,grid,routing,macros``. Sign-off gave a square of 1.8 um, the
strap's width, to each feed point, so the points cover y = 17.1 to 32.9 um of a
pad on the row at 25 um, and 13.8 um across its four straps. Before, in r11::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 6.9414 % (at most 3), 48.6 mV at clock_tap_buffer_u_frontend_u_capture_c1_b0_m0_u_macro32201 (125.091, 254.61)
            fail drop/VSS: 13.36 % (at most 3), 93.5 mV at clock_tap_buffer_u_frontend_u_capture_c1_b0_m0_u_macro32201 (125.091, 254.34)

After, in r12::

    PASS  grid         7 of 7 items passed, 110 s
    PASS  macros       11 of 11 items passed, 355 s
    PASS  routing      5 of 5 items passed, 809 s
    FAIL  ir           2 of 4 items passed, 1323 s
            pass drop/VDD: 1.5089 % (at most 3), 10.6 mV at clkbuf_6_18__f_clk_dsp (221.724, 2.97)
            pass drop/VSS: 1.1567 % (at most 3), 8.1 mV at clkbuf_leaf_191_clk_dsp (221.562, 252.18)
            fail pending/drop/VDD: nothing fails under the pending row channelbill:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row channelbill:ir:drop/VSS: remove the row

The two failing items only ask for the open rows of both drops to be removed
from the pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - IR drop VDD
     - 6.94% (48.6 mV)
     - 1.51% (10.6 mV)
   * - IR drop VSS
     - 13.36% (93.5 mV)
     - 1.16% (8.1 mV)
   * - average drop VDD, VSS (mV)
     - 30.7, 79.4
     - 3.0, 3.0
   * - largest drop on M9, M8, M7, M5 of VDD (mV)
     - 20.3, 31.1, 37.6, 38.3
     - 1.7, 2.9, 4.3, 6.5
   * - largest drop on M9, M8, M7, M5 of VSS (mV)
     - 82.5, 84.6, 86.1, 86.5
     - 2.3, 3.1, 4.0, 5.9
   * - power on the workload (mW)
     - 149.4
     - 148.9
   * - feed points per rail
     - 35
     - 1,260
   * - global route overflow (tracks)
     - 78
     - 117
   * - router violations
     - 0
     - 0
   * - cells, cell area without taps and fill
     - 110,194, 16,435 um2
     - 109,208, 16,319 um2

The added overflow lies at the edges of channel A (x = 48 and 57 um), by the
macro pins and next to the moved M5 stripes. Detailed routing ended with no
violation.

The ir check alone took 15 minutes and 2.6 GB on the r11 layout (``-j 2``),
most of it in replaying the workload on the final netlist. With routing beside
it, the run took 22 minutes and 8.5 GB.

Voltage maps of r12 (drop from 0 to 21 mV, the limit):

.. image:: r12_ir_after.png

The maps were drawn by replaying the run's own analysis scripts (``ir/VDD.tcl``
and ``ir/VSS.tcl`` of the sign-off folder) in the viewer and dumping the drop per
layer. That replay, like the trials before the layout run, re-ran a copy of
sign-off's analysis outside the sign-off command, which the project no longer
does, and its scripts were removed (commit 4d7f67f). The pictures stay as the
record of this run only.

Which figures come from which run:

- 5.3%, 11.7%, 2.8%, 1.4% and 1.6% (the trials before the layout run) come from
  replays of sign-off's analysis on a rebuilt r11 database, not from the
  sign-off command, and decide nothing.
- 6.9% / 13.4% (r11) and the r12 figures in the excerpts above come from
  ``signoff run signoff/channelbill.toml --only ir,grid,routing,macros`` on the
  layout of each run.
- The drop figures of the releases come from the whole sign-off run of each
  release (run r18).

What failed or went unchecked
-----------------------------

- The solver's break in each M9 strap above every M8 via array is a weakness of
  sign-off. It makes M9 figures pessimistic and does not decide the result any
  more, since every pad sits on its own M8 straps.
- drc and lvs were not run on r12. The new M8 and M9 straps keep to the deck's
  2 um width and use the V8 cut pitch (0.114 um) that passed drc in r11.
- The power figure is the workload's average over the whole run. A longer
  stretch at full rate would draw more in the standard cells (25.1 mW of the
  148.9 mW). The drop scales with the current, and the worse rail stands at
  half the limit.
- Timing on the rebuilt layout was checked with ``--only slack,electrical``
  (both passed, 13 and 36 items). Worst setup in func is +46.0 ps at SS (r11
  +49.9) and worst hold +11.4 ps at FF (r11 +9.9). Clock insertion, hold-cell
  counts and the other checks were not rerun here.
