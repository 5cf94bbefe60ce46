# Clock tree: built from the root with the macros' clock pins off it, then the macros joined early

source flow/load_tree.tcl
load_tree_stage $build/3_4_scan.odb 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the macros' clock pins off their nets, so that the tree builder balances the registers alone
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
    }
    lappend macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName] $driver]
    $iterm disconnect
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clocks]"

# Each clock gate and clone drives up to 32 registers directly: ICGx4 gave 206 ps of slew at their clock pins at
# the slow corner (placement wires), so the gates take the library's strongest gate, ICGx8DC
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_R]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock gates sized up to ICGx8DC: $gates"

# Clone every clock gate that clocks more than 40 pins into gates of 32 or fewer within 30 um, each at the
# centre of its pins, and drive the registers from the gates directly. A gate at the top of a unit's tree would
# take the tree's insertion delay off its enable path, which is a register-to-gate path of one period; the
# 30 um bound keeps the clock-pin slew low (clones spread over 230 um gave 67 ps at TT).
set db [ord::get_db]
set clone_limit 40
set clone_size 32
set clone_diameter [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The mean position of a list of {iterm x y}
proc group_center {entries} {
  set sx 0
  set sy 0
  foreach entry $entries {
    incr sx [lindex $entry 1]
    incr sy [lindex $entry 2]
  }
  return [list [expr {$sx / max(1, [llength $entries])}] [expr {$sy / max(1, [llength $entries])}]]
}

# Split a list of {iterm x y} by the median of its longer extent until each part holds at most size entries
proc split_groups {entries size {diameter 0}} {
  set xs [lmap e $entries {lindex $e 1}]
  set ys [lmap e $entries {lindex $e 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  # A group ends at the size and, where a diameter (DBU) is given, once it spans no more than that
  if {[llength $entries] <= $size && ($diameter == 0 || [llength $entries] == 1 || ($dx <= $diameter && $dy <= $diameter))} {
    return [list $entries]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $diameter] \
    [split_groups [lrange $sorted $half end] $size $diameter]]
}

# Buffer a net's loads by tiles, level by level, until the net drives at most 16 loads
proc fanout_tree {net loads prefix} {
  global block db dbu
  set level 0
  foreach tile {40 160 640} {
    if {[llength $loads] <= 16} break
    set tiles [dict create]
    foreach load $loads {
      lassign $load iterm x y
      dict lappend tiles "[expr {$x / ($tile * $dbu)}] [expr {$y / ($tile * $dbu)}]" $load
    }
    set drivers {}
    set index 0
    dict for {key members} $tiles {
      for {set first 0} {$first < [llength $members]} {incr first 16} {
        set group [lrange $members $first [expr {$first + 15}]]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_R] "${prefix}_buffer_${level}_$index"]
        set out [odb::dbNet_create $block "${prefix}_${level}_$index"]
        incr index
        [$buffer findITerm Y] connect $out
        foreach load $group {
          set iterm [lindex $load 0]
          $iterm disconnect
          $iterm connect $out
        }
        lassign [group_center $group] cx cy
        $buffer setLocation $cx $cy
        $buffer setPlacementStatus PLACED
        lappend drivers [list [$buffer findITerm A] $cx $cy]
      }
    }
    set loads $drivers
    incr level
  }
  # One buffer beside the net's driver takes what is left, so that the driver sees a single load
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set root [odb::dbInst_create $block [$db findMaster BUFx8_ASAP7_75t_R] "${prefix}_buffer_root"]
  set out [odb::dbNet_create $block "${prefix}_root"]
  [$root findITerm Y] connect $out
  [$root findITerm A] connect $net
  foreach load $loads {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $out
  }
  if {$driver ne ""} {
    set box [[$driver getInst] getBBox]
    $root setLocation [$box xMin] [$box yMin]
  } else {
    lassign [lindex $loads 0] iterm x y
    $root setLocation $x $y
  }
  $root setPlacementStatus PLACED
}

