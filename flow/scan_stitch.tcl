# Scan chain stitching

source flow/load.tcl
load_stage $build/3_3_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock net up through clock gates and buffers to its port
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    switch -glob [[$driver getMaster] getName] {
      ICG* { set net [[$driver findITerm CLK] getNet] }
      BUF* { set net [[$driver findITerm A] getNet] }
      default { return "" }
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock domain
set fabric_flops {}
set core_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [center $inst] x y
  set entry [list $inst $x $y]
  switch [clock_port [[$inst findITerm CLK] getNet]] {
    clk_fab { lappend fabric_flops $entry }
    clk_core { lappend core_flops $entry }
    default { error "scan flop [$inst getName] has no clock port" }
  }
}
set flop_count [expr {[llength $fabric_flops] + [llength $core_flops]}]
puts "scan flops: [llength $fabric_flops] on clk_fab, [llength $core_flops] on clk_core"

# Balance the chains to within one flop
set chain_count 12
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count ? 1 : 0)}]
}
if {[llength $fabric_flops] > [lindex $lengths 0]} { error "clk_fab flops do not fit one chain" }

# Order the clk_fab flops by nearest neighbour from the scan_in[0] pin
set pin_box [[$block findBTerm {scan_in[0]}] getBBox]
set x [$pin_box xMin]
set y [$pin_box yMin]
set fabric_order {}
set left $fabric_flops
while {[llength $left] > 0} {
  set best 0
  set best_distance inf
  set index 0
  foreach entry $left {
    set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  lassign [lindex $left $best] inst x y
  lappend fabric_order $inst
  set left [lreplace $left $best $best]
}

# Cut the clk_core flops into horizontal bands of equal count. Chain 0 takes the band level with
# the clk_fab flops, less their number, and the others follow from south to north.
set core_flops [lsort -integer -index 2 $core_flops]
set fabric_y 0
foreach entry $fabric_flops { incr fabric_y [lindex $entry 2] }
set fabric_y [expr {$fabric_y / max(1, [llength $fabric_flops])}]
set fabric_band [expr {$chain_count - 1}]
for {set band 0} {$band < $chain_count} {incr band} {
  set top [lindex $core_flops [expr {($band + 1) * [llength $core_flops] / $chain_count - 1}] 2]
  if {$fabric_y <= $top} {
    set fabric_band $band
    break
  }
}
set band_chains {}
set next 1
for {set band 0} {$band < $chain_count} {incr band} {
  if {$band == $fabric_band} {
    lappend band_chains 0
  } else {
    lappend band_chains $next
    incr next
  }
}

# Snake through one half band: columns in x, alternating direction in y
set column_width [expr {4 * $dbu}]
proc serpentine {entries eastward} {
  global column_width
  set columns [dict create]
  foreach entry $entries {
    dict lappend columns [expr {[lindex $entry 1] / $column_width}] $entry
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$eastward} { set keys [lreverse $keys] }
  set order {}
  set upward 1
  foreach column $keys {
    set sorted [lsort -integer -index 2 [dict get $columns $column]]
    if {!$upward} { set sorted [lreverse $sorted] }
    foreach entry $sorted { lappend order [lindex $entry 0] }
    set upward [expr {!$upward}]
  }
  return $order
}

# Run each band east along its lower half and back west along its upper half, so that every chain
# starts and ends near the scan pins on the west edge
set start 0
foreach chain $band_chains {
  set count [expr {[lindex $lengths $chain] - ($chain == 0 ? [llength $fabric_order] : 0)}]
  set band [lsort -integer -index 2 [lrange $core_flops $start [expr {$start + $count - 1}]]]
  incr start $count
  set half [expr {($count + 1) / 2}]
  set order [concat [serpentine [lrange $band 0 [expr {$half - 1}]] 1] [serpentine [lrange $band $half end] 0]]
  dict set chains $chain $order
}

# Keep synchronizer first stages off the end of a chain and off the clk_fab end of chain 0.
# Their QN would otherwise leave the synchronizer for a port or for a latch.
proc move_off_end {order} {
  set last [expr {[llength $order] - 1}]
  set index $last
  while {$index > 0 && [string match *_sync/meta* [[lindex $order $index] getName]]} { incr index -1 }
  if {$index == $last} { return $order }
  set inst [lindex $order $index]
  return [linsert [lreplace $order $index $index] end $inst]
}
set fabric_order [move_off_end $fabric_order]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict set chains $chain [move_off_end [dict get $chains $chain]]
}

