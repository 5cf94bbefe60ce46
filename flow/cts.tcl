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

# Each clock gate drives the root of a unit's tree: ICGx1 gave about 100 ps and a 120 ps slew at the slow
# corner, so the gates take the x4 size of the same cell
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
    incr gates
  }
}
puts "clock gates sized up to ICGx4: $gates"

# Clone every clock gate that clocks more than 40 pins into gates of 32 or fewer, each at the centre of its
# pins, so that a gate sits near the bottom of the tree. A gate at the top of a unit's tree would take the
# tree's insertion delay off its enable path, which is a register-to-gate path of one period.
set db [ord::get_db]
set clone_limit 40
set clone_size 32

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
        set sx 0
        set sy 0
        foreach load $group {
          lassign $load iterm x y
          $iterm disconnect
          $iterm connect $out
          incr sx $x
          incr sy $y
        }
        set cx [expr {$sx / [llength $group]}]
        set cy [expr {$sy / [llength $group]}]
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

set cloned_gates 0
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_center $iterm] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] <= $clone_limit} continue
  set clock_net [[$gate findITerm CLK] getNet]
  set enable_net [[$gate findITerm ENA] getNet]
  set test_net [[$gate findITerm SE] getNet]
  set groups [split_groups $sinks $clone_size]
  set enable_loads {}
  set test_loads {}
  set index 0
  foreach group $groups {
    set sx 0
    set sy 0
    foreach entry $group {
      incr sx [lindex $entry 1]
      incr sy [lindex $entry 2]
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    if {$index == 0} {
      # the original gate keeps the first group, and takes its enables from the trees as the clones do
      $gate setLocation $cx $cy
      lappend enable_loads [list [$gate findITerm ENA] $cx $cy]
      lappend test_loads [list [$gate findITerm SE] $cx $cy]
      set index 1
      continue
    }
    set name "[$gate getName]_clone_$index"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    set out [odb::dbNet_create $block "${name}_gclk"]
    $out setSigType CLOCK
    [$clone findITerm CLK] connect $clock_net
    [$clone findITerm GCLK] connect $out
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $out
    }
    $clone setLocation $cx $cy
    $clone setPlacementStatus PLACED
    lappend enable_loads [list [$clone findITerm ENA] $cx $cy]
    lappend test_loads [list [$clone findITerm SE] $cx $cy]
    incr index
    incr clones
  }
  # The clones' enables and test enables through buffer trees from the gate's own nets
  regsub -all {[^A-Za-z0-9_]} [$gate getName] _ prefix
  fanout_tree $enable_net $enable_loads "${prefix}_enable"
  fanout_tree $test_net $test_loads "${prefix}_test"
  incr cloned_gates
}
global_connect
puts "clock gates cloned: $cloned_gates into $clones more gates of at most $clone_size pins"

# A buffered tree from the root through every unit's clock gate; the builder balances the latency of the
# gated branches against the free ones
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -repair_clock_nets

set_placement_padding -global -left 1 -right 1
detailed_placement

# Time the tree, then give each macro clock pin a buffer of its own beside the pin, fed from the net of its
# own clock's tree whose arrival, with the wire to the buffer and the buffer's delay, comes closest to 40 ps
# ahead of the mean of that clock's registers
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# The output nets of a clock gate and of its clones, or the net itself where no gate drives it
proc unit_nets {net gate_name} {
  global block
  if {$gate_name eq ""} { return [list $net] }
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {$name eq $gate_name || [string match "${gate_name}_clone_*" $name]} {
      lappend nets [[$inst findITerm GCLK] getNet]
    }
  }
  return $nets
}

proc tree_taps {start_nets} {
  # Input pins of the tree's buffers below the nets, each a point of a tree net with a known arrival, and the
  # registers' clock pins below them; a clock gate below the nets is neither
  set taps {}
  set registers {}
  set nets $start_nets
  while {[llength $nets]} {
    set next {}
    foreach n $nets {
      foreach iterm [$n getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          if {![string match clkmacro_* [$inst getName]] && ![string match clkport_* [$inst getName]]} { lappend taps $iterm }
          # the tree builder's dummy loads drive nothing
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} { lappend next $out }
        } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend registers $iterm
        }
      }
    }
    set nets $next
  }
  return [list $taps $registers]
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

