# Floorplan and scan check

# CHECK_ODB names the database (default the placed one). CHECK_STAGE is place (default) or final: the plan
# defines utilization on the scan-inserted netlist, so on the final database, with the clock tree and the
# repair buffers in, it is reported and not judged.
set odb build/flow/3_3_place.odb
if {[info exists ::env(CHECK_ODB)]} { set odb $::env(CHECK_ODB) }
set stage place
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
if {$stage ni {place final}} {
  puts "check_floorplan: unknown stage $stage"
  exit 2
}
set platform $::env(FLOW_HOME)/platforms/asap7
puts "checking $odb"
read_db $odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures 0

proc um {value} { return [expr {$value / double($::dbu)}] }

proc verdict {pass item detail} {
  if {$pass} {
    puts "PASS  $item: $detail"
  } else {
    puts "FAIL  $item: $detail"
    incr ::failures
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# Utilization: standard cells without taps, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]] && ![string match FILLER* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
if {$stage eq "place"} {
  verdict [expr {abs($utilization - 0.52) <= 0.02}] utilization \
    [format "%.1f%% (target 52%% within 2 points)" [expr {100 * $utilization}]]
} else {
  puts [format "INFO  utilization with the tree and repair buffers: %.1f%% (judged on the scan-inserted netlist)" \
    [expr {100 * $utilization}]]
}

# SLVT share of the standard cells, taps and fillers aside: at most 20% in A0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
verdict [expr {$cells > 0 && $slvt_share <= 20.0}] "SLVT share" [format "%.2f%% (%d of %d cells, at most 20%%)" $slvt_share $slvt $cells]

# Outline 4:1
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect - 4.0) < 0.01}] outline \
  [format "core %.3f x %.3f um, %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]

# Macro orientation and flush with the north or south core edge
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  verdict [expr {$orient in {R0 MY MX R180}}] "orientation $name" $orient
  set box [$inst getBBox]
  set north [expr {[$box yMax] == [$core yMax]}]
  set south [expr {[$box yMin] == [$core yMin]}]
  verdict [expr {$north || $south}] "flush $name" \
    [format "y %.3f to %.3f, core %.3f to %.3f" [um [$box yMin]] [um [$box yMax]] [um [$core yMin]] [um [$core yMax]]]
}

# Pin side of a macro: its M4 signal pins lie along one long side
proc pin_side {inst} {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    return [expr {[$pin xMin] < $middle ? "west" : "east"}]
  }
  return none
}

