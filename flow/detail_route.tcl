# Detailed route

source flow/load_tree.tcl
load_tree_stage $build/5_1_global_route.odb 1

if {![grt::have_routes]} { error "the database holds no global route" }
set_routing_layers -signal M2-M7 -clock M4-M7
# ROUTE_END_ITER (make ROUTE_END_ITER=N, default 64) ends the router's repair iterations early, for a first
# layout whose violations the sign-off DRC is to count; at about 110,000 cells the first iteration takes
# about half an hour at 14 threads
set end_iter [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
puts "detailed route: at most $end_iter iterations"
detailed_route -droute_end_iter $end_iter \
  -output_drc $build/reports/route_drc.rpt -verbose 1

save_stage 5_2_detail_route
