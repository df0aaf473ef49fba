# A bad input for the scan trace of the placed-design check: the database given as
# INPUT_DB with one chain link cut at a clock inverter that repair put on a chain. The
# first CKINV cell whose output reaches a scan flop's SI or a scan_out port through
# buffers and inverters takes its input from an open net of its own, and the copy is
# written to OUTPUT_DB. The check must then fail scan_stitching.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
proc reaches_chain {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out\[*\]} [$bterm getName]]} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return 1
            }
            if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return 0
}
set cut ""
foreach inst [$block getInsts] {
    if {[string match CKINV* [[$inst getMaster] getName]]
        && [reaches_chain [[$inst findITerm Y] getNet]]} {
        set cut [$inst findITerm A]
        break
    }
}
if {$cut eq ""} {
    error "no clock inverter leads along a chain"
}
$cut disconnect
$cut connect [odb::dbNet_create $block scan_chain_cut]
puts "cut the chain at [[$cut getInst] getName]/A"
write_db $::env(OUTPUT_DB)