# Gaps between macros on one edge: 12 um where pin sides face (30 um at the parameter-map pairs), 6 um and a halo at a lone pin side, halos elsewhere
set rows [dict create]
foreach inst $macros {
  set box [$inst getBBox]
  set edge [expr {[$box yMax] == [$core yMax] ? "north" : "south"}]
  dict lappend rows $edge [list [$box xMin] $inst]
}
dict for {edge entries} $rows {
  set entries [lsort -integer -index 0 $entries]
  for {set i 1} {$i < [llength $entries]} {incr i} {
    set left [lindex $entries [expr {$i - 1}] 1]
    set right [lindex $entries $i 1]
    set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
    set left_pins [expr {[pin_side $left] eq "east"}]
    set right_pins [expr {[pin_side $right] eq "west"}]
    if {$left_pins && $right_pins} {
      # the parameter-map pairs share 30 um, since their read data overflowed a 12 um channel
      set need [expr {[string match u_pmap/* [$left getName]] ? 30.0 : 12.0}]
      set pass [expr {abs($gap - $need) < 0.1}]
    } elseif {$left_pins || $right_pins} {
      set need 8.0
      set pass [expr {$gap >= 8.0 - 0.01}]
    } else {
      set need 4.0
      set pass [expr {$gap >= 4.0 - 0.01}]
    }
    verdict $pass "channel [$left getName] to [$right getName]" [format "%.3f um (needs %.1f)" $gap $need]
  }
}

# Lone pin sides at the core edge or facing logic keep a 6 um soft blockage
foreach inst $macros {
  set box [$inst getBBox]
  set side [pin_side $inst]
  set found 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set area [$blockage getBBox]
    if {[$area yMin] > [$box yMin] || [$area yMax] < [$box yMax]} continue
    if {$side eq "east" && [$area xMin] == [$box xMax] && [um [$area getDX]] >= 5.99} { set found 1 }
    if {$side eq "west" && [$area xMax] == [$box xMin] && [um [$area getDX]] >= 5.99} { set found 1 }
  }
  verdict $found "pin channel [$inst getName]" "soft blockage on the $side side"
}

# Keep-out: no row comes within 2 um of a macro
set keepout [expr {round(2.0 * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set intruders 0
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > [$box xMin] - $keepout + 1 && [$area xMin] < [$box xMax] + $keepout - 1 &&
        [$area yMax] > [$box yMin] - $keepout + 1 && [$area yMin] < [$box yMax] + $keepout - 1} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "halo [$inst getName]" "$intruders rows within 2 um"
}

# Middle channel where 64x256 macros face each other across the strip
set north_rams {}
set south_rams {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
  if {[[$inst getBBox] yMax] == [$core yMax]} { lappend north_rams $inst } else { lappend south_rams $inst }
}
foreach upper $north_rams {
  foreach lower $south_rams {
    set a [$upper getBBox]
    set b [$lower getBBox]
    if {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin]} continue
    set gap [um [expr {[$a yMin] - [$b yMax]}]]
    verdict [expr {$gap >= 26.0 - 0.01}] "middle channel [$upper getName] over [$lower getName]" [format "%.3f um (needs 26)" $gap]
  }
}

# Pins: west edge on M4 and M6, south edge on M5 and M7 within zone D
set zone_low [expr {[um [$core xMin]] + 385 * [um [$core dx]] / 480.0}]
set zone_high [expr {[um [$core xMin]] + 470 * [um [$core dx]] / 480.0}]
set west_wrong {}
set south_wrong {}
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend unplaced $name
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set west [expr {[$box xMin] == [$die xMin]}]
      set south [expr {[$box yMin] == [$die yMin]}]
      if {[regexp {^(m_lat_|stat_)} $name]} {
        if {!$south || $layer ni {M5 M7} || $x < $zone_low || $x > $zone_high} { lappend south_wrong "$name ($layer)" }
      } elseif {!$west || $layer ni {M4 M6}} {
        lappend west_wrong "$name ($layer)"
      }
    }
  }
}
verdict [expr {![llength $unplaced]}] "pins placed" "[llength $unplaced] unplaced [lrange $unplaced 0 4]"
verdict [expr {![llength $west_wrong]}] "west pins on M4 and M6" "[llength $west_wrong] wrong [lrange $west_wrong 0 4]"
verdict [expr {![llength $south_wrong]}] "south pins on M5 and M7 in zone D" \
  [format "%d wrong %s (zone %.1f to %.1f um)" [llength $south_wrong] [lrange $south_wrong 0 4] $zone_low $zone_high]

# Routing layers: signals M2 to M7, nothing but power above
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
set low_name [expr {$low > 0 ? [[$tech findRoutingLayer $low] getName] : "unset"}]
set high_name [expr {$high > 0 ? [[$tech findRoutingLayer $high] getName] : "unset"}]
verdict [expr {$low_name eq "M2" && $high_name eq "M7"}] "signal routing layers" "$low_name to $high_name"
# Signal wires are read from the final DEF's NETS section (the database's wire shapes have no Tcl accessor);
# before routing no signal net has a wire
set above {}
if {$stage eq "final"} {
  set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/results/asap7/moissanite_hpd/base/6_final.def"}]
  if {![file exists $def]} {
    verdict 0 "no signal wire on M8 or M9" "no final DEF at $def"
  } else {
    set handle [open $def r]
    set in_nets 0
    set net ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^NETS } $line]} { set in_nets 1 ; continue }
      if {[regexp {^END NETS} $line]} break
      if {!$in_nets} continue
      if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set net $name }
      if {[regexp {\m(M8|M9)\M} $line] && ($net ni $above)} { lappend above $net }
    }
    close $handle
    verdict [expr {![llength $above]}] "no signal wire on M8 or M9" "[llength $above] nets [lrange $above 0 4]"
  }
} else {
  verdict 1 "no signal wire on M8 or M9" "0 nets (no signal wires before routing)"
}
if {$stage eq "final"} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { incr routed }
  }
  verdict [expr {$routed > 0}] "routed signal nets" "$routed"
}

# Scan flop share: every flop but the reset synchronizers' asynchronous ones is a scan flop
set scan 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  # the chain's lockup latch is a latch, not a flop
  if {[string match DLL* [$master getName]]} continue
  if {[string match SDF* [$master getName]]} {
    incr scan
  } elseif {[$inst findITerm RESETN] ne "NULL" && [[$inst findITerm RESETN] getNet] ne "NULL"} {
    lappend plain [$inst getName]
  } else {
    lappend plain "[$inst getName] (no asynchronous reset)"
  }
}
set unexpected [lsearch -all -inline $plain "*(no asynchronous reset)"]
set share [expr {$scan + [llength $plain] ? 100.0 * $scan / ($scan + [llength $plain]) : 0.0}]
verdict [expr {$scan > 0 && ![llength $unexpected]}] "scan flop share" \
  [format "%.2f%% (%d scan, %d plain, of which %d without an asynchronous reset %s)" $share $scan \
    [llength $plain] [llength $unexpected] [lrange $unexpected 0 4]]

if {$failures} {
  puts "check_floorplan: $failures FAIL"
  exit 1
}
puts "check_floorplan: all PASS"
exit 0
