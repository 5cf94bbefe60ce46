# Trial of flow/route_incremental.tcl on a routed database (TRIAL_ODB, e.g. build/flow/5_2_detail_route.odb),
# with a stand-in for the detailed router: it fails twice with DRT-1231 on named pins and then succeeds, and the
# procedure must have destroyed those pins' net wires and returned; a third stand-in fails beyond the allowed
# tries, and a fourth with another error, and both must stop the procedure. Exits 1 on any other outcome.
source flow/load_tree.tcl
load_tree_stage $::env(TRIAL_ODB) 1
source flow/incremental.tcl
source flow/route_incremental.tcl

set block [ord::get_db_block]
set pins {{u_fdec/buffer_beat\[255\]$_DFF_P_} {u_fdec/buffer_beat\[254\]$_DFF_P_}}
set nets [lmap name $pins {[[$block findInst $name] findITerm SE] getNet}]
set ::calls 0
rename detailed_route {}
proc detailed_route {args} {
  incr ::calls
  if {$::calls <= 2} {
    utl::error DRT 1231 "Pin [lindex $::pins [expr {$::calls - 1}]]/SE does not have access point"
  }
}
route_incremental /dev/null 4
set failed 0
foreach net $nets {
  if {[$net getWire] ne "NULL"} { puts "FAIL: [$net getName] keeps its wires"; set failed 1 }
}
if {$::calls != 3} { puts "FAIL: $::calls router calls, 3 expected"; set failed 1 }

proc detailed_route {args} {
  utl::error DRT 1231 {Pin u_fdec/buffer_beat\[253\]$_DFF_P_/SE does not have access point}
}
if {![catch {route_incremental /dev/null 2}]} { puts "FAIL: no error after the allowed tries"; set failed 1 }
proc detailed_route {args} { utl::error DRT 9999 "another error" }
if {![catch {route_incremental /dev/null 4}]} { puts "FAIL: another error passed"; set failed 1 }
puts [expr {$failed ? "trial FAILED" : "trial passed"}]
exit $failed