# Join a net to a scan input, replacing whatever was there
proc connect_scan_input {inst net} {
  set iterm [$inst findITerm SI]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Join the clk_fab flops to chain 0's clk_core flops through a lockup latch on the last clk_fab flop's
# clock. The latch opens while clk_fab is low, so that the clk_core flop that follows captures on the next edge.
set fabric_last [lindex $fabric_order end]
set core_first [lindex [dict get $chains 0] 0]
set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] scan_lockup]
[$latch findITerm D] connect [output_net $fabric_last QN]
[$latch findITerm CLK] connect [[$fabric_last findITerm CLK] getNet]
set latch_net [odb::dbNet_create $block scan_lockup_q]
[$latch findITerm Q] connect $latch_net
lassign [center $fabric_last] x0 y0
lassign [center $core_first] x1 y1
$latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
$latch setPlacementStatus PLACED
dict set chains 0 [concat $fabric_order [dict get $chains 0]]

# Stitch each chain from scan_in to scan_out, and free scan_out from its tie cell
set scan_enable [$block findNet scan_en]
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-5s %-16s %6s %9s %9s  %s" chain clocks flops "wire um" "link um" "first flop, last flop"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [dict get $chains $chain]
  set previous [$block findNet "scan_in\[$chain\]"]
  set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set point [list [$pin_box xMin] [$pin_box yMin]]
  set wire 0
  set longest 0
  foreach inst $order {
    set here [center $inst]
    set link [expr {abs([lindex $here 0] - [lindex $point 0]) + abs([lindex $here 1] - [lindex $point 1])}]
    incr wire $link
    set longest [expr {max($longest, $link)}]
    set point $here
    connect_scan_input $inst [expr {$inst eq $core_first ? $latch_net : $previous}]
    set se [$inst findITerm SE]
    if {[$se getNet] ne $scan_enable} { error "[$inst getName] SE is not on scan_en" }
    set previous [output_net $inst QN]
  }

  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
  } else {
    set tie_net $out_net
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
  }
  set loads [$tie_net getITerms]
  if {[llength $loads] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex $loads 0] getInst]
    if {[string match TIELO* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  set clocks [expr {$chain == 0 ? "clk_fab,clk_core" : "clk_core"}]
  set pin_box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set link [expr {abs([$pin_box xMin] - [lindex $point 0]) + abs([$pin_box yMin] - [lindex $point 1])}]
  incr wire $link
  set longest [expr {max($longest, $link)}]
  puts $report [format "%-5d %-16s %6d %9.0f %9.1f  %s, %s" $chain $clocks [llength $order] \
    [expr {$wire / double($dbu)}] [expr {$longest / double($dbu)}] \
    [string map {\\ ""} [[lindex $order 0] getName]] [string map {\\ ""} [[lindex $order end] getName]]]
  puts "chain $chain: [llength $order] flops on $clocks"
}
puts $report "\nlockup latch scan_lockup (DLLx1_ASAP7_75t_R) on chain 0 after [string map {\\ ""} [$fabric_last getName]]"
close $report

# An input buffer beside each scan_in pin, as every other input port has from the placement stage, so that
# no port meets a flop's pin directly
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_net [$block findNet "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$chain"]
  set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
}

# Drive scan_en through a buffer tree built by location. repair_design strings buffers one after another
# on a net of this fanout (over 100 in series, 5 ns from the port), so it only tidies the tree below.
proc buffer_level {loads tile fanout level} {
  global block db
  set tiles [dict create]
  foreach load $loads {
    lassign $load iterm x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $load
  }
  set drivers {}
  set index 0
  dict for {key members} $tiles {
    set members [lsort -integer -index 1 $members]
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
      set group [lrange $members $first [expr {$first + $fanout - 1}]]
      set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_R] "scan_en_buffer_${level}_$index"]
      set net [odb::dbNet_create $block "scan_en_${level}_$index"]
      incr index
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend drivers [list [$buffer findITerm A] $x $y]
    }
  }
  return $drivers
}

# Group the loads by tile, level by level, until the port drives few enough
set loads {}
foreach iterm [$scan_enable getITerms] {
  set box [[$iterm getInst] getBBox]
  lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set level 0
set tree {}
foreach {tile fanout} {12 24 60 16 240 16} {
  if {[llength $loads] <= $fanout} break
  set loads [buffer_level $loads [expr {$tile * $dbu}] $fanout $level]
  puts "scan_en tree level $level: [llength $loads] buffers"
  lappend tree [llength $loads]
  incr level
}
foreach load $loads {
  [lindex $load 0] connect $scan_enable
}
set report [open $build/reports/scan_chains.txt a]
puts $report "scan_en buffer tree, from the flops up: [join $tree {, }] buffers"
close $report

# Repair slew and load on the new links, some of which cross 150 um between groups of flops.
# The functional constraints hold scan_en and scan_mode constant, which keeps their nets out of the repair,
# so release them here.
unset_case_analysis [get_ports {scan_en scan_mode}]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_design

# Legalize the latch and the new buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

save_stage 3_4_scan
