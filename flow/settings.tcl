# FLOORPLAN
# The die holds three rows of 84 um macros between thin north and south bands. The macro
# stack starts on a multiple of the M4 pitch (0.048 um), so every macro pin sits on a track.
set die_width 345.6
set die_height 258.12
set macro_bottom 2.88
set macro_row_pitch 84.0

# Column plan from west to east: the west band, four macro pairs with a shared channel
# each, and the east band, which takes what is left of the width (12.68 um). The capture
# channels A and B hold little logic beside the macro pins, so they give width to the
# bands, whose port logic filled them to over 90%.
set west_band 13.2
set pair_channels {A 7.56 B 7.56 C 24.3 D 14.3}

# keep-outs around every macro, and the tap spacing
set halo_x 1.0
set halo_y 0.27
set tap_distance 25

# PINS
set pin_layer_north_south M5
set pin_layer_east_west M4

# PLACEMENT
# The pass-through registers are fenced into the bands, stage 1 under ds_in and stage 2
# over ds_out, so each port segment stays a few microns long.
set place_density 0.65
set north_band_cells {u_passthrough/stage_1*}
set south_band_cells {u_passthrough/stage_2*}

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set routing_adjustment 0.25

# TARGETS
# The first floorplan keeps its outline until RTL freeze, where it is sized for the target
# from the frozen netlist. Until then a miss of the utilization is reported as open.
set utilization_target 52.0
set utilization_tolerance 5.0
set utilization_open "outline sized at RTL freeze"
set slvt_share_limit 32.0

# SCAN
# Every flop becomes a scan flop but the divider flops and the reset synchronizers,
# which stay off the chains.
set scan_exempt {u_clock_control/phase* u_clock_control/est_div* u_clock_control/ctl_div*
    u_clock_control/u_*_reset_sync/*}
set scan_enable_port scan_en
