# CLOCK DOMAINS
# A register belongs to the clock whose source its clock pin reaches, going back through
# clock buffers, inverters and clock gates. Sources are the ports and pins on which the
# constraints create clocks, so the constraints must be read first.
proc clock_sources {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set sources [plain_name [get_full_name $source]] [get_name $clock]
        }
    }
    return $sources
}

proc plain_name {name} {
    string map {\\/ / \\[ [ \\] ]} $name
}

proc clock_input {inst} {
    foreach name {CLK A} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# The domain of the net behind a clock pin, or "" where it ends on no clock source.
proc clock_domain {iterm sources} {
    set net [$iterm getNet]
    set path {}
    set domain ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[dict exists $::domain_of_net $net]} {
            set domain [dict get $::domain_of_net $net]
            break
        }
        lappend path $net
        foreach bterm [$net getBTerms] {
            if {[dict exists $sources [$bterm getName]]} {
                set domain [dict get $sources [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$domain ne "" || $driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set pin "[plain_name [$inst getName]]/[[$driver getMTerm] getName]"
        if {[dict exists $sources $pin]} {
            set domain [dict get $sources $pin]
            break
        }
        set input [clock_input $inst]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    foreach visited $path {
        dict set ::domain_of_net $visited $domain
    }
    return $domain
}
set domain_of_net {}

# A sequential cell: a register, a clock gate or a macro.
proc is_register {master} {
    regexp {^(DFF|SDF)} [$master getName]
}
