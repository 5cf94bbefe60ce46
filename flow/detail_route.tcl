# Detailed route

source flow/load_tree.tcl
load_tree_stage $build/5_1_global_route.odb 1

if {![grt::have_routes]} { error "the database holds no global route" }
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 64 \
  -output_drc $build/reports/route_drc.rpt -verbose 1

save_stage 5_2_detail_route
