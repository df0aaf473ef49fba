r15: hand-off views and crossing-arrival report
===============================================

The layout was built from synthesis to GDS with ``make gds`` on four threads at commit
5282d66, whose flow and RTL the hand-off commits leave unchanged. ``make handoff`` and
``make crossing-report`` then wrote the views and the report from that final database, last
from an empty ``build/handoff/`` with the scripts of commit d3f8375. The sign-off command was
not run on this build.

Cause and fix
-------------

- The first LEF abstract merged nearby shapes into obstructions. Four of the 902 pins
  (``ds_out[84]``, ``scan_in[10]``, ``ds_in[250]``, ``pkt_out_data[53]``) then lay inside
  an obstruction that also covered other nets, and the router's read-back left four
  ``Metal Spacing`` violations at them. The abstract now keeps the shapes as drawn within
  5 um of the edge and closes each used layer behind that band. The same read-back then
  routed all 902 ports with no violation.
- The stand-alone timer found 9,716 unconstrained endpoints in shift mode, every one a
  clk_est or clk_ctl register or port. It passes no clock through a clock gate whose test
  enable is held high, which ``scan_mode`` does to both divider gates in that mode. The
  SDC read-back therefore runs in the router's timer, which times those registers, as the
  sign-off does. The functional SDC also read clean in the stand-alone timer (setup 40.2 ps, hold
  25.2 ps at SS).
- The timing models carry no bound on the scan outputs in functional mode, since the
  model writer leaves out exceptions that end at a pin (LPN-0006).

Results
-------

The layout's own figures: global route left an overflow of 79 tracks, the ECO's detailed
route ended with no violation, and the final stage read, both corners in one session::

    worst slack max 39.96
    worst slack min 11.66
    tns max 0.00
    Design area 81060 um^2 89% utilization.

The read-backs of ``make handoff``::

    netlist: 110218 instances linked to Liberty, 110218 in the final database less physical cells
    physical netlist: 356255 instances linked to LEF, 356255 in the final database
    supply VDD POWER 7 shapes on M9
    supply VSS GROUND 7 shapes on M9
    signal pins 902, by layer: M4 351 M5 551
    obstructions by layer: M1 84071 M2 95208 M3 64565 M4 27328 M5 9709 M6 3508 M7 1616 M8 10 M9 14
    routed 902 nets from the top's ports to the block's pins, 0 violations
    sdc func ff: worst slack max 319.1, worst slack min 11.7
    sdc func ss: worst slack max 40.0, worst slack min 25.2
    sdc shift ff: worst slack max 6222.9, worst slack min 7.6
    sdc shift ss: worst slack max 5281.3, worst slack min 25.2
    model ff: 420 outputs and 478 data inputs timed, 0 without an arc, scan_en scan_mode held at 0
    model ss: 420 outputs and 478 data inputs timed, 0 without an arc, scan_en scan_mode held at 0

``make handoff-bad-inputs`` broke one view at a time, and each read-back failed with the
message expected::

    case lef_supply: router.passed fails as it should: Error: handoff_read_router.tcl, 51 no supply pin VSS
    case lef_pin: router.passed fails as it should: Error: handoff_read_router.tcl, 46 pin ds_in[7] has no shape
    case physical_netlist: physical.passed fails as it should: ... physical netlist holds 356254 instances, the final database 356255
    case netlist: netlist.passed fails as it should: Warning 199: ... module INVx1_ASAP7_75t_Q not found for instance _091852_.
    case model_clock: timer_ff.passed fails as it should: ... clk_dsp is no clock pin in build/handoff_bad/channelbill_func_ff.lib
    case sdc_unmatched: sdc_func_ss.passed fails as it should: [WARNING STA-0366] port 'div_synch' not found. Near it: div_sync.
    case sdc_open: sdc_shift_ff.passed fails as it should: ... the constraints of shift leave paths or ports untimed

The mean clock arrivals that the hand-off SDC notes beside the budgets' reference
registers:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - FF (ps)
   * - clk_dsp
     - 340.3
     - 226.3
   * - clk_est
     - 349.2
     - 227.8
   * - clk_ctl
     - 326.2
     - 207.6
   * - fe_clk
     - 151.4
     - 98.8

Crossing-arrival report
-----------------------

The head of ``build/handoff/crossing_arrivals.rpt`` (2,244 lines), with the first
register pairs of the full list::

    launch   capture    pairs     SS worst     FF worst    over 80
    clk_ctl  clk_dsp      222         24.7         22.9          0
    clk_ctl  clk_est       65         39.8         27.9          0
    clk_dsp  clk_ctl     1135         19.7         24.8          0
    clk_dsp  clk_est       82         39.1         28.0          0
    clk_est  clk_ctl      704         37.8         30.5          0
    clk_est  clk_dsp       20         30.8         13.3          0
    total                2228                                    0

    launch   capture    SS lau   SS cap  SS diff   FF lau   FF cap  FF diff  launch clock pin -> capture clock pin
    clk_ctl  clk_est     343.3    383.2     39.8    225.2    247.4     22.2  u_clock_control/u_ctl_reset_sync/stage_2$_DFF_P_/CLK -> u_probe_estimator/ctl_reset_q$_DFF_P_/CLK
    clk_dsp  clk_est     360.8    321.7    -39.1    236.4    208.4    -28.0  u_fft_engine/u_readout/pair_data[1]$_DFF_P_/CLK -> u_fft_engine/u_readout/capture_data[1]$_DFF_P_/CLK
    clk_est  clk_ctl     380.6    342.8    -37.8    250.1    227.2    -22.8  u_clock_control/u_est_reset_sync/stage_2$_DFF_P_/CLK -> u_clock_control/all_reset_ctl$_DFF_P_/CLK
    clk_est  clk_ctl     387.9    350.5    -37.4    249.9    221.5    -28.4  u_timing_estimator/offset[9]$_DFFE_PP_/CLK -> u_packet_port/u_response_queue/entry0[9]$_DFFE_PP_/CLK

Every one of the 2,228 pairs stays within the plan's 80 ps at both corners, with at most
39.8 ps at SS and 30.5 ps at FF.

Not checked
-----------

- Both SPEF files come from the kit's one set of extraction rules, so no RC corner differs
  between them. The two extractions differ only in 667 coupling values, at the sixth
  digit.
- The LEF's supply pins reach 9 nm past the north and south edges, as the grid draws the
  straps. The router's read-back accepted them, and no other tool was tried.
