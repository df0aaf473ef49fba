lassign $argv top netlist output

# PORTS OF THE BLOCK
# The declarations that follow the module header of the netlist, up to the first wire.
set channel [open $netlist]
set ports {}
set in_module 0
while {[gets $channel line] >= 0} {
    if {[regexp "^module $top\\M" $line]} {
        set in_module 1
    } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
        lappend ports [list $direction [string trim $range] $name]
    } elseif {$in_module && [regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    }
}
close $channel
if {![llength $ports]} {
    error "no ports of $top in $netlist"
}

# SMALL TOP
# Every port of the block is a port of the top of the same name.
set file [open $output w]
puts $file "module ${top}_top ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
    lassign $port direction range name
    puts $file "  $direction [string trim "$range $name"];"
}
puts $file "  $top u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
puts $file "endmodule"
close $file
puts "handoff_top: [llength $ports] ports of $top"
