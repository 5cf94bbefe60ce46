# The router's design-rule check of a saved database, in a session of its own (CHECK_DRC_ODB, CHECK_DRC_REPORT).
# Run inside a round's session after the route, the check reuses the router's view of the block, in which the
# held clock nets are still special: on the gcd block it missed a corner spacing against a clock net that this
# fresh session reports.
read_db $::env(CHECK_DRC_ODB)
set_routing_layers -signal M2-M7 -clock M4-M7
drt::check_drc -output_file $::env(CHECK_DRC_REPORT)
