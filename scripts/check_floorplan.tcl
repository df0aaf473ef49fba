source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] clock_domains.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

set report [open $::env(REPORT) w]
set failures 0

proc result {name ok detail {open_reason ""}} {
    global report failures
    if {$ok} {
        set verdict PASS
    } elseif {$open_reason ne ""} {
        set verdict OPEN
        append detail ", open: $open_reason"
    } else {
        set verdict FAIL
        incr failures
    }
    puts $report [format "%-4s %-22s %s" $verdict $name $detail]
}

proc microns {dbu} {
    expr {[ord::dbu_to_microns $dbu]}
}

# LOGIC CELLS
# Fill, decap and tap cells carry no logic and stay out of every count.
proc logic_cell {master} {
    expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# STARTING AREA
# The synthesized cells with their scan flops, before placement adds buffers, are those of
# the floorplan's DEF.
proc cell_area {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + [master_area $master]}]
        } elseif {[logic_cell $master]} {
            set cells [expr {$cells + [master_area $master]}]
        }
    }
    list $cells $macros
}

proc start_masters {def} {
    set masters {}
    set channel [open $def]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set inside 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
            dict incr masters $master
        }
    }
    close $channel
    return $masters
}

# The clocks of the functional constraints give each scan flop its domain.
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
set block [ord::get_db_block]
set start_cells 0.0
dict for {name count} [start_masters $::env(START_DEF)] {
    set master [[ord::get_db] findMaster $name]
    if {[logic_cell $master]} {
        set start_cells [expr {$start_cells + $count * [master_area $master]}]
    }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
lassign [cell_area $block] placed_cells macro_area

# UTILIZATION
set free_area [expr {$core_area - $macro_area}]
set start_utilization [expr {100.0 * $start_cells / $free_area}]
set placed_utilization [expr {100.0 * $placed_cells / $free_area}]
result utilization [expr {abs($start_utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "starting %.1f%% (target %.1f +- %.1f), placed %.1f%%, logic cells %.0f um2 at start and %.0f placed, free %.0f um2" \
        $start_utilization $utilization_target $utilization_tolerance $placed_utilization \
        $start_cells $placed_cells $free_area] $utilization_open

# THRESHOLD FLAVOURS
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
result slvt_share [expr {$slvt_share <= $slvt_share_limit}] \
    [format "%.1f%% of %d logic cells (limit %.0f%%)" $slvt_share $cells $slvt_share_limit]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
result macro_count [expr {[llength $macros] == 24}] "[llength $macros] macros"

# KEEP-OUTS
# No row and no cell may enter the halo around a macro.
set halo_dx [ord::microns_to_dbu $halo_x]
set halo_dy [ord::microns_to_dbu $halo_y]
proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
          && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}
set keep_outs {}
foreach macro $macros {
    set box [$macro getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo_dx}] [expr {[$box yMin] - $halo_dy}] \
        [expr {[$box xMax] + $halo_dx}] [expr {[$box yMax] + $halo_dy}]]
}
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set cell [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keep_out $keep_outs {
        if {[overlaps $cell $keep_out]} {
            lappend intruders [plain_name [$inst getName]]
            break
        }
    }
}
set rows_inside 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach keep_out $keep_outs {
        if {[overlaps $area $keep_out]} {
            incr rows_inside
            break
        }
    }
}
result keep_outs [expr {![llength $intruders] && !$rows_inside}] \
    "halo $halo_x x $halo_y um, [llength $intruders] cells and $rows_inside rows inside [lrange $intruders 0 4]"

