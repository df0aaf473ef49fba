source [file join [file dirname [info script]] setup.tcl]

# OUTLINE AND ROWS
initialize_floorplan -die_area "0 0 $die_width $die_height" \
    -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACRO SLOTS
# Each pair has a left and a right column around a shared channel. Rows count from the
# south. The left column is mirrored, so both columns show their pins to the channel.
set slots {
    A {capture_c0_b0 capture_c0_b1 capture_c1_b0}
    B {capture_c1_b1 capture_c2_b0 capture_c2_b1}
    C {work_s1 work_s0 twiddle}
    D {estimate capture_c3_b1 capture_c3_b0}
}

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# The name of a macro gives its slot: the buffer or set picks the row, and the macro,
# bank or copy number picks the column.
proc macro_slot {name} {
    if {[regexp {u_capture_c(\d)_b(\d)_m(\d)\M} $name -> channel buffer macro]} {
        return [list capture_c${channel}_b$buffer $macro]
    }
    if {[regexp {u_work_s(\d)_b(\d)\M} $name -> set bank]} {
        return [list work_s$set $bank]
    }
    if {[regexp {u_twiddle_(\d)\M} $name -> copy]} {
        return [list twiddle $copy]
    }
    if {[regexp {u_estimate_b(\d)\M} $name -> bank]} {
        return [list estimate $bank]
    }
    error "no slot for macro $name"
}

# PAIR COLUMNS
# The edges of each pair's channel, west to east. A column is as wide as a 256x256 macro,
# and the pairs stand back to back.
set column_width [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_256x256] getWidth]]
set x $west_band
foreach {pair width} $pair_channels {
    set channel_left($pair) [expr {$x + $column_width}]
    set channel_right($pair) [expr {$x + $column_width + $width}]
    set x [expr {$x + 2 * $column_width + $width}]
}
set east_band [expr {$die_width - $x}]

# MACRO PLACEMENT
set placed 0
foreach inst $macros {
    lassign [macro_slot [$inst getName]] row_name column
    set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
    foreach {pair rows} $slots {
        set row [lsearch $rows $row_name]
        if {$row >= 0} {
            break
        }
    }
    set y [expr {$macro_bottom + $row * $macro_row_pitch}]
    if {$column == 0} {
        set x [expr {$channel_left($pair) - $width}]
        set orientation MY
    } else {
        set x [expr {$channel_right($pair)}]
        set orientation R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    incr placed
}
if {$placed != 24} {
    error "placed $placed macros, expected 24"
}

# KEEP-OUTS AND TAPS
# Rows end a halo away from every macro, and each row piece gets taps at both ends.
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# Pins are spread evenly along their edge in the order given, centred on the edge. Each
# pin runs the preferred way of its layer, into the die.
proc place_edge_pins {edge layer names step {centre {}}} {
    global die_width die_height
    set length [expr {$edge eq "north" || $edge eq "south" ? $die_width : $die_height}]
    set pin_size [expr {$edge eq "north" || $edge eq "south" ? {0.024 0.384} : {0.384 0.024}}]
    if {$centre eq ""} {
        set centre [expr {$length / 2}]
    }
    set start [expr {$centre - $step * ([llength $names] - 1) / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $step}]
        switch $edge {
            north { set location [list $along $die_height] }
            south { set location [list $along 0] }
            west { set location [list 0 $along] }
            east { set location [list $die_width $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $pin_size \
            -force_to_die_boundary
        incr index
    }
}

proc bus {name high {low 0}} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# The modulator bus crosses north to south, ds_out[i] under ds_in[i].
set bus_step 1.296
place_edge_pins north $pin_layer_north_south [bus ds_in 255] $bus_step
place_edge_pins south $pin_layer_north_south [bus ds_out 255] $bus_step

# Clock, resets, divider sync and scan sit between the ds_out pins at the south middle,
# with clk_dsp in the centre, where the clock tree starts.
set south_pins [concat [bus scan_in 7] [bus scan_out 7] rst_dsp_n rst_est_n div_sync \
    clk_dsp rst_ctl_n scan_en scan_mode [bus scan_in 15 8] [bus scan_out 15 8]]
place_edge_pins south $pin_layer_north_south $south_pins $bus_step

# The front end takes the west edge, with its clock and reset in the middle.
set west_pins [concat [bus fe_data 63] fe_start\[0\] fe_start\[1\] fe_valid fe_clk \
    rst_fe_n fe_start\[2\] fe_start\[3\] [bus fe_data 127 64]]
place_edge_pins west $pin_layer_east_west $west_pins 1.872

# The burst receiver takes the south half of the east edge, the fabric the north half.
set burst_pins [concat [bus bur_data 63] [bus bur_tag 15] bur_valid bur_ready]
set fabric_pins [concat pkt_out_ready pkt_out_last [bus pkt_out_data 63] pkt_out_valid \
    pkt_in_ready pkt_in_last [bus pkt_in_data 63] pkt_in_valid]
place_edge_pins east $pin_layer_east_west $burst_pins 1.152 [expr {$die_height * 0.25}]
place_edge_pins east $pin_layer_east_west $fabric_pins 0.912 [expr {$die_height * 0.72}]

# SCAN FLOPS
source [file join [file dirname [info script]] scan.tcl]

# REPORT AND SAVE
puts "east band [format %.2f $east_band] um"
report_design_area
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
