# Detailed placement

source flow/load.tcl
load_stage $build/3_2_resize.odb

set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_3_place
