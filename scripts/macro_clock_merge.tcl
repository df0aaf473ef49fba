# Joins the macro clock rows of SS, TT and FF into one table: tap, branch, pin arrival and
# slew, and the advance over the earliest driving register.
lassign $argv ss_file tt_file ff_file output

proc read_rows {file} {
    set channel [open $file]
    gets $channel header
    set columns [split $header "\t"]
    set rows {}
    while {[gets $channel line] >= 0} {
        set row {}
        foreach column $columns value [split $line "\t"] {
            dict set row $column $value
        }
        dict set rows [dict get $row macro] $row
    }
    close $channel
    if {![dict size $rows]} {
        error "no macro rows in $file"
    }
    return $rows
}

set ss [read_rows $ss_file]
set tt [read_rows $tt_file]
set ff [read_rows $ff_file]
set channel [open $output w]
set format "%-40s %-34s %6s %-22s %6s %7s %7s %7s %7s %7s %7s %7s"
puts $channel [format $format macro "tap net" "tap SS" "branch cells" "um" "pin SS" "slew SS" "slew TT" "slew FF" "reg SS" "adv SS" "adv FF"]
dict for {macro row} $ss {
    if {![dict exists $tt $macro] || ![dict exists $ff $macro]} {
        error "macro $macro is missing at TT or FF"
    }
    puts $channel [format $format [string map {/u_macro ""} $macro] [dict get $row tap_net] [dict get $row tap_arrival] \
        [dict get $row cells] [dict get $row branch_um] [dict get $row pin_arrival] [dict get $row pin_slew] \
        [dict get $tt $macro pin_slew] [dict get $ff $macro pin_slew] [dict get $row earliest] \
        [dict get $row advance] [dict get $ff $macro advance]]
}
close $channel
