# FLOORPLAN
# The die holds three rows of 84 um macros between thin north and south bands. The macro
# stack starts on a multiple of the M4 pitch (0.048 um), so every macro pin sits on a track.
# The width is frozen at RTL freeze for 52% starting utilization.
set die_width 352.08
set die_height 258.12
set macro_bottom 2.88
# Rows of macros stand 0.144 um apart, so that the router can reach the lowest pin of an
# upper macro beside the M4 blockage of the macro below it.
set macro_row_pitch 84.144

# Column plan from west to east: the west band, four macro pairs with a shared channel
# each, and the east band, which takes what is left of the width (14.84 um). The capture
# channels A and B hold little logic beside the macro pins, so they give width to the
# bands, whose port logic filled them to over 90%.
set west_band 15.36
set pair_channels {A 8.64 B 8.64 C 24.3 D 14.3}

# keep-outs around every macro, and the tap spacing
set halo_x 1.0
set halo_y 0.27
set tap_distance 25

# POWER GRID
# The chip's bumps stand on a 50 um pitch in both directions, each a 16 um pad. Both rails
# share the bump rows (y = 25 um, then every 50 um), and their columns alternate 25 um apart.
set bump_pitch 50.0
set bump_row 25.0
set bump_column_vss 12.0
set bump_column_vdd 37.0

# PINS
set pin_layer_north_south M5
set pin_layer_east_west M4

# PLACEMENT
# The pass-through registers are fenced into the bands, stage 1 under ds_in and stage 2
# over ds_out, so each port segment stays a few microns long.
set place_density 0.65
set north_band_cells {u_passthrough/stage_1*}
set south_band_cells {u_passthrough/stage_2*}

# CLOCK TREE
# Strong SLVT buffers, clusters of 32 registers and a slew aim of 65 ps at the slow corner
# keep the tree to few levels. A looser aim (75 ps) gave clock pins of 69 ps at the typical
# corner after routing, over the limit of 60. The skew bound includes the builder's
# reserve for routing.
set clock_estimate_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew 40
set clock_max_slew 65
set clock_cluster_size 32
set clock_cluster_diameter 50

# Bank gates are cloned into leaf gates of at most 32 registers within 50 um, each a
# strong gate by its cluster.
set clock_gate_leaf_cell ICGx8DC_ASAP7_75t_SL
set clock_gate_leaf_size 32
set clock_gate_leaf_diameter 50.0

# REPAIR AFTER THE TREE
# Hold is repaired to the exact slack at the tree and at global route. A margin of 15 ps
# there, with the repair's own padding of ends that meet narrowly, left two thirds of the
# hold cells of run r11 on ends that meet hold without them after routing. A margin just
# under zero turns that padding off. The ECO on extracted wires keeps a margin of its own.
set setup_margin 10
set hold_margin -0.5

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
# Only M6 carries horizontal wires over the macros, so it and M7 keep more of their
# tracks for global routing than the lower layers.
set routing_adjustments {M2-M5 0.25 M6-M7 0.10}
set route_bottom_layer M2
set route_top_layer M7
set route_iterations 64
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO
# The ECO's hold margin covers the gap between its own extraction and sign-off's. With
# 5 ps, sign-off read -3.2 ps at FF on ds_in[107] into the pass-through (run r14) where
# the ECO had met its margin.
set eco_setup_margin 0
set eco_hold_margin 12
# Ends behind input ports keep 20 ps, and ends left short take this delay buffer.
set eco_port_hold_margin 20
set eco_hold_buffer BUFx2_ASAP7_75t_R

# TARGETS
set utilization_target 52.0
set utilization_tolerance 5.0
set utilization_open ""
set slvt_share_limit 32.0

# SCAN
# Every flop becomes a scan flop but the divider flops and the reset synchronizers,
# which stay off the chains.
set scan_exempt {u_clock_control/phase* u_clock_control/est_div* u_clock_control/ctl_div*
    u_clock_control/u_*_reset_sync/*}
set scan_enable_port scan_en

# Squares of the scan enable tree in um, leaves first, with the buffer of each level.
set scan_enable_tree {6 BUFx4_ASAP7_75t_R 30 BUFx8_ASAP7_75t_R 150 BUFx16f_ASAP7_75t_R}
