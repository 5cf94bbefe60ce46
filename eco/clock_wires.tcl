# Clock-net wires in B0's rounds: the shapes of a routed wire, read by the round's route (below) and by the
# clock-wire check (scripts/check_clock_wires.tcl), and the route of a round with every clock net's wire held

# Returns one entry a shape:
#   layer NAME XMIN YMIN XMAX YMAX          a segment, with its end extensions
#   via NAME XMIN YMIN XMAX YMAX X Y        a via, its box and its origin
#   patch LAYER XMIN YMIN XMAX YMAX         a rectangle that the router adds beside a pin or a via
# Segments and vias come from odb's path iterator. The router's patches are RECT entries of the wire's encoding,
# which the iterator skips, so they are decoded here as four offsets from the last point, on the current layer.
proc wire_shape_list {wire} {
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$path_shape cget -point]
        lappend shapes [list via [$via getName] {*}$box [$origin x] [$origin y]]
      } else {
        lappend shapes [list layer [[$shape getTechLayer] getName] {*}$box]
      }
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $odb::dbWireDecoder_RECT} continue
    set index [$decoder getJunctionId]
    lassign [$decoder getPoint] x y
    lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dx1 dy1 dx2 dy2
    set x1 [expr {$x + $dx1}]
    set x2 [expr {$x + $dx2}]
    set y1 [expr {$y + $dy1}]
    set y2 [expr {$y + $dy2}]
    lappend shapes [list patch [[$decoder getLayer] getName] [expr {min($x1, $x2)}] [expr {min($y1, $y2)}]\
      [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
  }
  return $shapes
}

# B0's rounds route the nets of their repaired cells while each clock net keeps its wire. Leaving a clock net's
# wire in place is not enough: the router rips up and routes again any ordinary net next to a violation that it
# repairs (on ORFS's gcd block it rewrote 2 of 6 clock nets kept so). Each clock net with a wire is therefore
# held as a special net while the router runs: its wire is detached whole, its segments, vias and patches stand
# in as special wires, which the router takes as fixed metal of that net, and its guides are cleared. After the
# route the special wires go and the same wire is attached again.
# A clock net without a wire (unroute_repaired leaves one whose register moved or changed footprint) is routed as
# any other net. The router does not see a held net's non-default rule, so signal wires may come to the minimum
# spacing of a held clock trunk. Nor does it check every rule against special wires: on the gcd block, after a
# round-like repair of 38 cells, its check in a fresh session found one corner spacing between a signal net and a
# held clock net that the route had not reported. Sign-off's DRC judges the round's layout.

# Hold every clock net that has a wire; returns the held nets and their detached wires
proc hold_clock_wires {} {
  set block [ord::get_db_block]
  set tech [$block getTech]
  set held {}
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shape_list $wire] {
      lassign $shape kind name x1 y1 x2 y2 x y
      if {$kind eq "via"} {
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          set via [$block findVia $name]
        }
        if {$via eq "NULL"} {
          error "clock hold: no via $name for [$net getName]"
        }
        set sbox [odb::dbSBox_create $swire $via $x $y NONE]
        # The via's special copy must cover the box that the wire's via covers
        if {[list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] ne [list $x1 $y1 $x2 $y2]} {
          error "clock hold: via $name of [$net getName] at $x $y covers [$sbox xMin] [$sbox yMin] [$sbox xMax]\
            [$sbox yMax], the wire's via $x1 $y1 $x2 $y2"
        }
      } else {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
          error "clock hold: no layer $name for [$net getName]"
        }
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
      }
      incr count
    }
    $wire detach
    $net setSpecial
    $net clearGuides
    lappend held $net $wire
  }
  if {[llength $held] == 0} {
    error "clock hold: no clock net with a wire"
  }
  # The pin access that the database keeps from the last route is cleared, and the router computes it again:
  # with it kept, the router stopped in its database update (a crash in dbITerm::setAccessPoint) on the gcd
  # block once nets were special
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set index [expr {[llength [$mpin getPinAccess]] - 1}]} {$index >= 0} {incr index -1} {
            $mpin clearPinAccess $index
          }
        }
      }
    }
  }
  puts "clock hold: [expr {[llength $held] / 2}] clock nets held as special nets with $count shapes"
  return $held
}

# Give the held nets their wires back
proc release_clock_wires {held} {
  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    $wire attach $net
  }
  puts "clock hold: the wires of [expr {[llength $held] / 2}] clock nets attached again"
}

# The route of a round that touches few cells: the nets that unroute_repaired left without wires, and the signal
# nets of every cell within margin_um of a repaired cell, are routed with the clock nets held, and every other net
# keeps its wires. The neighbours' nets go too because a new or moved cell can take the access point at which an
# untouched neighbour's wire meets its pin: routing only the touched nets stopped so on run r15's layout
# (DRT-1231, a pin without an access point, on an untouched net).
proc route_touched_clock_held {cells drc_report margin_um} {
  set block [ord::get_db_block]
  set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach cell $cells {
    set box [$cell getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set neighbours 0
  set unrouted 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set near 0
    foreach area $boxes {
      lassign $area ax1 ay1 ax2 ay2
      if {$x1 < $ax2 && $x2 > $ax1 && $y1 < $ay2 && $y2 > $ay1} {
        set near 1
        break
      }
    }
    if {!$near} continue
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unrouted
      }
    }
  }
  set bare 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr bare
    }
  }
  puts "detailed route: $neighbours cells within $margin_um um of [llength $cells] repaired cells, the wires of\
    $unrouted more nets destroyed, $bare nets to route, every other net keeps its wires"
  set held [hold_clock_wires]
  detailed_route -output_drc $drc_report -verbose 1
  release_clock_wires $held
}
