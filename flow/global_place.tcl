# Timing-driven global placement

source flow/load.tcl
load_stage $build/2_6_scan_swap.odb

set_wire_rc -clock -layer M5
global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

save_stage 3_1_global_place
