# Detailed route after an incremental change, shared by the A0 timing ECO (flow/eco.tcl) and the B0 rounds (eco/)

# Every signal net's wires are destroyed and the router routes the whole block again on its guides: the
# incremental global route's for the nets that the change touched, the first global route's for the rest.
# Routing only the touched nets stopped in run r15 with DRT-1231 (a pin without an access point) on a net that
# the change did not touch, u_fdec/buffer_beat[255]'s scan enable; destroying that net's wires and routing again
# in the same session then ended with 7,082 violations that 64 iterations did not reduce.
proc reroute_on_guides {drc_report} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "detailed route: the wires of $count nets destroyed, every net to be routed again on its guides"
  detailed_route -output_drc $drc_report -verbose 1
}
