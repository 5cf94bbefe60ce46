# Pin table for the integration notes

# Read PIN_ODB (default the final database) and write the tables, in reStructuredText, to PIN_TABLE
set odb [expr {[info exists ::env(PIN_ODB)] ? $::env(PIN_ODB) : "build/flow/6_final.odb"}]
set output [expr {[info exists ::env(PIN_TABLE)] ? $::env(PIN_TABLE) : "build/flow/reports/pin_table.rst"}]
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts "pin table: $odb, die [expr {[$die dx] / $dbu}] x [expr {[$die dy] / $dbu}] um"

# Find each signal pin's edge, layer and position along its edge
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend shapes $box }
  }
  if {[llength $shapes] != 1} { error "[$bterm getName] has [llength $shapes] pin shapes" }
  set box [lindex $shapes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] == [$die xMin]} {
    lassign [list West $y] edge position
  } elseif {[$box xMax] == [$die xMax]} {
    lassign [list East $y] edge position
  } elseif {[$box yMin] == [$die yMin]} {
    lassign [list South $x] edge position
  } elseif {[$box yMax] == [$die yMax]} {
    lassign [list North $x] edge position
  } else {
    error "[$bterm getName] is on no edge"
  }
  set direction [string tolower [string map {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]]
  lappend rows [list $edge $position [$bterm getName] $direction [[$box getTechLayer] getName] \
    [expr {[$box getDX] / $dbu}] [expr {[$box getDY] / $dbu}]]
}
set rows [lsort -index 0 [lsort -real -index 1 $rows]]

# Summarize each edge
set edges [dict create]
foreach row $rows {
  lassign $row edge position name direction layer
  dict lappend edges $edge $row
}
set handle [open $output w]
puts $handle ".. csv-table:: Pins by edge\n   :header: Edge, Pins, Layers, From (um), To (um)\n"
dict for {edge members} $edges {
  set layers [lsort -unique [lmap row $members {lindex $row 4}]]
  set positions [lmap row $members {lindex $row 1}]
  puts $handle [format "   %s, %d, %s, %.3f, %.3f" $edge [llength $members] [join $layers " "] \
    [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}

# List every pin
puts $handle "\n.. csv-table:: Pins, by edge and position\n   :header: Pin, Dir, Edge, Layer, Position (um), Width x depth (um)\n   :widths: 30 10 12 10 18 20\n"
foreach row $rows {
  lassign $row edge position name direction layer dx dy
  set size [expr {$edge in {West East} ? [format "%.3f x %.3f" $dy $dx] : [format "%.3f x %.3f" $dx $dy]}]
  puts $handle [format "   ``%s``, %s, %s, %s, %.3f, %s" $name $direction $edge $layer $position $size]
}
close $handle
puts "pin table: [llength $rows] signal pins on [join [dict keys $edges] {, }], written to $output"
