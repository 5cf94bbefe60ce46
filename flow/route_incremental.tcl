# Detailed route of an incremental change, shared by the A0 timing ECO (flow/eco.tcl) and the B0 rounds (eco/)

# On a routed database the router can stop during its first pass with DRT-1231, a pin without an access point,
# on a net that the change did not touch (run r15's ECO round stopped so on u_fdec/buffer_beat[255]'s scan
# enable). Each time, the wires of the nets on the named pins are destroyed
# too, so that the incremental global route gives them guides, and the router runs again; after the given
# number of tries, or on any other error, the error stands.
proc route_incremental {drc_report tries} {
  set block [ord::get_db_block]
  for {set try 1} {1} {incr try} {
    if {![catch {tee -variable output [list detailed_route -output_drc $drc_report -verbose 1]} message]} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
    if {$try >= $tries || ![llength $pins]} {
      error "detailed route, try $try of $tries: $message"
    }
    global_route -start_incremental
    foreach {line name} $pins {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "DRT-1231 names $name, whose instance is not in the database" }
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} { error "DRT-1231 names $name, whose pin is not on its instance" }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { error "DRT-1231 names $name, which has no signal net" }
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      puts "detailed route, try $try: no access point on $name; net [$net getName] to be routed again"
    }
    global_route -end_incremental
  }
}
