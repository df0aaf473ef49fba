# PARASITICS
# Extracted parasitics when a SPEF is given, else the placement estimate.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    if {![file exists $::env(SPEF_FILE)]} {
        error "no parasitics file $::env(SPEF_FILE)"
    }
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}
