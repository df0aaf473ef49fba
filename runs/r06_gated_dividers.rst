r06: placement with the gated dividers
======================================

The RTL now divides the clocks with clock gates on clk_dsp, whose test enable
(``scan_mode``) holds them open in shift mode, and the shift constraints leave ``scan_en``
free, so that the capture cycle between shifts is timed too. This run is the state of the
flow at commit e362f24, with the RTL of d4f28db and two pre-equalizer lanes.

Cause and fix
-------------

With ``scan_en`` free and without an input delay, the timing step of ``ci-flow`` failed in
shift mode::

    Warning: There is 1 input port missing set_input_delay.
    Warning: There are 21345 unconstrained endpoints.
      u_timing_estimator/u_cordic/y[9]$_DFFE_PP_/SE

``scan_en`` now takes the tester budget of 2.5 ns against both port clocks. The divider
register ``phase`` joined the registers kept off the chains.

.. list-table::
   :header-rows: 1

   * - Figure (shift)
     - Before
     - After
   * - unconstrained endpoints
     - 21,345
     - 0
   * - WNS at SS (ps)
     - not timed
     - +4708.5

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Functional
     - Shift
   * - WNS at SS, ideal clocks (ps)
     - +43.1
     - +4708.5
   * - TNS at SS (ps)
     - 0
     - 0
   * - worst hold slack (ps)
     - +15.0
     - +15.0

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells and registers
     - 88,307 and 21,300
   * - scan flops, and flops kept off the chains
     - 21,288 and 12
   * - placed cells, taps aside
     - 105,667
   * - starting and placed utilization
     - 61.1% and 67.3%
   * - SLVT share of placed cells
     - 8.0%
   * - density overflow at the end of global placement
     - 0.091
   * - routing estimate of global placement, top 5% of tiles
     - 0.97 of capacity horizontal, 1.37 vertical
   * - equivalence of the placed netlist with the RTL
     - equivalent

Worst paths by unit
-------------------

.. list-table::
   :header-rows: 1

   * - Unit (clock)
     - Worst endpoint
     - Slack (ps)
   * - fft_engine twiddle unit (clk_dsp)
     - W^3n product, ``u_product/ri_low``
     - +43.1
   * - fft_engine butterfly (clk_dsp)
     - complex product, ``u_product_2/ri_low``
     - +45.4
   * - frontend channels 0 to 3 (clk_dsp)
     - window multiply, ``u_multiply_i/high_part`` and ``u_multiply_q/low_part``
     - +50.7 to +61.1
   * - fft_engine control (clk_dsp)
     - block exponent, ``exponent``
     - +126.3
   * - fft_engine readout (clk_dsp)
     - pair register, ``u_readout/pair``
     - +195.4
   * - timing_estimator (clk_est)
     - cross products, ``cross_ir``
     - +204.5
   * - passthrough (clk_dsp)
     - stage 1 to stage 2 across the die
     - about +206
   * - packet_port (clk_ctl)
     - twiddle table words, ``table_word2``
     - +207.6
   * - probe_estimator (clk_est)
     - coefficient lanes, ``second_high8``
     - +242.5

The 16-bit products of the transform and the front end limit the block: the twiddle
product for W^3n, the butterfly's complex products and the window multiplies all end
within 45 to 61 ps of the clk_dsp period, each a carry chain of about 20 full adders
behind a register. Global placement read -537 ps on them before repair, which sized
33,345 cells to other threshold flavours and inserted about 2,000 buffers. A register
stage inside these products would leave room for the clock tree and the routes.

Step times
----------

``make ci-flow`` from a clean tree took 113 s: synthesis 10 s, floorplan and scan swap
1 s, grid 2 s, placement and two repairs 68 s, timing in both modes 4 s, placed-design
check under 1 s, equivalence 28 s.

What failed or went unchecked
-----------------------------

- Utilization misses its target (61.1% against 52%), as in r02.
- In shift mode the divider gates are held open by ``scan_mode``. OpenSTA is known to pass
  no rising edge through a clock gate whose enable is held at 1. The router's timer did
  time the clk_est registers by clk_dsp here (a probe-estimator lane register, +8048 ps),
  but sign-off's timer must confirm it once the tree is built.
- The channels stay crowded in the routing estimate, and global routing has not been
  run. Clocks are ideal, chains unstitched, and hold is judged at SS only.
