# Electrical repair and setup repair at the slow corner

source flow/load.tcl
load_stage $build/3_1_global_place.odb
source flow/replicated.tcl
apply_replicated_targets

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Buffer the inputs and outputs so that every port sees one cell
buffer_ports

repair_design
# Repair setup to a 20 ps margin, for correlation with the sign-off extraction
repair_timing -setup -setup_margin 20

report_worst_slack -max
save_stage 3_2_resize