# Split a gate's sinks into clones at the centres of their groups, and buffer the enables of the gate, its
# clones and any further gates given in extra ({gate x y} each) from the gate's own nets. Returns the gate and
# its clones.
proc clone_gate {gate {extra {}}} {
  global block clone_limit clone_size clone_diameter clones
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_center $iterm] x y
    lappend sinks [list $iterm $x $y]
  }
  set groups [expr {[llength $sinks] > $clone_limit ? [split_groups $sinks $clone_size $clone_diameter] : [list $sinks]}]
  set clock_net [[$gate findITerm CLK] getNet]
  set members {}
  set enable_loads {}
  set test_loads {}
  set index 0
  foreach group $groups {
    lassign [group_center $group] cx cy
    if {$index == 0} {
      # the original gate keeps the first group
      set member $gate
    } else {
      set name "[$gate getName]_clone_$index"
      set member [odb::dbInst_create $block [$gate getMaster] $name]
      set out [odb::dbNet_create $block "${name}_gclk"]
      $out setSigType CLOCK
      if {$clock_net ne "NULL"} { [$member findITerm CLK] connect $clock_net }
      [$member findITerm GCLK] connect $out
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $out
      }
      incr clones
    }
    $member setLocation $cx $cy
    $member setPlacementStatus PLACED
    lappend members $member
    incr index
  }
  foreach entry [concat [lmap member $members {list $member {*}[pin_center [$member findITerm CLK]]}] $extra] {
    lassign $entry member x y
    lappend enable_loads [list [$member findITerm ENA] $x $y]
    lappend test_loads [list [$member findITerm SE] $x $y]
  }
  # Enables and test enables through buffer trees from the gate's own nets
  if {[llength $members] > 1 || [llength $extra]} {
    regsub -all {[^A-Za-z0-9_]} [$gate getName] _ prefix
    fanout_tree [[$gate findITerm ENA] getNet] $enable_loads "${prefix}_enable"
    fanout_tree [[$gate findITerm SE] getNet] $test_loads "${prefix}_test"
  }
  return $members
}

# Nested gates, clocked by another unit gate: taken off their parent, cloned, and given copies of the parent
# near them. These parent copies are fed early once the tree is timed, so that the nested
# gates' registers arrive with the others.
set nested [dict create]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set clock_iterm [$gate findITerm CLK]
  foreach iterm [[$clock_iterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      dict lappend nested [[$iterm getInst] getName] $gate
      $clock_iterm disconnect
    }
  }
}
set clones 0
set parent_copies {}
set extra_loads [dict create]
dict for {parent_name gates} $nested {
  set parent [$block findInst $parent_name]
  set members {}
  foreach gate $gates {
    foreach member [clone_gate $gate] {
      lassign [pin_center [$member findITerm CLK]] x y
      lappend members [list [$member findITerm CLK] $x $y]
    }
  }
  # One parent copy for up to 8 nested gates within 30 um, to keep the parent's enable tree small
  set index 0
  foreach group [split_groups $members 8 [expr {30 * $dbu}]] {
    lassign [group_center $group] x y
    set copy [odb::dbInst_create $block [$parent getMaster] "${parent_name}_nest_$index"]
    set out [odb::dbNet_create $block "${parent_name}_nest_${index}_gclk"]
    $out setSigType CLOCK
    [$copy findITerm CLK] connect [[$parent findITerm CLK] getNet]
    [$copy findITerm GCLK] connect $out
    foreach entry $group {
      [lindex $entry 0] connect $out
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend parent_copies $copy
    dict lappend extra_loads $parent_name [list $copy $x $y]
    incr index
  }
}
puts "nested gates: [dict size $nested] parents, [llength $parent_copies] parent copies"

# Unit gates
set unit_gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set clock_net [[$gate findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [$clock_net getName] ni {clk_core clk_fab}} continue
  if {[string match *_nest_* [$gate getName]] || [string match *_clone_* [$gate getName]]} continue
  clone_gate $gate [expr {[dict exists $extra_loads [$gate getName]] ? [dict get $extra_loads [$gate getName]] : {}}]
  incr unit_gates
}
global_connect
puts "clock gates: $unit_gates unit gates and their nested gates cloned into $clones more gates of at most $clone_size pins"

# Ungated registers in groups of at most 32 within 30 um, each behind one buffer at its centre, so that they hang
# at the depth of the gated registers behind their clock gates; the buffer's size is matched to the gates once
# the tree is timed
set core_net [$block findNet clk_core]
set ungated {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
    lassign [pin_center $iterm] x y
    lappend ungated [list $iterm $x $y]
  }
}
set ungated_buffers {}
set index 0
foreach group [split_groups $ungated 32 [expr {30 * $dbu}]] {
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] clkfree_$index]
  set out [odb::dbNet_create $block clkfree_net_$index]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $core_net
  [$buffer findITerm Y] connect $out
  foreach entry $group {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $out
  }
  $buffer setLocation {*}[group_center $group]
  $buffer setPlacementStatus PLACED
  lappend ungated_buffers $buffer
  incr index
}
puts "ungated clk_core registers: [llength $ungated] in [llength $ungated_buffers] groups"

