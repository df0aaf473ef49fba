# SCAN SWAP
# Plain flops (DFFHQN) become scan flops (SDFH) of the same drive and threshold. Both store
# D and show its complement on QN. SE joins scan_en, and SI joins D until the chains are
# stitched, so each flop behaves as before in every mode.
set block [ord::get_db_block]
set scan_enable [$block findNet $scan_enable_port]
set swapped 0
set kept 0

foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        continue
    }
    set name [$inst getName]
    set exempt 0
    foreach pattern $scan_exempt {
        if {[string match $pattern [string map {\\/ /} $name]]} {
            set exempt 1
        }
    }
    if {$exempt} {
        incr kept
        continue
    }

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set scan_master [[$block getDb] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_flop findITerm SI] connect [dict get $nets D]
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan swap: $swapped flops swapped, $kept kept off the chains"
