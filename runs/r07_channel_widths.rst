r07: channel widths from the placed density
===========================================

The first column plan gave the capture channels A and B 9.72 um each, the west band 12 um
and the east band 10.12 um. We measured the cell area that placement put in each column
of r06 against the rows that the column holds:

.. list-table::
   :header-rows: 1

   * - Column
     - Cells (um2)
     - Density
   * - west band (FIFO, front end)
     - 2,535
     - 0.91
   * - channel A (capture c0, c1)
     - 1,159
     - 0.60
   * - channel B (capture c1, c2)
     - 1,153
     - 0.59
   * - channel C (transform)
     - 4,768
     - 0.86
   * - channel D (estimators)
     - 2,528
     - 0.83
   * - east band (packet port, port registers)
     - 2,191
     - 0.95

Cause and fix
-------------

The bands take the port logic of 135 west and 215 east pins, and channels A and B hold
little beside the capture macros' pins. We moved width from A and B to the bands and
compared the global route of each placed design (layer adjustment 0.25, M2 to M7):

.. list-table::
   :header-rows: 1

   * - West, A, B, C, D, east (um)
     - Overflow (tracks)
     - Die above capacity
     - Tightest area
     - WNS func (ps)
   * - 12.0, 9.72, 9.72, 24.0, 14.04, 10.12
     - 20,128
     - 8.9%
     - 150%
     - +43.1
   * - 13.2, 8.1, 8.1, 24.3, 14.3, 11.6
     - 6,786
     - 4.7%
     - 141%
     - +42.9
   * - 13.2, 7.56, 7.56, 24.3, 14.3, 12.68
     - 7,069
     - 3.7%
     - 122%
     - +51.8

We kept the last plan, which has the smallest crowded area and the lowest peak. Its
tightest area lies over the pin edge of the macro west of channel A (43 to 46 um), so
channels A and B should not be narrowed further. The south band is also crowded locally
around x = 119 um, where stage-2 registers sit up to 30 um from their ``ds_out`` pins.

Results at commit bb58ec7
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional
     - Shift
   * - WNS at SS, ideal clocks (ps)
     - +51.8
     - +3036.5
   * - TNS at SS (ps)
     - 0
     - 0
   * - worst hold slack (ps)
     - +15.1
     - +3.0

Placed cells 102,276 (taps aside), starting utilization 61.1%, placed 65.5%, SLVT 9.8%,
placed netlist equivalent to the RTL. The worst endpoints by unit are the butterfly's
complex product (+51.8 ps), the twiddle product (+54.0), the front end's window
multiplies (+57.5 to +67.3), then with wide margins the clk_est estimators (+211 and
+220) and the packet port (+222). ``make ci`` from a clean tree took 135 s: synthesis
10 s, floorplan 1 s, grid 1 s, placement 67 s, timing 3 s, congestion 23 s, check under
1 s, equivalence 30 s.

What went unchecked: the overflow is against the adjusted capacity of global routing,
all of it on edges with free tracks. Detailed routing has not been run.
