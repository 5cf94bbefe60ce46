# Global route, and two rounds of repair on its parasitics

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

check_placement -verbose

# Repair on the global route's parasitics before detailed routing. Run r10 left this to the ECO on the routed
# database, and reached detailed routing at -239.8 ps; a trial repair round there took the extracted -263.9 ps
# to -94.7 ps, but each such round costs a detailed route of about 40 GB. Here the route's parasitics are
# written per corner (<name>_slow.spef, <name>_fast.spef) and read back as fixed values, and placement
# estimates serve only the nets that the repair changes (with the route's own parasitics the resizer routes
# each change again: repair_design had not finished its first group of nets in 30 minutes, run r09). On a
# small trial design routed globally, a far heavier wire RC set for the estimates after the read left the
# slack and repair_design's work unchanged (nothing to repair), so the unchanged nets keep the route's
# values. The changed nets' routes come out longer than their estimates (run r11's first global route: -70.8
# ps estimated after the repair, -231.1 ps once routed), so a second round repairs on the route as it then
# stands.
source flow/incremental.tcl

proc repair_round {round} {
  global build
  set spef $build/reports/5_1_global_route_$round
  estimate_parasitics -global_routing -spef_file $spef.spef
  report_stage "on the global route, before repair round $round"
  estimate_parasitics -placement
  read_spef -corner slow ${spef}_slow.spef
  read_spef -corner fast ${spef}_fast.spef

  set before [cell_masters]
  global_route -start_incremental
  repair_stage 20 10
  set changed [legalize_changed $before]
  puts "repair round $round on the global route: [llength $changed] cells new or resized"
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_$round.rpt
}

repair_round 1
repair_round 2

estimate_parasitics -global_routing
report_stage "on the global route, after repair"
write_guides $build/reports/route.guide
# Tie the supply pins of the cells that the tree and its repairs added
global_connect
save_stage 5_1_global_route
