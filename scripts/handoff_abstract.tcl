read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# NETLISTS
# Fill, taps and decaps have layouts but no timing, so the timing netlist leaves them out.
set physical_cells {TAPCELL* FILLER* DECAP*}
write_verilog $::env(OUTPUT)_physical.v
write_verilog -remove_cells $physical_cells $::env(OUTPUT).v

# Instance counts, for the read-backs of both netlists
set all 0
set logic 0
foreach inst [$block getInsts] {
    incr all
    set master [[$inst getMaster] getName]
    set physical 0
    foreach pattern $physical_cells {
        if {[string match $pattern $master]} {
            set physical 1
        }
    }
    if {!$physical} {
        incr logic
    }
}
set counts [open $::env(WORK)/instances.txt w]
puts $counts "physical $all"
puts $counts "logic $logic"
close $counts

# LEF ABSTRACT
# The grid leaves short supply pins on every layer at the die edge. Only the M9 straps,
# where the bumps land, stay as supply pins, so the top feeds the block from above.
# Obstructions keep the metal and via layers and drop the threshold implants.
# Merged shapes swallowed a few pins and their neighbours into one obstruction, and the
# top's wires to those pins then broke spacing. The shapes are therefore kept as drawn
# within 5 um of the edge, and each busy layer is closed behind that.
write_abstract_lef -bloat_factor 1 -edge_detail 5 $::env(WORK)/abstract.lef

set source [open $::env(WORK)/abstract.lef]
set output [open $::env(OUTPUT).lef w]
set supply ""
set obstruction 0
set keep 1
while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set obstruction 1
    } elseif {$obstruction && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
        set keep [regexp {^(M|V)\d$} $layer]
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
        set obstruction 0
        set keep 1
    } elseif {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> name]} {
        set supply $name
    } elseif {$supply ne "" && [regexp "^\\s*END $supply\\s*\$" $line]} {
        set supply ""
        set keep 1
    } elseif {$supply ne "" && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
        set keep [expr {$layer eq "M9"}]
    } elseif {$supply ne "" && [regexp {^\s*END\s*$} $line]} {
        set keep 1
    }
    if {$keep} {
        puts $output $line
    }
}
close $source
close $output
puts "handoff_abstract: $all instances, $logic without physical cells"
