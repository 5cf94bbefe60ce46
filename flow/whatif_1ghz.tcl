# Replicated structures at 1.0 GHz after placement

source flow/load.tcl
load_stage $build/3_3_place.odb

set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Move clk_core to 1000 ps with its uncertainty
set period 1000.0
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 31.25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

source flow/replicated.tcl

set margin [expr {0.1 * $period}]
set failures 0
set report [open $build/reports/whatif_1ghz.txt w]
puts $report "clk_core $period ps, required setup slack [format %.0f $margin] ps"
foreach {label pattern} $replicated_structures {
  set pins [replicated_endpoints $pattern]
  if {![llength $pins]} {
    set line [format "%-22s FAIL no register matches %s" $label $pattern]
    incr failures
  } else {
    set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
    set slack [get_property $path slack]
    set verdict [expr {$slack >= $margin ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    set line [format "%-22s %s %7.1f ps over %d endpoints, worst at %s" $label $verdict $slack [llength $pins] \
      [get_full_name [get_property $path endpoint]]]
  }
  puts $line
  puts $report $line
}
close $report
if {$failures} { puts "whatif_1ghz: $failures structures short of 10% slack" }
