# Global route, then repair on the routed parasitics

source flow/load_tree.tcl
load_tree_stage $build/4_2_cts_repair.odb 1
source flow/replicated.tcl
apply_replicated_targets

# Signals on M2 to M7, clocks on M4 to M7; M8 and M9 carry only power
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# An overflow stops the stage: global_route fails unless congestion is allowed
pin_access
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
repair_design
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
# Repair setup to a 20 ps margin, then hold to 10 ps over the uncertainty at both corners
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $build/reports/route.guide
save_stage 5_1_global_route
