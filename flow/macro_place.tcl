# Macro placement by zone

source flow/load.tcl
load_stage $build/2_1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Zones are laid out on a 480 um planning strip and scale with the core
set scale [expr {($core_right - $core_left) / 480.0}]

# Each row of macros: edge, zone start on the planning strip, then instance, master and orientation from west to east.
# R0 puts the pins on the west side, MY on the east side.
set macro_rows {
  north 0 {
    u_fdec/u_hcdf_ram fakeram7_64x256 MY
  }
  south 0 {
    u_ingress/u_fifo_ram fakeregfile_64x64 MY
    u_fdec/u_ztile_ram fakeram7_64x256 MY
  }
  north 58 {
    u_hsyn/u_wgt_ram_0 fakeram_256x128 MY
    u_hsyn/u_wgt_ram_1 fakeram_256x128 R0
    u_hsyn/u_wgt_ram_2 fakeram_256x128 MY
    u_hsyn/u_wgt_ram_3 fakeram_256x128 R0
    u_hsyn/u_wgt_ram_4 fakeram_256x128 MY
    u_hsyn/u_wgt_ram_5 fakeram_256x128 R0
  }
  north 208 {
    u_hsyn/u_row_ram_0 fakeram_256x64 MY
    u_hsyn/u_row_ram_1 fakeram_256x64 R0
    u_hsyn/u_row_ram_2 fakeram_256x64 R0
  }
  south 210 {
    u_pmap/u_pmap_ram_0 fakeram7_64x256 MY
    u_pmap/u_pmap_ram_1 fakeram7_64x256 R0
  }
  north 296 {
    u_sq/u_cdf_ram_0 fakeram7_64x256 MY
    u_sq/u_cdf_ram_1 fakeram7_64x256 R0
    u_sq/u_cdf_ram_2 fakeram7_64x256 R0
  }
  south 296 {
    u_pmap/u_pmap_ram_2 fakeram7_64x256 MY
    u_pmap/u_pmap_ram_3 fakeram7_64x256 R0
  }
}

# Channels: 12 um between facing pin sides, 6 um at a lone pin side, 2 um halos elsewhere.
# The parameter-map pairs share a 30 um channel: each pair brings about 1,040 signal pins to it, whose
# read data leave the channel to the north only (the die edge is below), and a 12 um channel overflowed
# the global route there (184 overflows, 180 of them on these read-data nets, in run r09)
set halo 2.0
set lone_channel 6.0
set shared_channel 12.0
set wide_channel 30.0
set wide_channel_macros {u_pmap/u_pmap_ram_1 u_pmap/u_pmap_ram_3}
proc gap_between {left_orient right_orient {right_path ""}} {
  global halo lone_channel shared_channel wide_channel wide_channel_macros
  set east_pins [expr {$left_orient eq "MY"}]
  set west_pins [expr {$right_orient eq "R0"}]
  if {$east_pins && $west_pins && $right_path in $wide_channel_macros} { return $wide_channel }
  if {$east_pins && $west_pins} { return $shared_channel }
  if {$east_pins || $west_pins} { return [expr {$lone_channel + $halo}] }
  return [expr {2 * $halo}]
}

proc find_macro {path master} {
  set inst [[ord::get_db_block] findInst $path/u_mem]
  if {$inst eq "NULL"} { error "macro $path/u_mem not found" }
  if {[[$inst getMaster] getName] ne $master} { error "$path/u_mem is a [[$inst getMaster] getName], not a $master" }
  return $inst
}

# Place each row from its zone start, packed at the channel widths, flush with the north or south core edge
set edge_end [dict create north {} south {}]
set channels {}
foreach {edge start macros} $macro_rows {
  set x [expr {$core_left + $start * $scale}]
  set previous [dict get $edge_end $edge]
  foreach {path master orient} $macros {
    set inst [find_macro $path $master]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    if {$previous ne ""} {
      lassign $previous previous_end previous_orient
      set x [expr {max($x, $previous_end + [gap_between $previous_orient $orient $path])}]
    }
    set y [expr {$edge eq "north" ? $core_top - $height : $core_bottom}]
    place_macro -macro_name $path/u_mem -location [list $x $y] -orientation $orient
    lappend channels [list $inst $orient $y $height]
    set previous [list [expr {$x + $width}] $orient]
    set x [expr {$x + $width}]
  }
  dict set edge_end $edge $previous
}

# Check that every macro is placed and inside the core
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} { error "macro [$inst getName] has no place in the zone table" }
  set box [$inst getBBox]
  if {[$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]} {
    error "macro [$inst getName] runs past the core"
  }
}

# Keep standard cells out of the pin channels; repair buffers may still go there
foreach entry $channels {
  lassign $entry inst orient y height
  set box [$inst getBBox]
  set channel [expr {round($lone_channel * $dbu)}]
  if {$orient eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {min([$box xMax] + $channel, [$core xMax])}]
  } else {
    set x0 [expr {max([$box xMin] - $channel, [$core xMin])}]
    set x1 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts [format "%-28s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

save_stage 2_2_macro_place
