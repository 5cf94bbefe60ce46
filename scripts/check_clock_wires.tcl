# Clock-net wires against A0's

set start_odb [expr {[info exists ::env(CLOCK_WIRES_START)] ? $::env(CLOCK_WIRES_START) : "build/flow/6_final.odb"}]
set round_odb $::env(CLOCK_WIRES_ODB)
set listed 5

# Open a database of its own, so that both layouts stay loaded
proc open_block {odb} {
  puts "clock wires: reading $odb"
  if {![file exists $odb]} {
    error "no database $odb"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $odb
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$odb holds no block"
  }
  return [$chip getBlock]
}

# Collect the nets of type CLOCK by name
proc clock_nets {block} {
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# List the instance and port pins of a net
proc connected_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Shapes of a wire, named by layer or via and box (the via's origin is left out: its box places it)
source [file join [file dirname [info script]] .. eco clock_wires.tcl]
proc wire_shapes {wire} {
  set keys {}
  foreach shape [wire_shape_list $wire] {
    lassign $shape kind name x1 y1 x2 y2
    switch $kind {
      layer { lappend keys "$name $x1 $y1 $x2 $y2" }
      via { lappend keys "via $name $x1 $y1 $x2 $y2" }
      patch { lappend keys "patch $name $x1 $y1 $x2 $y2" }
      default { error "unknown shape kind $kind" }
    }
  }
  return [lsort $keys]
}

# Entries of one sorted list that the other lacks, as many times as they are missing
proc list_minus {from other} {
  set counts [dict create]
  foreach item $other {
    dict incr counts $item
  }
  set left {}
  foreach item $from {
    if {[dict exists $counts $item] && [dict get $counts $item] > 0} {
      dict incr counts $item -1
    } else {
      lappend left $item
    }
  }
  return $left
}

# Print one class of differences, with the first few nets
proc report_class {class differences summary} {
  global listed
  if {[llength $differences] == 0} {
    puts "PASS $class: $summary"
    return 0
  }
  puts "FAIL $class: [llength $differences] nets, $summary"
  foreach line [lrange $differences 0 [expr {$listed - 1}]] {
    puts "  $line"
  }
  if {[llength $differences] > $listed} {
    puts "  ..."
  }
  return 1
}

# Read both layouts
set start_block [open_block $start_odb]
set round_block [open_block $round_odb]
set start_nets [clock_nets $start_block]
set round_nets [clock_nets $round_block]
set total [dict size $start_nets]
puts "clock wires: $total clock nets in $start_odb, [dict size $round_nets] in $round_odb"
if {$total == 0} {
  puts "FAIL clock nets: none of type CLOCK in $start_odb"
  exit 1
}

# Match every clock net of A0 with its namesake
set missing {}
set unrouted {}
set pins_changed {}
set wires_changed {}
set compared 0
set single 0
set shape_count 0
dict for {name start_net} $start_nets {
  set round_net [$round_block findNet $name]
  if {$round_net eq "NULL"} {
    lappend missing "$name: not in the round"
    continue
  }
  if {[$round_net getSigType] ne "CLOCK"} {
    lappend missing "$name: of type [$round_net getSigType] in the round"
    continue
  }
  incr compared
  if {$compared % 200 == 0} {
    puts "clock wires: $compared of $total nets compared"
  }

  # Compare the connected pins
  set start_pins [connected_pins $start_net]
  set round_pins [connected_pins $round_net]
  if {$start_pins ne $round_pins} {
    set lost [list_minus $start_pins $round_pins]
    set gained [list_minus $round_pins $start_pins]
    lappend pins_changed "$name: [llength $lost] pins lost ([join [lrange $lost 0 2] {, }]), [llength $gained]\
      gained ([join [lrange $gained 0 2] {, }])"
  }

  # A net with a single pin has nothing to route
  set start_wire [$start_net getWire]
  set round_wire [$round_net getWire]
  if {$start_wire eq "NULL" && $round_wire eq "NULL" && [llength $start_pins] < 2 && [llength $round_pins] < 2} {
    incr single
    continue
  }
  if {$start_wire eq "NULL" || $round_wire eq "NULL"} {
    set sides {}
    if {$start_wire eq "NULL"} { lappend sides A0 }
    if {$round_wire eq "NULL"} { lappend sides "the round" }
    lappend unrouted "$name: no wire in [join $sides { and }]"
    continue
  }
  # Compare the wire shapes
  set start_shapes [wire_shapes $start_wire]
  set round_shapes [wire_shapes $round_wire]
  incr shape_count [llength $start_shapes]
  if {$start_shapes ne $round_shapes} {
    set lost [list_minus $start_shapes $round_shapes]
    set gained [list_minus $round_shapes $start_shapes]
    lappend wires_changed "$name: [llength $start_shapes] shapes in A0, [llength $round_shapes] in the round,\
      [llength $lost] only in A0 (first: [lindex $lost 0]), [llength $gained] only in the round\
      (first: [lindex $gained 0])"
  }
}

# Look for clock nets that A0 does not have
set added {}
dict for {name round_net} $round_nets {
  if {![dict exists $start_nets $name]} {
    lappend added "$name: not a clock net in A0"
  }
}

# Report the verdict
puts "clock wires: $compared clock nets compared ($single of them with a single pin and no wire),\
  $shape_count wire shapes in A0"
set failed 0
incr failed [report_class "clock nets present" $missing "$compared of $total found as clock nets"]
incr failed [report_class "no added clock nets" $added "[dict size $round_nets] clock nets in the round"]
incr failed [report_class "routed" $unrouted "every compared net with two or more pins has a wire in both"]
incr failed [report_class "connected pins" $pins_changed "the same instance and port pins"]
incr failed [report_class "wire shapes" $wires_changed "the same segments, vias and patches"]
if {$failed} {
  puts "clock wires: FAIL, the clock nets of $round_odb differ from $start_odb"
  exit 1
}
puts "clock wires: PASS, the $compared clock nets of $round_odb keep the wires of $start_odb"