# The top of the clk_core tree: a trunk from the west clock pin along the middle channel, which no macro crosses,
# to the middle of the strip, then a binary tree of equal branches to eight taps, one buffer size throughout.
# The channel's middle lies between the south macros' tops and the north macros' bottoms, to 0.1 um.
set core [$block getCoreArea]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] < [$core yMin] + [$core yMax]} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set channel_y [expr {round(($south_top + $north_bottom) / 2.0 / $dbu * 10) / 10.0}]
puts "middle channel at y = $channel_y um"
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set middle_x [expr {$core_left + $core_width / 2}]
set top_master [$db findMaster BUFx12f_ASAP7_75t_R]
set top_buffers {}
set top_places [dict create]

proc top_buffer {name input x y} {
  global block dbu top_master top_buffers top_places
  set buffer [odb::dbInst_create $block $top_master $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend top_buffers $buffer
  dict set top_places $name [$buffer getLocation]
  return $out
}

# Trunk: the root beside the pin, then repeaters at equal steps
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set start_x [expr {$core_left + 1.0}]
set trunk_length [expr {abs($pin_y - $channel_y) + ($middle_x - $start_x)}]
set trunk_steps 3
set step [expr {$trunk_length / $trunk_steps}]
set net [top_buffer clktop_root $core_net $start_x $pin_y]
for {set stage 1} {$stage < $trunk_steps} {incr stage} {
  set along [expr {$stage * $step}]
  set drop [expr {abs($pin_y - $channel_y)}]
  if {$along <= $drop} {
    set x $start_x
    set y [expr {$pin_y + ($channel_y < $pin_y ? -$along : $along)}]
  } else {
    set x [expr {$start_x + $along - $drop}]
    set y $channel_y
  }
  set net [top_buffer clktop_trunk_$stage $net $x $y]
}

# Branches: the first level (a quarter of the strip) with a repeater halfway, then an eighth and a sixteenth
set points [list [list $net $middle_x]]
set span [expr {$core_width / 4}]
set level 1
while {$span >= $core_width / 16 - 0.01} {
  set next {}
  foreach point $points {
    lassign $point net x
    foreach side {-1 1} {
      set name clktop_l${level}_[expr {int($x)}]_[expr {$side < 0 ? "w" : "e"}]
      set out [top_buffer $name $net $x $channel_y]
      if {$level == 1} {
        set out [top_buffer ${name}_repeater $out [expr {$x + $side * $span / 2}] $channel_y]
      }
      lappend next [list $out [expr {$x + $side * $span}]]
    }
  }
  set points $next
  set span [expr {$span / 2}]
  incr level
}
puts "clk_core top tree: [llength $top_buffers] buffers, [llength $points] taps"

# Each tap takes the clock gates and ungated groups of its part of the strip
set tap_points [lsort -real -index 1 $points]
set tap_width [expr {$core_width / [llength $tap_points]}]
set tap_nets [lmap tap $tap_points {lindex $tap 0}]
foreach iterm [$core_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[lsearch -exact $top_buffers $inst] >= 0} continue
  lassign [pin_center $iterm] x y
  set column [expr {int(($x / double($dbu) - $core_left) / $tap_width)}]
  set column [expr {min(max($column, 0), [llength $tap_points] - 1)}]
  $iterm disconnect
  $iterm connect [lindex $tap_nets $column]
}
foreach net $tap_nets {
  puts "tap [$net getName]: [expr {[$net getITermCount] - 1}] loads"
}