# MACRO ORIENTATION
# SRAM pins lie on the left edge of the unflipped macro. Each macro must show its pins to
# a channel whose macro across shows its pins back, so each pair shares one channel.
proc pin_side {macro} {
    expr {[$macro getOrient] in {R0 MX} ? "west" : "east"}
}
set facing_faults {}
set narrowest 1e9
foreach macro $macros {
    set box [$macro getBBox]
    set side [pin_side $macro]
    set across ""
    set gap 1e12
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $macro || [$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} {
            continue
        }
        set distance [expr {$side eq "west" ? [$box xMin] - [$other_box xMax] : [$other_box xMin] - [$box xMax]}]
        if {$distance >= 0 && $distance < $gap} {
            set gap $distance
            set across $other
        }
    }
    set name [plain_name [$macro getName]]
    if {$across eq ""} {
        lappend facing_faults "$name faces the die edge"
    } elseif {[pin_side $across] eq $side} {
        lappend facing_faults "$name faces the back of [plain_name [$across getName]]"
    } elseif {[microns $gap] < 2 * $halo_x + 2.0} {
        lappend facing_faults "$name has a channel of [format %.2f [microns $gap]] um"
    } else {
        set narrowest [expr {min($narrowest, [microns $gap])}]
    }
}
result macro_orientation [expr {![llength $facing_faults]}] \
    "narrowest shared channel [format %.2f $narrowest] um [lrange $facing_faults 0 3]"

# PIN SIDES
proc pin_box {bterm} {
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        return {}
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]
}
proc edge_of {box} {
    global die
    lassign $box x0 y0 x1 y1
    if {$x0 <= [$die xMin]} { return west }
    if {$x1 >= [$die xMax]} { return east }
    if {$y0 <= [$die yMin]} { return south }
    if {$y1 >= [$die yMax]} { return north }
    return inside
}
set edges {
    fe_* west rst_fe_n west ds_in* north ds_out* south bur_* east pkt_* east
    clk_dsp south div_sync south rst_dsp_n south rst_est_n south rst_ctl_n south scan_* south
}
set side_faults {}
set top_layer_faults {}
set top_signal [lindex [split $signal_layers -] 1]
set top_level [[[$block getTech] findLayer $top_signal] getRoutingLevel]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [pin_box $bterm]
    set wanted ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    if {$wanted eq ""} {
        continue
    }
    if {![llength $box]} {
        lappend side_faults "$name unplaced"
        continue
    }
    if {[edge_of $box] ne $wanted} {
        lappend side_faults "$name on [edge_of $box], wanted $wanted"
    }
    if {[[[$block getTech] findLayer [lindex $box 4]] getRoutingLevel] > $top_level} {
        lappend top_layer_faults "$name on [lindex $box 4]"
    }
}
for {set bit 0} {$bit < 256} {incr bit} {
    set in_box [pin_box [$block findBTerm "ds_in\[$bit\]"]]
    set out_box [pin_box [$block findBTerm "ds_out\[$bit\]"]]
    if {[llength $in_box] && [llength $out_box]
        && [lindex $in_box 0] + [lindex $in_box 2] != [lindex $out_box 0] + [lindex $out_box 2]} {
        lappend side_faults "ds_out\[$bit\] not under ds_in\[$bit\]"
    }
}
result pin_sides [expr {![llength $side_faults]}] \
    "[llength [$block getBTerms]] ports, [llength $side_faults] faults [lrange $side_faults 0 3]"

# ROUTING LAYERS
# Signals route on M1 to M7 at most, and the pins stay within them.
lassign [split $signal_layers -] bottom_signal top_signal
set bottom_level [[[$block getTech] findLayer $bottom_signal] getRoutingLevel]
result routing_layers [expr {$bottom_level >= 1 && $top_signal eq "M7" && ![llength $top_layer_faults]}] \
    "signals $signal_layers, clocks $clock_layers [lrange $top_layer_faults 0 3]"

