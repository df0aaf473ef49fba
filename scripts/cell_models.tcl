lassign $argv model_dir output

set primitives {}
set modules {}
set files [lsort [glob -directory $model_dir *_RVT_TT_*.v]]
if {![llength $files]} {
    error "no cell models in $model_dir"
}
foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    foreach block [regexp -all -inline {primitive .*?endprimitive} $text] {
        regexp {primitive (\w+)} $block -> name
        dict set primitives $name $block
    }
    append modules [join [regexp -all -inline {`celldefine.*?`endcelldefine} $text] "\n"] "\n"
}

# The registers get a clock-to-output delay of 50 ps. Without it a register behind a clock
# gate or clock buffer samples its neighbour's new value in the same zero-delay step, and
# a chain skips a stage.
set modules [regsub -all {buf \((QN?), (int_fwire_IQN?)\);} $modules {buf #(0.05) (\1, \2);}]

set channel [open $output w]
puts $channel "`timescale 1ns/10ps"
puts $channel [join [dict values $primitives] "\n\n"]
foreach flavour {R L SL} {
    puts $channel [regsub -all {(\w+)_ASAP7_75t_R\M} $modules "\\1_ASAP7_75t_$flavour"]
}
close $channel
