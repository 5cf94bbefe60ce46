# Procedures of the B0 timing ECO rounds

source flow/load_tree.tcl
source flow/incremental.tcl
source flow/reroute.tcl
source eco/clock_wires.tcl
source flow/slvt.tcl
# changed_since, shared with A0's ECO stage
source flow/eco_fixes.tcl

set b0_build build/b0
file mkdir $b0_build/reports

# Open a round's start at both corners as the tree stages do, with B0's functional constraints, and add the
# SLVT views (A0 holds SLVT cells only where its ECO stage swapped them)
proc load_round {odb} {
  global platform

  # Hand B0's SDC to load_tree_stage, which reads A0's by name, so that its flow-only scan_en settings still apply
  rename read_sdc read_sdc_file
  proc read_sdc {args} {
    read_sdc_file {*}[lmap word $args {string map {constraints/func.sdc constraints/func_b0.sdc} $word}]
  }
  load_tree_stage $odb 1
  rename read_sdc {}
  rename read_sdc_file read_sdc

  read_slvt_views {slow SS fast FF}
  apply_dont_use
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Read the start's parasitics for both corners: those of a finished sign-off run on it, else the flow's own
# extraction (flow/extract.tcl, in a session of its own)
proc read_start_parasitics {odb signoff_out name} {
  global b0_build
  set slow $signoff_out/parasitics/SS.spef
  set fast $signoff_out/parasitics/FF.spef
  set report $signoff_out/report.json
  if {[file exists $slow] && [file exists $fast] && [file exists $report]
      && [file mtime $slow] > [file mtime $odb] && [file mtime $report] >= [file mtime $slow]} {
    puts "parasitics: sign-off's extraction in $signoff_out"
  } else {
    set slow $b0_build/reports/${name}_start.spef
    set fast $slow
    puts "parasitics: $signoff_out holds no extraction of $odb, so flow/extract.tcl makes one"
    set threads [expr {[info exists ::env(ROUND_THREADS)] ? $::env(ROUND_THREADS) : 4}]
    exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$slow openroad -no_init -exit -threads $threads flow/extract.tcl \
      >@ stdout 2>@ stderr
  }

  set ::start_spef [list $slow $fast]
  reread_start_parasitics
}

# Read the start's extraction again, from the files that read_start_parasitics chose or made. Placement estimates
# serve the nets that the repairs make; the extracted values stand for all others.
proc reread_start_parasitics {} {
  lassign $::start_spef slow fast
  estimate_parasitics -placement
  read_spef -corner slow $slow
  read_spef -corner fast $fast
}

# Master, place and connections of an instance
proc instance_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

proc instance_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [instance_state $inst]
  }
  return $states
}

# A Vt swap changes only the master name's suffix, and keeps the footprint and the pins
proc vt_swap {from to} {
  regsub {_[A-Z]+$} $from {} from_base
  regsub {_[A-Z]+$} $to {} to_base
  return [expr {$from ne $to && $from_base eq $to_base}]
}

# New instances, and those whose footprint or connections a repair changed. A Vt swap that leaves the
# connections alone keeps its place and its wires.
proc repaired_instances {before} {
  set repaired {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend repaired $inst
      continue
    }
    lassign [dict get $before $name] master_was - - nets_was
    lassign [instance_state $inst] master - - nets
    if {$nets ne $nets_was || ($master ne $master_was && ![vt_swap $master_was $master])} {
      lappend repaired $inst
    }
  }
  return $repaired
}

# Free stretches of a row segment between the occupied intervals, as {from to} pairs
proc free_stretches {x0 x1 occupied} {
  set free {}
  set at $x0
  foreach interval [lsort -integer -index 0 $occupied] {
    lassign $interval from to
    if {$from > $at} {
      lappend free [list $at [expr {min($from, $x1)}]]
    }
    set at [expr {max($at, $to)}]
    if {$at >= $x1} break
  }
  if {$at < $x1} {
    lappend free [list $at $x1]
  }
  return $free
}

