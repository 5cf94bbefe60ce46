# Pin placement

source flow/load.tcl
load_stage $build/2_2_macro_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]

# West edge: between the corner macros, clear of their halos
set west_bottom [expr {[$core yMin] / double($dbu)}]
set west_top [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] != [$core xMin]} continue
  if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
    set west_bottom [expr {[$box yMax] / double($dbu) + 2.0}]
  } else {
    set west_top [expr {[$box yMin] / double($dbu) - 2.0}]
  }
}

# Clocks at the middle of the west edge
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set_io_pin_constraint -pin_names {clk_core clk_fab} -region left:[expr {$middle - 1.0}]-[expr {$middle + 1.0}]

set west_pins {}
foreach pattern {rst_core_n rst_fab_n s_axis_* scan_*} {
  foreach port [get_ports $pattern] { lappend west_pins [get_full_name $port] }
}
set_io_pin_constraint -pin_names $west_pins -region left:$west_bottom-$west_top

# South edge, zone D, beside the synthesis engine (385 to 470 um of the 480 um planning strip)
set scale [expr {$core_width / 480.0}]
# South pins in bit order, as one group; the west stream's 67 pins do not fit one layer's slots in order
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}
set south_pins [concat [bits m_lat_data 64] m_lat_valid m_lat_last m_lat_ready stat_busy stat_err]
set_io_pin_constraint -pin_names $south_pins -group -order \
  -region bottom:[expr {$core_left + 385 * $scale}]-[expr {$core_left + 470 * $scale}]

# West pins on M4 and M6, south pins on M5 and M7, at least 1 um apart: the placer otherwise packs them at
# the minimum track spacing (the south pins took 6.5 um in run r11)
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1.0

save_stage 2_3_pin_place