# SCAN FLOPS
# Every flop is a scan flop with SE on scan_en, through buffers and inverter pairs, but those kept off
# the chains. The chains themselves are stitched after a first placement.
proc exempt {name} {
    global scan_exempt
    foreach pattern $scan_exempt {
        if {[string match $pattern [plain_name $name]]} {
            return 1
        }
    }
    return 0
}
proc driven_by_port {iterm port} {
    set net [$iterm getNet]
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return [expr {$inversions % 2 == 0}]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match *INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
set scan_flops 0
set plain_flops {}
set kept_flops 0
set spare_flops 0
set enable_faults {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_spare $inst]} {
        incr spare_flops [is_register [$inst getMaster]]
    } elseif {[string match SDFH* $master]} {
        incr scan_flops
        if {![driven_by_port [$inst findITerm SE] $scan_enable_port]} {
            lappend enable_faults [plain_name [$inst getName]]
        }
        if {[exempt [$inst getName]]} {
            lappend enable_faults "[plain_name [$inst getName]] should stay off the chains"
        }
    } elseif {[string match DFF* $master]} {
        if {[exempt [$inst getName]]} {
            incr kept_flops
        } else {
            lappend plain_flops [plain_name [$inst getName]]
        }
    }
}
result scan_flops [expr {$scan_flops > 0 && ![llength $plain_flops] && ![llength $enable_faults]}] \
    "$scan_flops scan flops, $kept_flops kept off the chains, $spare_flops spare, [llength $plain_flops] plain [lrange $plain_flops 0 3], [llength $enable_faults] enable faults [lrange $enable_faults 0 3]"

# SCAN CHAINS
# Each chain is followed from scan_in to scan_out, from every flop's QN to the next SI pin
# through the buffers and inverters that repair put in. No chain may hold more than the
# balanced share of its domain, ceil(flops / chains), nor more than 5% over the shortest
# chain of its domain.
set chain_spread_limit 5.0

proc chain_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                lappend loads $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend loads $iterm
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $loads
}

set sources [clock_sources]
set domain_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare $inst]} {
        dict incr domain_flops [clock_domain [$inst findITerm CLK] $sources]
    }
}

set chain_faults {}
set chain_lengths {}
set chained {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    set end ""
    while {$net ne "NULL" && $length <= $scan_flops} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            lappend chain_faults "chain $index reaches [llength $loads] scan inputs after $length flops"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            set end [$load getName]
            break
        }
        set inst [$load getInst]
        if {[dict exists $chained $inst]} {
            lappend chain_faults "chain $index passes [plain_name [$inst getName]] again"
            break
        }
        dict set chained $inst $index
        dict set domains [clock_domain [$inst findITerm CLK] $sources] 1
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$end eq ""} {
        lappend chain_faults "chain $index reaches no scan_out after $length flops"
    } elseif {$end ne "scan_out\[$index\]"} {
        lappend chain_faults "chain $index ends on $end"
    } elseif {[dict size $domains] != 1 || [dict exists $domains ""]} {
        lappend chain_faults "chain $index holds the domains {[dict keys $domains]}"
    } else {
        dict lappend chain_lengths [dict keys $domains] $length
    }
}
set unchained [expr {$scan_flops - [dict size $chained]}]
if {$unchained} {
    lappend chain_faults "$unchained scan flops on no chain"
}
if {![dict size $chain_lengths]} {
    lappend chain_faults "no chain found"
}
result scan_stitching [expr {![llength $chain_faults]}] \
    "[dict size $chained] of $scan_flops scan flops on [llength [concat {*}[dict values $chain_lengths]]] chains [lrange $chain_faults 0 3]"

foreach domain [lsort [dict keys $chain_lengths]] {
    set lengths [dict get $chain_lengths $domain]
    set flops [dict get $domain_flops $domain]
    set chains [llength $lengths]
    set bound [expr {($flops + $chains - 1) / $chains}]
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $shortest}]
    result scan_chains [expr {$longest <= $bound && $spread <= $chain_spread_limit}] \
        [format "%-7s %5d flops on %2d chains, longest %4d (bound %d), shortest %4d, spread %.1f%% (limit %.0f%%)" \
            $domain $flops $chains $longest $bound $shortest $spread $chain_spread_limit]
}

# VERDICT
puts $report "check_floorplan: $failures failed"
close $report
if {$failures} {
    error "check_floorplan: $failures failed"
}
