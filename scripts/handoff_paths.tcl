# NETLIST OR DATABASE
if {[info exists ::env(INPUT_DB)] && $::env(INPUT_DB) ne ""} {
    read_db $::env(INPUT_DB)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}

set block [ord::get_db_block]
set report [open $::env(REPORT) w]

proc plain_name {name} {
    string map {\\/ / \\[ [ \\] ] \\ ""} $name
}

# The register's name as the RTL gives it, without the suffix that synthesis adds.
proc register_name {inst} {
    regsub {\$.*$} [plain_name [$inst getName]] ""
}

# HANDOFF PAIRS
# Every clk_est capture register of the readout must take D straight from the output pin
# of its own clk_dsp read register, with no cell of any kind on the net between.
set capture_prefix u_fft_engine/u_readout/capture_
set read_prefix u_fft_engine/u_readout/pair_
set paths 0
set failures 0
foreach inst [$block getInsts] {
    set name [register_name $inst]
    if {![string match ${capture_prefix}* $name]} {
        continue
    }
    incr paths
    set partner [string map [list $capture_prefix $read_prefix] $name]
    set data [$inst findITerm D]
    set net [expr {$data eq "NULL" ? "NULL" : [$data getNet]}]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL"} {
        puts $report "FAIL $name: D has no driver"
        incr failures
        continue
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    set pin [[$driver getMTerm] getName]
    set source_name [register_name $source]
    set found "$source_name/$pin ($master)"
    if {$source_name ne $partner || ![regexp {^(DFF|SDF)} $master] || $pin ni {Q QN}} {
        puts $report "FAIL $name: D driven by $found, not by $partner"
        incr failures
    } else {
        puts $report "PASS $name: D driven by $found"
    }
}

# VERDICT
# An empty list means the names or the netlist are wrong, which is no pass.
if {$paths == 0} {
    puts $report "FAIL no capture register matches ${capture_prefix}*"
    incr failures
}
puts $report [format "handoff_paths %s: %d paths, %d with a cell or a wrong source" \
    [expr {$failures ? "FAIL" : "PASS"}] $paths $failures]
close $report
if {$failures} {
    exit 1
}
