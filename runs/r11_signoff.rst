r11: second routed GDS and full sign-off
========================================

This run carries the fixes that the sign-off of r10 asked for (commits c3d8ffd and
747877e). It was built from synthesis to GDS in a second build folder, with the
configuration's layout files pointed there, so that the sign-off of r10 could go on in
the first. The flow and settings are those of the commits.

.. image:: r11_routed.png

Cause and fix
-------------

- New buffers and their nets shared names (``scan_enable_0_0``), which Verilog does not
  allow, so sign-off's netlist reader dropped the parasitics of 566 nets and the
  gate-level build stopped. Buffers and nets now have names of their own.
- Case analysis holds scan_mode in both modes, so no repair had looked at the nets behind
  it, and the clock gate's test enable saw a slew of 356 ps against 320. The ECO now runs
  twice, in shift mode first. The shift pass frees scan_mode for one design repair and
  repairs hold, which also mends rst_ctl_n into its synchronizer (-54 ps at FF in r10).
- The tree's slew aim at the slow corner came down from 75 to 65 ps, since 14 clock pins
  read up to 69 ps at the typical corner against 60.
- The scan ports had a 200 ps budget in functional mode, which no port entry of the
  specification covers. They now have the asynchronous bounds of the reset ports.
- The readout's read register no longer takes delay buffers. Each group of capture
  registers takes its clock through its own buffer from the clk_est tap that puts every
  register ahead of its own read bit, by 4 to 38 ps.
- The reset ports got a crossing entry of their own for shift mode, where the scan bypass
  passes them straight to their domains. That entry came after this run was started, and
  a crossings run on this GDS with it passed all ten items.

Results
-------

The sign-off run (four jobs) gave these lines among others::

    PASS  lvs          7 of 7 items passed, 497 s
    PASS  parasitics   3 of 3 items passed, 986 s
    PASS  electrical   13 of 13 items passed, 986 s
    PASS  slack        36 of 36 items passed, 990 s
    PASS  clocks       22 of 22 items passed, 2000 s
    PASS  sdc          21 of 21 items passed, 2001 s
    PASS  routing      5 of 5 items passed, 2298 s
    PASS  power        4 of 4 items passed, 2439 s
    PASS  rtl          7 of 7 items passed, 2460 s
    FAIL  ir           0 of 2 items passed, 2671 s
            fail drop/VDD: 6.9414 % (at most 3), 48.6 mV at clock_tap_buffer_u_frontend_u_capture_c1_b0_m0_u_macro32201 (125.091, 254.61)
            fail drop/VSS: 13.36 % (at most 3), 93.5 mV at clock_tap_buffer_u_frontend_u_capture_c1_b0_m0_u_macro32201 (125.091, 254.34)
    FAIL  gatesim      22 of 24 items passed, 2902 s
            fail synth/test=divsync: fails from seed2, seed3: BENCH FAIL watchdog: test=divsync still running (clk_dsp cycle 400001, 390625288)
    PASS  drc          3 of 3 items passed, 3752 s

Lock, placement, size, structure, grid, design, equiv, coverage, bench, mutants, macros,
corners, exceptions and constrained passed too. The verdict line was::

    SIGNOFF FAIL channelbill (not signed off): 24 passed; failed: gatesim, crossings, ir, record; open: goals

The record check failed because runs/signoff.csv has no row yet. Sign-off's figures:
power 149.4 mW, cell area 16,435 um2, utilization 89.2% with macros and taps, wire
length 1.69 m, clock latency 353 ps and skew 71 ps by its own measure. Crossings failed on the reset ports in shift mode
(``unlisted/shift: 2818 crossings``), which the entry added after the run mends.

Sign-off timing, extracted, one corner a session:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS SS (ps)
     - Setup WNS FF (ps)
     - Hold WNS SS (ps)
     - Hold WNS FF (ps)
     - TNS
   * - func
     - +49.9
     - +335.2
     - +27.5
     - +9.9
     - 0
   * - shift
     - +5,298.6
     - +6,221.3
     - +27.5
     - +6.9
     - 0

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - router violations
     - 0
     - 0
   * - global route overflow (tracks)
     - 36
     - 78
   * - standard cells with trees and hold cells (um2, taps and fill aside)
     - 16,745
     - 16,805
   * - hold buffers (trees, global route, ECO)
     - 14,545
     - 14,907
   * - clk_dsp insertion at SS, own check (ps)
     - 369.4
     - 399.4
   * - skew at SS: clk_dsp, clk_est, clk_ctl (ps)
     - 76.0, 43.8, 37.6
     - 62.6, 75.7, 15.9
   * - crossing arrivals, worst pair at SS and FF (ps)
     - 46.8, 33.0
     - 39.8, 30.5
   * - scan-enable slew violations, extracted
     - 113
     - 0
   * - SLVT share of logic cells
     - 
     - 9.4%

Stage times on four threads: synthesis 45 s, floorplan and grid 3 s, placement 61 s,
clock trees 105 s, global route 64 s, detailed route 52 s, ECO 21 s in each mode, final
views 13 s, GDS 20 s.

What failed or is open
----------------------

- IR drop misses its limit on both rails (VDD 6.9%, VSS 13.4%, limit 3%). The drop is
  no local hot spot: every VSS point of the core sits at least 60 mV and every VDD point
  at least 20 mV from the bumps. The configuration feeds each bump as one point on a
  1.6 um M9 strap. A feed spread over the 16 um pad, and a look at the vias from the
  straps down to M5, come next. That rerun was not started, since the time for runs was
  over.
- The bench's divsync test runs into its watchdog from two random starts, on the
  synthesized netlist as on the final one, so no layout step causes it.

- Insertion delay misses its limit at the slow corner: clk_dsp 399.4 ps (limit 350),
  clk_est 394.9 ps and clk_ctl 358.1 ps (limit 420). The slew aim that the typical-corner
  clock slew needs adds levels to the tree, and routing adds about 15 ps over the
  placement estimate. Skew stays within 80 ps in every domain at both corners.
- Hold repair inserted 14,907 buffers, 9,183 of them after the trees and 5,370 at global
  route. Three macros
  stay under 30 ps of clock lead (as low as -9.6 ps), where later taps on a shared net
  moved their clocks.
- The own utilization check counts fill as placed cells (86.3% placed), and its SLVT
  share (8.0%) has the fill in its denominator. The figure above counts the final
  netlist's logic cells.
