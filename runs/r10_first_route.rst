r10: first routed GDS and first full sign-off
=============================================

The trees of r09 were routed globally and in detail, repaired in an ECO pass, filled,
extracted and streamed to GDS (commit 012891c). The whole flow from the floorplan to the
GDS takes about seven minutes on four threads.

Cause and fix
-------------

- The first detailed route left 813 violations. 702 of them were ``Rect Only`` and
  ``RightWayOnGridOnly`` on M4 at the west and east pins, whose shapes (0.024 x 0.384 um)
  ran across the horizontal layer. The pins of those edges now run along it
  (0.384 x 0.024 um). 95 more were ``Min Area`` on the same pins.
- The other 16 were M4 spacing at the lowest pin of every macro in the middle and north
  rows, which sat flush on the macro below. The rows now stand 0.144 um apart, and the
  route closes with no violation::

      [INFO DRT-0199]   Number of violations = 0.

- Fill stopped on rows with LVT cells (``DPL-0050 No fillers found for LVTN``). Fill now
  takes the filler cells of all three threshold flavours.
- The extraction of the router does not reach the timer by itself, and it drops the
  router's patches from the database. Each stage now writes its database and DEF first,
  then extracts, writes the SPEF and reads it for each corner.
- The placement's timing-driven step had strung the SE pins of 19,610 scan flops and
  clock gates into a chain of 1,278 buffers up to 40 deep, with 71 slew violations. The
  place script removes those buffers and builds a tree by location (874 BUFx4 on 6 um
  squares, 90 BUFx8 on 30 um squares, 6 BUFx16f), after which the own scan-enable check
  read 0 violations at placement.

Results
-------

Timing of the flow on the extracted routes, both corners in one session:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Time (s)
   * - clock trees
     - +27.3
     - +14.9
     - 209
   * - global route, after repair
     - +28.5
     - +0.1
     - 60
   * - detailed route, extracted
     - +37.3
     - +9.4
     - 48
   * - ECO, extracted
     - +37.4
     - +11.1
     - 19

The first full sign-off ran on this GDS with four jobs. It was stopped in its DRC step
to make way for the run of r11, and it gave these lines::

    PASS  lvs          7 of 7 items passed, 240 s
    FAIL  parasitics   0 of 3 items passed, 622 s
            fail SS: 566 of 121928 loaded nets have no or partial parasitics (unrouted or open?): scan_enable_0_0, ...
    FAIL  electrical   11 of 13 items passed, 622 s
            fail slew/func/SS: 2 pins over; worst u_clock_control/u_est_gate/u_icg/SE 0.3559 ns (at most 0.32)
    FAIL  slack        33 of 36 items passed, 625 s
            fail hold/shift/FF: -0.054321 ns (at least 0), rst_ctl_n to u_clock_control/u_ctl_reset_sync/stage_1$_DFF_P_/D
    PASS  routing      5 of 5 items passed, 1327 s
    FAIL  clocks       20 of 22 items passed, 1578 s
            fail slew/func/TT: 68.896 ps (at most 60), u_packet_port/u_request_queue/port_data[51]$_DFF_P_/CLK; 14 of 19567 pins over
    FAIL  sdc          19 of 21 items passed, 1579 s
            fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns
    FAIL  gatesim      11 of 13 items passed, 1771 s
            error final/build: ... Cannot add cell `\scan_enable_0_0' because a signal with the same name was already created

Lock, size, placement, design, grid, lvs, corners, macros, coverage, bench, routing,
exceptions and constrained passed. The own checks on the same database read:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock-tree, SS
     - FAIL, clk_dsp insertion 369.4 ps (limit 350) at the delayed readout register,
       skew 76.0 ps, clk_est 354.6 ps, clk_ctl 353.8 ps
   * - clock-tree, FF
     - PASS, insertion 246 ps at most, skew 51 ps at most
   * - crossing-arrivals
     - PASS, 164 crossings and 2,228 register pairs, worst 46.8 ps at SS and 33.0 ps at FF
   * - scan-enable
     - FAIL, 113 slew violations on the tree with extracted wires

Each failure led to a change in r11: distinct names for the new buffers and their nets,
a shift pass of the ECO that repairs the nets behind scan_mode and the hold paths that only
shift mode times, a clock slew aim of 65 ps, and asynchronous bounds for the scan ports in
functional mode. The gate-level run of the bench on the synthesized netlist failed
``test=divsync`` from two of its random starts (watchdog at clk_dsp cycle 400,001), which
no layout change touches.
