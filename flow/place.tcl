source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
buffer_ports -inputs -outputs

# BAND FENCES
set block [ord::get_db_block]
set core [$block getCoreArea]
set band_top [ord::microns_to_dbu [expr {$macro_bottom - $halo_y}]]
set band_bottom [ord::microns_to_dbu [expr {$macro_bottom + 3 * $macro_row_pitch + $halo_y}]]
foreach {band y0 y1 patterns} [list \
        north_band $band_bottom [$core yMax] $north_band_cells \
        south_band [$core yMin] $band_top $south_band_cells] {
    set region [odb::dbRegion_create $block $band]
    odb::dbBox_create $region [$core xMin] $y0 [$core xMax] $y1
    set group [odb::dbGroup_create $region $band]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [string map {\\/ /} [$inst getName]]]} {
                $group addInst $inst
                incr members
            }
        }
    }
    puts "$band: $members cells fenced"
}

# HANDOFF NETS
# Each readout read register drives its clk_est capture register with no cell between, as
# the handoff into clk_est requires, so repair leaves these nets alone. Their hold comes
# from the capture clock's advance in the clock tree stage. Timing-driven placement
# keeps the buffers of its own repair, so the nets are marked before it.
set handoff_nets 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match {u_fft_engine\\/u_readout\\/capture_*} [$inst getName]]} {
        [[$inst findITerm D] getNet] setDoNotTouch 1
        incr handoff_nets
    }
}
if {$handoff_nets == 0} {
    error "no readout capture register found"
}
puts "handoff nets: $handoff_nets kept from repair"

# GLOBAL PLACEMENT
global_placement -timing_driven -virtual_cts -density $place_density

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# SCAN ENABLE TREE
# Left alone, repair strings the SE pins of every scan flop and clock gate into a chain of
# buffers across the die. The net gets a tree by location first: a buffer for each small
# square of pins, and one for each large square of those buffers.
# The timing-driven placement has already buffered the net with buffers and inverter
# pairs. Those cells go, and their loads return to the port's net. Every load must sit
# behind an even count of inverters, since each takes scan_en itself.
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set nets [list $scan_enable_net 0]
set sinks {}
set old_buffers {}
while {[llength $nets]} {
    lassign $nets net inversions
    set nets [lrange $nets 2 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master -> kind]} {
            lappend old_buffers $inst
            lappend nets [[$inst findITerm Y] getNet] [expr {$inversions + ($kind eq "INV")}]
        } elseif {$inversions % 2} {
            error "scan enable load [$inst getName] sits behind an odd count of inverters"
        } else {
            lappend sinks $iterm
        }
    }
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $scan_enable_net
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "scan enable tree: [llength $old_buffers] placement buffers removed, [llength $sinks] loads"
set level 0
foreach {square cell} $scan_enable_tree {
    set groups {}
    foreach iterm [$scan_enable_net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set key [expr {int($x / [ord::microns_to_dbu $square])}],[expr {int($y / [ord::microns_to_dbu $square])}]
        dict lappend groups $key $iterm
    }
    set master [[ord::get_db] findMaster $cell]
    set index 0
    dict for {key iterms} $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $iterms {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [odb::dbInst_create $block $master scan_enable_buffer_${level}_$index]
        set net [odb::dbNet_create $block scan_enable_${level}_$index]
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $scan_enable_net
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
        $buffer setPlacementStatus PLACED
        incr index
    }
    puts "scan enable tree: level $level, $index buffers $cell"
    incr level
}
global_connect

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement

# A second repair on legal places catches the long pass-through wires, whose drivers the
# first repair sizes before the bands' cells settle.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
global_connect

# MACRO CHECK
# Every macro lies inside the core, on the manufacturing grid, and apart from the others.
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        error "macro $name is not fixed"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            error "macros $name and $other overlap"
        }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# SUPPLY CHECK
# Every supply pin of every cell and macro is on its net.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    error "$open_supplies supply pins are not connected"
}

# REPORT AND SAVE
report_design_area
report_worst_slack -max
report_tns
write_db $::env(OUTPUT).odb
write_def $::env(OUTPUT).def
write_verilog -remove_cells {TAPCELL*} $::env(OUTPUT).v
