# Detailed route after an incremental change, shared by the A0 timing ECO (flow/eco.tcl) and the B0 rounds (eco/)

# Every signal net's wires are destroyed and the router routes the whole block again on its guides: the
# incremental global route's for the nets that the change touched, the first global route's for the rest.
# Routing only the touched nets stopped in run r15 with DRT-1231 (a pin without an access point) on a net that
# the change did not touch, u_fdec/buffer_beat[255]'s scan enable; destroying that net's wires and routing again
# in the same session then ended with 7,082 violations that 64 iterations did not reduce.
# Nets of a signal type in kept_types (CLOCK, for B0's frozen tree) keep their wires. The router may still rip up
# and route again a kept net while it repairs violations next to it, so the caller must compare the kept wires
# afterwards (scripts/check_clock_wires.tcl).
proc reroute_on_guides {drc_report {kept_types {}}} {
  set count 0
  set kept 0
  set bare 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set keep [expr {[$net getSigType] in $kept_types}]
    if {$wire eq "NULL"} {
      incr bare $keep
    } elseif {$keep} {
      incr kept
    } else {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  if {$kept_types eq {}} {
    puts "detailed route: the wires of $count nets destroyed, every net to be routed again on its guides"
  } else {
    puts "detailed route: the wires of $count nets destroyed and of $kept nets of type [join $kept_types {, }]\
      kept, every other net to be routed again on its guides ($bare of the kept type have no wires)"
  }
  detailed_route -output_drc $drc_report -verbose 1
}
