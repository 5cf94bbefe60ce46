# Cell count of the synthesized netlist

source flow/load.tcl

read_libraries
read_physical
read_verilog $build/results/asap7/moissanite_hpd/base/1_2_yosys.v
link_design moissanite_hpd

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set flops 0
set macros 0
set by_vt [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isSequential]} { incr flops }
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> vt
  dict incr by_vt $vt
}

set report [open $build/reports/synth_cells.txt w]
puts $report "standard cells      $cells"
puts $report "standard cell area  [format %.1f $area] um2"
puts $report "sequential cells    $flops"
puts $report "macros              $macros"
dict for {vt count} $by_vt { puts $report "cells in $vt          $count" }
close $report
puts [exec cat $build/reports/synth_cells.txt]
