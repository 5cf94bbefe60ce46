# Floorplan: outline from the synthesized netlist

source flow/load.tcl

read_libraries
read_physical
read_verilog $build/results/asap7/moissanite_hpd/base/1_2_yosys.v
link_design moissanite_hpd
source $platform/setRC.tcl
read_sdc constraints/func.sdc
apply_dont_use

# Sum the cell areas, with every plain flop grown to its scan twin
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / 1e6}]
    incr flop_count
  }
}

# Size a 4:1 core for 52% utilization. The height and the margin are whole multiples of 2.16 um (8 rows,
# 45 M4 tracks), so that macros flush with either edge keep their M4 pins on track.
set utilization 0.52
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]
set grid 2.16
set core_height [expr {round(sqrt($core_area / 4.0) / $grid) * $grid}]
set core_width [expr {4 * $core_height}]
set margin $grid
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Signals on M2 to M7, clocks from M4; M8 and M9 carry only power
set_routing_layers -signal M2-M7 -clock M4-M7

# Spread the synthesis tie cells
foreach {cell port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# Record the sizing
set planned [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
set report [open $build/reports/floorplan.txt w]
puts $report "standard cells um2    [format %.1f $cell_area]"
puts $report "plain flops           $flop_count"
puts $report "scan growth um2       [format %.1f $scan_growth]"
puts $report "macros um2            [format %.1f $macro_area]"
puts $report "core um               [format %.3f $core_width] x [format %.3f $core_height]"
puts $report "utilization           [format %.4f $planned]"
close $report
puts "core [format %.3f $core_width] x [format %.3f $core_height] um, utilization [format %.4f $planned]"

save_stage 2_1_floorplan