# Local trees below the taps, and the clk_fab tree; the builder balances each tap's region on its own
repair_clock_inverters
# The builder's sink clustering is left off: with clusters of 10 gates within 25 um, one tap's tree had a
# 606 ps slew at its second level
clock_tree_synthesis -clk_nets [concat [lmap net $tap_nets {$net getName}] clk_fab] \
  -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -repair_clock_nets

# Put the top tree's buffers back where the tree placed them. The builder moves each tap's driver to the
# middle of its region, which left the level above with unequal branches out of the channel (run r14: one tap
# 200 ps late at global route on a detoured 48 fF branch).
set restored 0
foreach buffer $top_buffers {
  lassign [dict get $top_places [$buffer getName]] x y
  lassign [$buffer getLocation] now_x now_y
  if {$now_x == $x && $now_y == $y} continue
  $buffer setLocation $x $y
  incr restored
}
puts "top tree buffers put back in place: $restored"

set_placement_padding -global -left 1 -right 1
detailed_placement

# Time the tree for the balance of the ungated groups and of the taps
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# The clock port's net above a tree net
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return $net
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_arrival {iterm} {
  return [get_property [get_pins [iterm_name $iterm]] arrival_max_rise]
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers below a net, through buffers and clock gates
proc registers_below {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach n $nets {
      foreach iterm [$n getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
          if {[[$iterm getMTerm] getName] eq "CLK"} { lappend registers $iterm }
        } elseif {[regexp {^(BUF|HB|ICG)} $master] && [[$iterm getMTerm] getName] in {A CLK}} {
          set out [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
          if {$out ne "NULL"} { lappend next $out }
        }
      }
    }
    set nets $next
  }
  return $registers
}

proc mean_arrival {iterms} {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $iterms])}]
}

