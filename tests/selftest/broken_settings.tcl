# Deliberately wrong floorplan settings: the floorplan check must fail on them
source flow/settings.tcl
set macro_halo 3.0
set arm_pairs {{2 3} {4 5} {6 7}}
set max_signal_layer M8
set signal_layers {M1 M2 M3 M4 M5 M6 M7 M8}
set m5_strap_clearance 3.0
