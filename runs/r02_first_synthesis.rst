r02: first full synthesis of the RTL
====================================

The first synthesis of all units at the slow corner, with the mission clock, three
threshold flavours and every register kept under its name, decides the pre-equalizer lane
count and shows how far the first floorplan is from its utilization target. The RTL was
commit 6260f83, with an edit of the capture channel in progress.

Cell count
----------

We built the design once for each lane count. Synthesis met the 976.6 ps clock by its own
estimate in each build.

.. list-table::
   :header-rows: 1

   * - PREEQ_LANES
     - Cells
     - Registers
     - Area with macros (um2)
   * - 1
     - 80,612
     - 19,659
     - 75,784.9
   * - 2
     - 88,905
     - 21,394
     - 77,074.2
   * - 3
     - 97,263
     - 23,133
     - 78,368.0
   * - 4
     - 106,743
     - 24,872
     - 79,711.8

Each lane costs about 8,300 cells and 1,740 registers. Every count lies far above the
planned 52,000 placed cells, and placement adds about 14% more (101,522 placed at two
lanes), so one lane comes nearest. Two causes dominate the count:

- Each register of the slow-corner library shows only its complement (QN). Because the
  registers keep their polarity, synthesis puts an inverter behind most of them: 18,288
  INVx1 cells beside 22,642 flops in the first build.
- Keeping every register under its name holds registers that are equal or constant from
  reset, as the RTL check needs.

Utilization
-----------

At two lanes the synthesized cells take 12,818 um2, and 15,338 um2 once the flops are
swapped for scan flops. Over the free area of the first floorplan (24,951 um2) that is a
starting utilization of 61.5%, against the target of 52%. To reach 52% with this netlist
the free area must grow to about 29,500 um2, which at the same height is a die about
363 um wide (1.41:1, just over the 1.4:1 bound) instead of 345.6 um. One lane (about
1,300 um2 less) brings the starting utilization to about 56% in the present outline.

The check of the placed design reports the miss as open until the outline is sized at RTL
freeze.
