r08: outline at RTL freeze
==========================

The netlist with one pre-equalizer lane fixes the outline. Synthesis gave 80,242 cells,
19,567 of them registers, and met the 976.6 ps clock by its own estimate with 2 ps to
spare. After the scan swap the floorplan holds 80,218 cells of 13,835 um2 (19,555 scan
flops and 12 flops off the chains).

Cause and fix
-------------

In the first outline (345.6 x 258.12 um) those cells gave a starting utilization of
55.4% against 52%. We kept the height of three macro rows and the two bands, and grew the
width to 352.08 um, the next multiple of the site width above the 352.01 um that 52%
asks for. The plan's Sizes section gives the derivation. The first placement in the new
outline put the width into the west and east bands. Its global route overflowed at the
pin edges of channel A, where 2,179 nets had to leave a region with 1,838 tracks::

    [WARNING GRT-1285] 2179 nets must cross the edge of the area from (47.9, 86.1) to (56.4, 149.9) um,
    but at these settings the router counts 1838 tracks across it, so the route can't finish.
    [INFO GRT-9011] Tightest area (55.9, 128.8) (58.1, 131.1) um: 149% of what detailed routing can fill

Almost all of that overflow was on M6 (9,746 of 12,850 tracks), the only horizontal layer
over the macros, which the global router derated by 25% like the lower layers. We now
derate M6 and M7 by 10% only, and gave 1.08 um of the new width to each of channels A
and B, taking it from the east band.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - die (um)
     - 345.6 x 258.12
     - 352.08 x 258.12 (1.36:1)
   * - free area, halos counted as free (um2)
     - 24,951
     - 26,624
   * - starting utilization
     - 55.4%
     - 52.0%
   * - west band, channels A to D, east band (um)
     - 13.2, 7.56, 7.56, 24.3, 14.3, 12.68
     - 15.36, 8.64, 8.64, 24.3, 14.3, 14.84
   * - global route overflow, M6 and M7 derated by 25% and by 10% (tracks)
     - 12,850
     - 469

The two overflow figures come from one database with the first clock trees, routed
globally with only the derating of M6 and M7 changed. The placed-design check
passes every item, utilization included (starting 52.0%, placed 55.6%, SLVT 5.8%).
