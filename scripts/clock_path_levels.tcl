set clock_tree_built 1
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] clock_domains.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
set corner [sta::cmd_corner]

proc pin_of {inst term} {
    set name [plain_name [$inst getName]]/$term
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    return $pin
}

proc arrival {pin edge} {
    set value [get_property $pin arrival_max_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        return NaN
    }
    return $value
}

proc slew {pin edge} {
    set value ""
    catch {set value [get_property $pin slew_max_$edge]}
    if {![string is double -strict $value]} {
        catch {set value [get_property $pin slew_max]}
    }
    if {![string is double -strict $value]} {
        return NaN
    }
    return $value
}

proc microns {value} {
    format %.1f [ord::dbu_to_microns $value]
}

# Routed length by layer from the wire's path points; vias change the layer in place.
proc layer_lengths {wire} {
    set lengths {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    set layer ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set layer [[$decoder getLayer] getName]
            set last {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths $layer $step
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getLayer] getName]
        }
    }
    set text {}
    foreach {name length} $lengths {
        if {$length > 0} {
            lappend text "$name:[microns $length]"
        }
    }
    return [join $text ,]
}

# Routed length, else half the perimeter of the pins' box.
proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [list [microns [$wire getLength]] [layer_lengths $wire]]
    }
    set box [$net getTermBBox]
    return [list hp[microns [expr {[$box getDX] + [$box getDY]}]] -]
}

proc net_loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    incr count [llength [lsearch -all -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
    return $count
}

# Pin and wire capacitance in fF as the timer sees them, or dashes.
proc net_capacitance {net} {
    set timer_net [sta::find_net [plain_name [$net getName]]]
    if {$timer_net eq "NULL" || $timer_net eq ""} {
        return {- - -}
    }
    set values {}
    foreach kind {pin_capacitance wire_capacitance capacitance} {
        set value -
        catch {set value [format %.2f [expr {[$timer_net $kind $::corner max] * 1e15}]]}
        lappend values $value
    }
    return $values
}

# The driving cells from the clock port down to a register's clock pin, each with the
# edge its output carries.
proc clock_levels {register} {
    set levels {}
    set edge rise
    set iterm [$register findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input [clock_input $inst]
        set levels [linsert $levels 0 [list $inst $driver $input $edge]]
        if {[regexp {^(INV|CKINV)} [[$inst getMaster] getName]]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
        if {$input eq "NULL"} {
            break
        }
        set iterm $input
    }
    return $levels
}

proc level_table {register} {
    set out $::report
    set name [plain_name [$register getName]]
    set clock_pin [pin_of $register CLK]
    puts $out "path to $name/CLK arrival [format %.1f [arrival $clock_pin rise]]"
    puts $out [format "%-3s %-34s %-20s %-15s %7s %7s %6s %6s %6s %6s %7s %5s %7s %7s  %s" \
        lvl instance master location in out cell wire inslew outslw length loads pin_fF wire_fF "layers / net"]
    set levels [clock_levels $register]
    set port_net [[[lindex $levels 0 2] getNet] getName]
    puts $out "    port clk_dsp arrival [format %.1f [arrival [get_ports clk_dsp] rise]] net $port_net"
    set count [llength $levels]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $levels $index] inst driver input edge
        set master [$inst getMaster]
        set input_edge [expr {[regexp {^(INV|CKINV)} [$master getName]] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
        set input_pin [pin_of $inst [[$input getMTerm] getName]]
        set output_pin [pin_of $inst [[$driver getMTerm] getName]]
        if {$index + 1 < $count} {
            lassign [lindex $levels [expr {$index + 1}]] next_inst - next_input next_edge
            set next_pin [pin_of $next_inst [[$next_input getMTerm] getName]]
        } else {
            set next_pin $clock_pin
        }
        set in [arrival $input_pin $input_edge]
        set out_arrival [arrival $output_pin $edge]
        set next [arrival $next_pin $edge]
        set net [$driver getNet]
        lassign [net_length $net] length layers
        lassign [net_capacitance $net] pin_cap wire_cap total_cap
        lassign [$inst getLocation] x y
        puts $out [format "%-3d %-34s %-20s %-15s %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f %7s %5d %7s %7s  %s %s" \
            $index [plain_name [$inst getName]] [$master getName] "([microns $x],[microns $y])" \
            $in $out_arrival [expr {$out_arrival - $in}] [expr {$next - $out_arrival}] \
            [slew $input_pin $input_edge] [slew $output_pin $edge] $length [net_loads $net] \
            $pin_cap $wire_cap $layers [plain_name [$net getName]]]
    }
    puts $out ""
}

# CLOCK DOMAIN REGISTERS
set sources [clock_sources]
set registers {}
set register_of {}
foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]]} {
        continue
    }
    if {[clock_domain [$inst findITerm CLK] $sources] ne "clk_dsp"} {
        continue
    }
    set value [arrival [pin_of $inst CLK] rise]
    if {$value ne "NaN"} {
        lappend registers [list $value $inst]
    }
    dict set register_of [plain_name [$inst getName]] $inst
}
set registers [lsort -real -decreasing -index 0 $registers]
puts $report "corner $::env(CORNER) db $::env(INPUT_DB) spef [expr {$::env(SPEF_FILE) eq {} ? {placement estimate} : $::env(SPEF_FILE)}]"
puts $report "clk_dsp registers [llength $registers]"
puts $report ""