# Legalize the repaired cells each in its own row. The cells are taken in order of x, and each goes to the
# free sites of the row nearest to it that are nearest to where the repair left it; no other cell moves. This is
# the greedy legalization of the lecture "Detailed Placement" (legalization and detailed placement, chapter 6),
# section "Greedy Method – Tetris", with the search held to the cell's own row and a bound on the displacement.
# Cells that stood in the start (in before) go ahead of new ones, so that they keep their sites where they still
# fit: a move of theirs counts against the touched instances, a new cell counts once wherever it lands.
# Returns the cells that found no room in their row within max_um.
proc legalize_in_rows {cells before max_um} {
  set block [ord::get_db_block]
  set max_move [expr {round($max_um * [$block getDbUnitsPerMicron])}]

  # Row segments by their y
  set segments [dict create]
  foreach row [$block getRows] {
    set site [$row getSite]
    lassign [$row getOrigin] x y
    set height [$site getHeight]
    set sites [$row getSiteCount]
    dict lappend segments $y [list $x [expr {$x + $sites * [$site getWidth]}] [$site getWidth] [$row getOrient]]
  }
  set row_ys [lsort -integer [dict keys $segments]]
  set bottom [lindex $row_ys 0]

  # Target row of each cell: the row nearest to where the repair left it
  set moving [dict create]
  set targets [dict create]
  foreach cell $cells {
    lassign [$cell getLocation] x y
    set index [expr {max(0, min([llength $row_ys] - 1, round(double($y - $bottom) / $height)))}]
    dict set moving [$cell getName] 1
    dict set targets [lindex $row_ys $index] 1
  }

  # Occupied intervals of the target rows: every other instance, and hard blockages
  set occupied [dict create]
  foreach y [dict keys $targets] {
    dict set occupied $y {}
  }
  set boxes {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst isPlaced]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach box $boxes {
    set first [expr {int(floor(double([$box yMin] - $bottom) / $height))}]
    set last [expr {int(ceil(double([$box yMax] - $bottom) / $height)) - 1}]
    for {set index [expr {max($first, 0)}]} {$index <= $last && $index < [llength $row_ys]} {incr index} {
      set y [lindex $row_ys $index]
      if {[dict exists $occupied $y]} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Place each cell at the nearest free sites of its row
  set left {}
  set moved 0
  set largest 0
  set order [lmap cell $cells {list $cell [lindex [$cell getLocation] 0] [expr {![dict exists $before [$cell getName]]}]}]
  set order [lsort -integer -index 2 [lsort -integer -index 1 $order]]
  foreach entry $order {
    lassign $entry cell wanted
    set width [[$cell getMaster] getWidth]
    lassign [$cell getLocation] - y
    set y [lindex $row_ys [expr {max(0, min([llength $row_ys] - 1, round(double($y - $bottom) / $height)))}]]
    set best {}
    foreach segment [dict get $segments $y] {
      lassign $segment x0 x1 pitch orient
      foreach stretch [free_stretches $x0 $x1 [dict get $occupied $y]] {
        lassign $stretch from to
        set from [expr {$x0 + int(ceil(double($from - $x0) / $pitch)) * $pitch}]
        set to [expr {$x0 + int(floor(double($to - $x0) / $pitch)) * $pitch}]
        if {$to - $from < $width} continue
        set x [expr {$x0 + round(double($wanted - $x0) / $pitch) * $pitch}]
        set x [expr {max($from, min($to - $width, $x))}]
        set move [expr {abs($x - $wanted)}]
        if {$move <= $max_move && ($best eq {} || $move < [lindex $best 0])} {
          set best [list $move $x $orient]
        }
      }
    }
    if {$best eq {}} {
      lappend left $cell
      continue
    }
    lassign $best move x orient
    if {$move > 0 || $y != [lindex [$cell getLocation] 1]} {
      # Keep a cell's flip about its own axis where the row allows it
      set flips [dict get {R0 {R0 MY} MX {MX R180}} $orient]
      if {[$cell getOrient] ni $flips} {
        $cell setOrient $orient
      }
      $cell setLocation $x $y
      incr moved
      set largest [expr {max($largest, $move)}]
    }
    $cell setPlacementStatus PLACED
    dict lappend occupied $y [list $x [expr {$x + $width}]]
  }
  puts "legalized [expr {[llength $cells] - [llength $left]}] cells in their rows, $moved of them moved, the farthest\
    by [format %.3f [expr {double($largest) / [$block getDbUnitsPerMicron]}]] um; [llength $left] without room"
  return $left
}

# Legalize what found no room in its own row with the detailed placer, every other cell locked
proc legalize_rest {cells max_um} {
  set locked {}
  set moving [dict create]
  foreach cell $cells {
    dict set moving [$cell getName] 1
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_um
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Whether every pin of a clock net sits where it sat before the round: each cell on it is old, unmoved and of the
# same footprint (a Vt swap keeps it)
proc clock_pins_in_place {net before} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $before $name]} { return 0 }
    lassign [dict get $before $name] master location orient
    regsub {_[A-Z]+$} $master {} was_base
    regsub {_[A-Z]+$} [[$inst getMaster] getName] {} is_base
    if {$was_base ne $is_base || $location ne [$inst getLocation] || $orient ne [$inst getOrient]} { return 0 }
  }
  return 1
}

# Destroy the wires of every net on a repaired cell and of the nets that removed cells left, so that the
# incremental global route gives them guides and the detailed router routes them again. A clock net keeps A0's
# wires while its pins stay where they were: a register reconnected on its data side would otherwise have its
# clock net routed again. Returns the count of nets unrouted.
proc unroute_repaired {cells before} {
  set block [ord::get_db_block]
  set names [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set names [$net getName] 1
      }
    }
  }
  dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
      foreach {pin net} [lindex $state 3] {
        if {$net ne ""} {
          dict set names $net 1
        }
      }
    }
  }
  set count 0
  set kept 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getSigType] eq "CLOCK" && [clock_pins_in_place $net $before]} {
      incr kept
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  puts "unrouted $count nets; $kept clock nets on repaired cells keep their wires"
  return $count
}

# Instances added, removed, resized and moved since A0's final layout, counted as sign-off's frozen check
# counts them, from scripts/dump_cells.tcl's list of that layout; fill and taps are left out
proc touched_since {cells_list} {
  set physical {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
  set start [dict create]
  set handle [open $cells_list r]
  foreach line [split [read -nonewline $handle] "\n"] {
    lassign [split $line "\t"] name master kind x y orient
    if {$kind ni $physical} {
      dict set start $name [list $master "$x $y $orient"]
    }
  }
  close $handle
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set seen 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in $physical} continue
    set name [$inst getName]
    if {![dict exists $start $name]} {
      dict incr counts added
      continue
    }
    incr seen
    lassign [dict get $start $name] master_was place_was
    if {[$master getName] ne $master_was} {
      dict incr counts resized
    }
    if {"[$inst getLocation] [$inst getOrient]" ne $place_was} {
      dict incr counts moved
    }
  }
  dict set counts removed [expr {[dict size $start] - $seen}]
  return $counts
}
