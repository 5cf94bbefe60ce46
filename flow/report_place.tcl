# Placement report at the slow corner

source flow/load.tcl
load_stage $build/3_3_place.odb

set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]

# Utilization: standard cells without taps, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

set report [open $build/reports/place.txt w]
puts $report "core um2               [format %.1f $core_area]"
puts $report "standard cells         $cell_count"
puts $report "standard cell area um2 [format %.1f $cell_area]"
puts $report "macro area um2         [format %.1f $macro_area]"
puts $report "utilization            [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]"
puts $report "worst setup slack ps   [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "total negative slack   [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $report ""

# Three worst paths over all groups
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 3 -endpoint_path_count 1] {
  lappend paths [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
puts $report "worst paths (slack ps, start, end)"
foreach entry [lrange [lsort -real -index 0 $paths] 0 2] {
  lassign $entry slack start end
  puts $report [format "%8.1f  %s  %s" $slack $start $end]
}
close $report

report_checks -path_delay max -group_path_count 3 > $build/reports/place_paths.txt
report_design_area

# Boxes for the picture: core, soft blockages, cells and macros
set boxes [open $build/reports/place_boxes.txt w]
puts $boxes "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $boxes "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
puts [exec cat $build/reports/place.txt]

check_stage_rules $build/logs/2_1_floorplan.log
