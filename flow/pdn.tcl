source [file join [file dirname [info script]] setup.tcl]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 and M2 rails under every row, a M5/M6 mesh over the whole core, and top straps that
# reach the bumps. M7 straps only bridge M6 to M8, so most of M7 stays free for signals.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The M5 offset puts a stripe pair within a micron of both ends of the short rows in
# channels A and B, where clock tap buffers sit beside the macro pins.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 11.956 -pitch 25.0 -offset 6.0

# TOP STRAPS UNDER THE BUMPS
# Every bump row crosses two M8 straps of each net under its pads, VDD below the row and
# VSS above it, and each net repeats every 25 um, so M7 carries current 12.5 um at most.
# Each bump column gets four M9 straps of its net inside the pad. Straps stay at 1.8 um
# (the deck allows 2) and 2.2 um apart, since pdngen drops closer straps of another call.
foreach {net offsets} [list VDD [list [expr {$bump_row - 6}] [expr {$bump_row - 2}]] \
    VSS [list [expr {$bump_row + 2 - $bump_pitch / 2}] [expr {$bump_row + 6 - $bump_pitch / 2}]]] {
    foreach offset $offsets {
        add_pdn_stripe -grid core -layer M8 -width 1.8 -pitch [expr {$bump_pitch / 2}] -offset $offset -nets $net
    }
}
foreach {net column} [list VDD $bump_column_vdd VSS $bump_column_vss] {
    foreach shift {-6 -2 2 6} {
        add_pdn_stripe -grid core -layer M9 -width 1.8 -pitch $bump_pitch -offset [expr {$column + $shift}] -nets $net
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants wider via spacing above M6 than pdngen's default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The SRAMs bring VDD and VSS as M4 bars across their width. The mesh's M5 stripes run
# over them and take the bars by vias.
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram_256x128} \
    -orient {R0 MY} -halo "$halo_x $halo_y $halo_x $halo_y" -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SUPPLY CHECK
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