# Each tap's tree: the input pins of its buffers, with their arrivals, for feeding gates early
proc tap_of {inst} {
  set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  while {![string match clktop_l3_* [$net getName]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} { error "[$inst getName] is not below a tap of the clk_core tree" }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# The points of a tap's tree: the input pins of its buffers and of the unit gates on it, each with the arrival
# of its net there
proc tree_points {net} {
  set points {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach n $nets {
      foreach iterm [$n getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend points $iterm
          # the tree builder's dummy loads drive nothing
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL" && ![string match clkfree_* [$inst getName]]} { lappend next $out }
        } elseif {[string match ICG* $master] && ![regexp {_macro_|_nest_} [$inst getName]]} {
          lappend points $iterm
        }
      }
    }
    set nets $next
  }
  return $points
}

# The tap net of the part of the strip at x (DBU)
proc column_tap {x} {
  global dbu core_left tap_width tap_nets
  set column [expr {int(($x / double($dbu) - $core_left) / $tap_width)}]
  return [lindex $tap_nets [expr {min(max($column, 0), [llength $tap_nets] - 1)}]]
}

# The tree point near (x, y) whose arrival, with 0.15 ps a micron of branch, comes closest to the wanted one
proc nearest_feed {inputs want x y} {
  global dbu
  set best ""
  set best_score 1e9
  foreach input $inputs {
    lassign [iterm_center $input] ix iy
    set distance [expr {(abs($ix - $x) + abs($iy - $y)) / double($dbu)}]
    set score [expr {abs([iterm_arrival $input] + 0.15 * $distance - $want) + 0.1 * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best [$input getNet]
    }
  }
  return $best
}

# Feed each nested gate's parent copy from the point of its tap's tree that is earlier than the copy's own by
# the copy's delay, so that the nested gate's clock pin arrives with the unit gates' clock pins
for {set pass 0} {$pass < 2} {incr pass} {
  set moved 0
  foreach copy $parent_copies {
    set clock_pin [$copy findITerm CLK]
    set gate_level [mean_arrival [list $clock_pin]]
    if {$pass == 0} {
      dict set copy_level [$copy getName] $gate_level
    }
    set delay [expr {[iterm_arrival [$copy findITerm GCLK]] - $gate_level}]
    set want [expr {[dict get $copy_level [$copy getName]] - $delay}]
    if {abs($gate_level - $want) <= 8.0} continue
    lassign [iterm_center $clock_pin] x y
    set feed [nearest_feed [tree_points [tap_of $copy]] $want $x $y]
    if {$feed eq "" || $feed eq [$clock_pin getNet]} continue
    $clock_pin disconnect
    $clock_pin connect $feed
    incr moved
  }
  estimate_parasitics -placement
  puts "nested gate parents, pass $pass: $moved fed earlier"
}

# Time each candidate master on all the given cells at once, and give each cell the one whose error (from the
# procedure named) is smallest
proc choose_masters {cells masters error_proc} {
  global db
  set choice [dict create]
  foreach master $masters {
    foreach cell $cells {
      $cell swapMaster [$db findMaster $master]
    }
    estimate_parasitics -placement
    foreach cell $cells {
      set error [$error_proc $cell]
      if {![dict exists $choice [$cell getName]] || abs($error) < abs([lindex [dict get $choice [$cell getName]] 1])} {
        dict set choice [$cell getName] [list $master $error]
      }
    }
  }
  foreach cell $cells {
    lassign [dict get $choice [$cell getName]] master error
    $cell swapMaster [$db findMaster $master]
    puts [format "%s: %s, %+.1f ps" [$cell getName] $master $error]
  }
  estimate_parasitics -placement
}

# Size each ungated group's buffer so that its registers arrive with the gated registers of the same tap, from
# buffers and delay cells of every strength
set gated_mean [dict create]
foreach net $tap_nets {
  set gated {}
  foreach iterm [registers_below $net] {
    if {![string match clkfree_net_* [[$iterm getNet] getName]]} { lappend gated $iterm }
  }
  dict set gated_mean [$net getName] [mean_arrival $gated]
}
proc ungated_error {buffer} {
  global gated_mean
  return [expr {[mean_arrival [registers_below [[$buffer findITerm Y] getNet]]] - [dict get $gated_mean [[tap_of $buffer] getName]]}]
}
choose_masters $ungated_buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R} ungated_error

# Pad the early taps up to the latest with a delay cell ahead of the tap's branch buffer, since the local
# trees differ in depth and reach with the gates under each tap; a second pass adds one more where needed
proc pad_error {pad} {
  global pad_tap latest
  return [expr {[mean_arrival [registers_below [dict get $pad_tap [$pad getName]]]] - $latest}]
}
set pads {}
set pad_count 0
for {set pass 0} {$pass < 2} {incr pass} {
  set tap_mean [dict create]
  foreach net $tap_nets {
    dict set tap_mean [$net getName] [mean_arrival [registers_below $net]]
  }
  set latest [tcl::mathfunc::max {*}[dict values $tap_mean]]
  set new_pads {}
  foreach net $tap_nets {
    set short [expr {$latest - [dict get $tap_mean [$net getName]]}]
    puts [format "tap %s, pass %d: mean %.1f ps, %.1f ps early" [$net getName] $pass [dict get $tap_mean [$net getName]] $short]
    if {$short < 12.0} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set input [[$iterm getInst] findITerm A] }
    }
    lassign [iterm_center $input] x y
    set pad [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] clktop_pad_$pad_count]
    set out [odb::dbNet_create $block clktop_pad_net_$pad_count]
    incr pad_count
    $out setSigType CLOCK
    [$pad findITerm A] connect [$input getNet]
    [$pad findITerm Y] connect $out
    $input disconnect
    $input connect $out
    $pad setLocation [expr {$x - 2 * $dbu}] $y
    $pad setPlacementStatus PLACED
    lappend pads $pad
    lappend new_pads $pad
    dict set pad_tap [$pad getName] $net
    dict set pad_short [$pad getName] $short
  }
  if {![llength $new_pads]} break
  global_connect
  choose_masters $new_pads {BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} pad_error
  # Take out a pad that leaves its tap further from the latest than it was
  set removed 0
  foreach pad $new_pads {
    if {abs([pad_error $pad]) < [dict get $pad_short [$pad getName]]} continue
    set input [$pad findITerm A]
    set feed [$input getNet]
    set out [[$pad findITerm Y] getNet]
    foreach iterm [$out getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $feed
      }
    }
    set pads [lsearch -all -inline -not -exact $pads $pad]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $out
    incr removed
  }
  if {$removed} {
    estimate_parasitics -placement
    puts "pads taken out: $removed"
  }
}
foreach net $tap_nets {
  puts [format "tap %s: mean %.1f ps" [$net getName] [mean_arrival [registers_below $net]]]
}
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Time the tree, then give each macro clock pin a gate of its own beside the pin, a clone of its unit's gate, fed
# from the point of its clock's tree whose arrival, with the wire and the gate's delay, comes closest to 40 ps
# ahead of the mean of the unit's registers

