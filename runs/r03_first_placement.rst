r03: first placement of the RTL
===============================

The first run of the real netlist through floorplan, scan swap, grid and timing-driven
placement in the first floorplan (345.6 x 258.12 um), with the RTL of commit 6260f83 and
two pre-equalizer lanes. Clocks are ideal, since no tree is built yet, and parasitics
come from the placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional
     - Shift
   * - WNS at SS (ps)
     - +35.4
     - +6051.6
   * - TNS at SS (ps)
     - 0
     - 0
   * - worst hold slack (ps)
     - +15.1
     - +5.2

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells
     - 88,802
   * - scan flops, and flops kept off the chains
     - 21,388 and 10
   * - placed cells, taps aside
     - 101,522
   * - starting and placed utilization
     - 61.5% and 65.4%
   * - SLVT share of placed cells
     - 9.8%
   * - density overflow at the end of global placement
     - 0.0995
   * - routing estimate of global placement, top 5% of tiles
     - 1.20 of capacity horizontal, 1.37 vertical
   * - equivalence of the placed netlist with the RTL
     - equivalent

During global placement the timer read a worst slack of -381 ps. Repair then inserted 873
buffers for slew and 2,349 for timing, removed 3,644, and resized 40,981 cells, of which
29,934 changed threshold flavour.

Worst paths by unit
-------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Slack (ps)
   * - fft_engine butterfly
     - partial product to sum in a complex product (``u_product_3/ii``), 20 full adders
     - +37.0
   * - frontend channel 3
     - capture word packing (``pack``)
     - +37.9
   * - fft_engine twiddle unit
     - product for W^3n (``u_product/ii_high``)
     - +64.8
   * - frontend channel 1
     - window multiply and rounding (``u_multiply_q/rounded``)
     - +68.0
   * - probe_estimator lane 1 (clk_est)
     - coefficient arithmetic (``first_high4``)
     - +142.9
   * - timing_estimator (clk_est)
     - inner products (``inner_rr``)
     - +149.7
   * - passthrough
     - ds_in to stage 1, 440 ps port budget
     - +166.1

The clk_dsp datapaths of the transform and the front end limit the block. The worst path
is one stage of the butterfly's complex product, a carry chain of about 20 full adders
that arrives at 870 ps of the 906.6 ps allowed. It meets timing here, but it will lose
its margin to the clock tree and to routing. A further register stage in the complex
products, and in the capture packing, would give that margin.

Step times
----------

``make ci-flow`` from a clean tree took 91 s: synthesis 11 s, floorplan and scan swap
1 s, grid 1 s, placement and repair 47 s, timing in both modes 3 s, placed-design check
1 s, equivalence 27 s.

What failed or went unchecked
-----------------------------

- Utilization misses its target (61.5% against 52%). r02 gives the outline that the
  frozen netlist needs.
- The routing estimate shows the channels crowded: 5% of the tiles need 1.2 to 1.4 times
  their tracks. Global routing has not been run.
- In shift mode the clock gates are held open by ``scan_en``, and the timer passes no edge
  through a gate whose enable is held at 1, so the gated registers are untimed in the
  shift report.
- The early sign-off run could not read the placed DEF, because the sign-off configuration
  names no SRAM macros (``unknown library cell referenced (fakeram_256x128)``). With both
  macros named in a scratch copy of the configuration it passed lock, placement (taps),
  sdc, constrained and exceptions in 6 minutes.
- Scan chains are not stitched, and hold is judged with ideal clocks only.
