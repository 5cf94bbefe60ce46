# Global route, then repair on the routed parasitics

source flow/load_tree.tcl
load_tree_stage $build/4_2_cts_repair.odb 1
source flow/replicated.tcl
apply_replicated_targets

# Signals on M2 to M7, clocks on M4 to M7; M8 and M9 carry only power
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The remaining overflow lies where the parameter-map macros' read data leave the shared pin channels on the
# south edge (about 350 of 9 million resources in run r09's trial routes, the same with the tree's wires as
# without). The router's extra iterations do not remove it (fifty took over two hours in run r08), so the
# stage allows it after 15 iterations, reports it, and leaves the spots to the detailed router, whose
# violations the sign-off DRC judges
pin_access
global_route -allow_congestion -congestion_iterations 15 -congestion_report_file $build/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
repair_design
global_route -start_incremental
set_placement_padding -global -left 1 -right 1
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
# Repair setup to a 20 ps margin, then hold to 10 ps over the uncertainty at both corners
repair_timing -setup -setup_margin 20
# HB delay cells for hold, as at the tree's repair
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10
apply_dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/congestion_repair_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $build/reports/route.guide
save_stage 5_1_global_route