# The output nets of a clock gate and of its clones
proc unit_nets {gate_name} {
  global block
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name eq $gate_name || [string match "${gate_name}_clone_*" $name]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  return $nets
}

set early 40.0
# A gate's delay into one macro clock pin, for the first choice
set gate_delay 30.0

# First pass: a gate beside each macro clock pin, fed by the estimate
set macros {}
set index 0
foreach entry $macro_clocks {
  lassign $entry inst_name pin net_name gate_name
  set inst [$block findInst $inst_name]
  set gate [$block findInst $gate_name]
  set registers [concat {*}[lmap net [unit_nets $gate_name] {registers_below $net}]]
  if {![llength $registers]} { error "clock gate $gate_name of $inst_name/$pin reaches no register" }
  set mean [mean_arrival $registers]
  set target [expr {$mean - $early}]
  set iterm [$inst findITerm $pin]
  lassign [iterm_center $iterm] pin_x pin_y
  set root [clock_root [[$gate findITerm CLK] getNet]]
  set points [tree_points [expr {[$root getName] eq "clk_core" ? [column_tap $pin_x] : $root}]]
  set feed [nearest_feed $points [expr {$target - $gate_delay}] $pin_x $pin_y]
  if {$feed eq ""} { error "no tree net to feed $inst_name/$pin" }
  set clone [odb::dbInst_create $block [$gate getMaster] ${gate_name}_macro_$index]
  set out [odb::dbNet_create $block ${gate_name}_macro_${index}_gclk]
  $out setSigType CLOCK
  # Enables from the nearest of the unit's own gates, at the end of its enable trees
  set nearest ""
  set nearest_distance 1e12
  foreach net [unit_nets $gate_name] {
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} continue
      lassign [pin_center $other] gx gy
      set distance [expr {abs($gx - $pin_x) + abs($gy - $pin_y)}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest [$other getInst]
      }
    }
  }
  [$clone findITerm CLK] connect $feed
  [$clone findITerm ENA] connect [[$nearest findITerm ENA] getNet]
  [$clone findITerm SE] connect [[$nearest findITerm SE] getNet]
  [$clone findITerm GCLK] connect $out
  $iterm connect $out
  # Beside the pin, on the logic side of the macro; detailed placement legalizes it
  set box [$inst getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -4 : 2}]
  $clone setLocation [expr {$pin_x + $side * $dbu}] $pin_y
  $clone setPlacementStatus PLACED
  lappend macros [list $inst_name $pin $gate_name $clone $mean $target $points]
  incr index
}
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement

# Later passes: measure each pin and move its gate's input by the error, three times, since gates that share a
# net move each other
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  foreach entry $macros {
    lassign $entry inst_name pin gate_name clone mean target points
    set error [expr {[get_property [get_pins $inst_name/$pin] arrival_max_rise] - $target}]
    if {abs($error) <= 8.0} continue
    set input [$clone findITerm CLK]
    lassign [iterm_center $input] bx by
    set feed [nearest_feed $points [expr {[iterm_arrival $input] - $error}] $bx $by]
    if {$feed eq "" || $feed eq [$input getNet]} continue
    $input disconnect
    $input connect $feed
    incr moved
  }
  puts "macro clock pass [expr {$pass + 2}]: $moved gates moved"
}
estimate_parasitics -placement

set report [open $build/reports/macro_clocks.txt w]
puts $report "macro clock pin, feeding net, register mean arrival (ps), pin arrival (ps), ahead of the mean (ps)"
foreach entry $macros {
  lassign $entry inst_name pin gate_name clone mean target points
  set arrival [get_property [get_pins $inst_name/$pin] arrival_max_rise]
  puts $report [format "%s/%s %s %.1f %.1f %.1f" $inst_name $pin [[[$clone findITerm CLK] getNet] getName] $mean $arrival \
    [expr {$mean - $arrival}]]
}
close $report

check_placement -verbose

save_stage 4_1_cts
