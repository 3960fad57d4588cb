# Settings that miss the starting utilization: the floorplan check must fail on them
source flow/settings.tcl
set utilization 0.60
set die_height [format %.3f [expr {1.25 * $die_height}]]