# LATEST REGISTER PATH
level_table [lindex $registers 0 1]

# COMPARED REGISTERS
set compared {}
if {[info exists ::env(COMPARE_REGISTERS)]} {
    set compared $::env(COMPARE_REGISTERS)
}
foreach name $compared {
    if {![dict exists $register_of $name]} {
        puts $report "no clk_dsp register $name"
        continue
    }
    level_table [dict get $register_of $name]
}

# LATEST TWENTY
puts $report "latest clk_dsp registers"
foreach entry [lrange $registers 0 19] {
    lassign $entry value inst
    set net [[$inst findITerm CLK] getNet]
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    lassign [$inst getLocation] rx ry
    puts $report [format "%7.1f %-55s leaf %-28s driver at (%s,%s) register at (%s,%s)" $value \
        [plain_name [$inst getName]] [plain_name [$net getName]] [microns $x] [microns $y] [microns $rx] [microns $ry]]
}
puts $report ""

# TREE NETS
# Every clknet_* net with its driver's arrivals and the spread of arrivals over its loads.
# Nets from which a macro branch leaves, directly or through its lead buffers, are marked.
set tapped {}
foreach inst [$block getInsts] {
    if {![string match clock_tap_buffer_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm A] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        if {[string match clknet_* [$net getName]]} {
            dict lappend tapped [$net getName] [plain_name [$inst getName]]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set net [[$driver getInst] findITerm A]
        if {$net eq "NULL"} {
            break
        }
        set net [$net getNet]
    }
}
puts $report "tree nets"
puts $report [format "%-32s %-26s %-18s %7s %7s %7s %7s %5s %7s %7s %7s  %-28s %s" net driver master in out load_min load_max loads length pin_fF wire_fF from "taps / layers"]
set tree {}
foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]]} {
        lappend tree [list [$net getName] $net]
    }
}
foreach entry [lsort -dictionary -index 0 $tree] {
    lassign $entry net_name net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    set input [clock_input $inst]
    set in NaN
    set parent -
    if {$input ne "NULL"} {
        set in [arrival [pin_of $inst [[$input getMTerm] getName]] rise]
        if {[$input getNet] ne "NULL"} {
            set parent [plain_name [[$input getNet] getName]]
        }
    }
    set out [arrival [pin_of $inst [[$driver getMTerm] getName]] rise]
    set load_min 1e9
    set load_max -1e9
    foreach iterm [$net getITerms] {
        if {$iterm eq $driver || ![$iterm isInputSignal]} {
            continue
        }
        set value [arrival [pin_of [$iterm getInst] [[$iterm getMTerm] getName]] rise]
        if {$value ne "NaN"} {
            set load_min [expr {min($load_min, $value)}]
            set load_max [expr {max($load_max, $value)}]
        }
    }
    lassign [net_length $net] length layers
    lassign [net_capacitance $net] pin_cap wire_cap total_cap
    set taps -
    if {[dict exists $tapped $net_name]} {
        set taps "TAP [llength [dict get $tapped $net_name]]"
    }
    puts $report [format "%-32s %-26s %-18s %7.1f %7.1f %7.1f %7.1f %5d %7s %7s %7s  %-28s %s %s" $net_name \
        [string range [plain_name [$inst getName]] 0 25] [[$inst getMaster] getName] $in $out \
        $load_min $load_max [net_loads $net] $length $pin_cap $wire_cap $parent $taps $layers]
}
close $report
