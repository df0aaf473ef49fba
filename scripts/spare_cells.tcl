# A spare flop waits for a metal change with every input on its cluster's tie-low net, so
# it has no clock, no scan enable and no chain. The checks leave it out, and the spare
# report checks its ties.
proc is_spare {inst} {
    string match spare_* [$inst getName]
}
