# Global route, with the timing repair left to the ECO on the routed database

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

# Repair on the routed parasitics is left to the timing ECO on the routed database: at this size
# repair_design after the route had not finished its first group of nets in 30 minutes (run r09)
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $build/reports/route.guide
# Tie the supply pins of the cells that the tree and its repairs added
global_connect
save_stage 5_1_global_route