set early 40.0
# Estimates for the first choice: the new buffer's delay into a macro clock pin, and the wire to the buffer
set buffer_delay 35.0
set wire_ps_per_um 0.15
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# The tap, among a tree's, whose arrival with a branch wire to (x, y) comes closest to the wanted arrival, with
# 1 ps for every 10 um of branch
proc best_feed {taps want x y {busy {}} {reach 0}} {
  global dbu wire_ps_per_um
  set best {}
  set best_score 1e9
  foreach tap $taps {
    if {[[$tap getNet] getName] in $busy} continue
    lassign [iterm_center $tap] tx ty
    set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
    # Where a reach (um) is given, taps farther away are left out
    if {$reach > 0 && $distance > $reach} continue
    set arrival [iterm_arrival $tap]
    set score [expr {abs($arrival + $wire_ps_per_um * $distance - $want) + 0.1 * $distance}]
    if {$score < $best_score} {
      set best_score $score
      set best [list [$tap getNet] $arrival $distance]
    }
  }
  return $best
}

# First pass: a buffer beside each macro clock pin, fed by the estimate
set macros {}
set index 0
foreach entry $macro_clocks {
  lassign $entry inst_name pin net_name gate_name
  set inst [$block findInst $inst_name]
  set net [unit_nets [$block findNet $net_name] $gate_name]
  lassign [tree_taps $net] taps registers
  if {![llength $registers]} { error "clock net $net_name of $inst_name/$pin reaches no register" }
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [iterm_arrival $register]}]
  }
  set mean [expr {$sum / [llength $registers]}]
  set target [expr {$mean - $early}]
  set iterm [$inst findITerm $pin]
  lassign [iterm_center $iterm] pin_x pin_y
  lassign [best_feed $taps [expr {$target - $buffer_delay}] $pin_x $pin_y] dnet arrival distance
  set buffer [odb::dbInst_create $block $buffer_master clkmacro_$index]
  set out [odb::dbNet_create $block clkmacro_net_$index]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $dnet
  [$buffer findITerm Y] connect $out
  $iterm connect $out
  # Beside the pin, on the logic side of the macro; detailed placement legalizes it
  set box [$inst getBBox]
  set side [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -3 : 2}]
  $buffer setLocation [expr {$pin_x + $side * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  lappend macros [list $inst_name $pin $net $buffer $mean $target]
  incr index
}
global_connect
set_placement_padding -global -left 1 -right 1
detailed_placement

# Later passes: measure each pin and move its buffer's input by the error, three times, since buffers that
# share a net move each other
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  foreach entry $macros {
    lassign $entry inst_name pin net buffer mean target
    set error [expr {[get_property [get_pins $inst_name/$pin] arrival_max_rise] - $target}]
    if {abs($error) <= 8.0} continue
    set input [$buffer findITerm A]
    lassign [iterm_center $input] bx by
    lassign [tree_taps $net] taps registers
    # A net that already feeds another macro's buffer is left out, so that buffers do not pile on one net
    set busy {}
    foreach other $macros {
      set other_net [[[lindex $other 3] findITerm A] getNet]
      if {[lindex $other 3] ne $buffer} { lappend busy [$other_net getName] }
    }
    lassign [best_feed $taps [expr {[iterm_arrival $input] - $error}] $bx $by $busy] dnet arrival distance
    if {$dnet eq ""} continue
    if {$dnet eq [$input getNet]} continue
    $input disconnect
    $input connect $dnet
    incr moved
  }
  puts "macro clock pass [expr {$pass + 2}]: $moved buffers moved"
}
estimate_parasitics -placement

set report [open $build/reports/macro_clocks.txt w]
puts $report "macro clock pin, feeding net, register mean arrival (ps), pin arrival (ps), ahead of the mean (ps)"
foreach entry $macros {
  lassign $entry inst_name pin net buffer mean target
  set arrival [get_property [get_pins $inst_name/$pin] arrival_max_rise]
  puts $report [format "%s/%s %s %.1f %.1f %.1f" $inst_name $pin [[[$buffer findITerm A] getNet] getName] $mean $arrival \
    [expr {$mean - $arrival}]]
}
close $report

# Registers on port paths, fed near their clock's mean arrival
source flow/port_clocks.tcl

check_placement -verbose

save_stage 4_1_cts
