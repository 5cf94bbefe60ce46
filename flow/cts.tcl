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
    lappend macro_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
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

proc tree_taps {net} {
  # Input pins of the tree's buffers below the net, each a point of a tree net with a known arrival, and the
  # registers' clock pins below them; a clock gate below the net is neither
  set taps {}
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach n $nets {
      foreach iterm [$n getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          if {![string match clkmacro_* [$inst getName]]} { lappend taps $iterm }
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
proc best_feed {taps want x y} {
  global dbu wire_ps_per_um
  set best {}
  set best_score 1e9
  foreach tap $taps {
    lassign [iterm_center $tap] tx ty
    set distance [expr {(abs($tx - $x) + abs($ty - $y)) / double($dbu)}]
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
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set net [$block findNet $net_name]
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
    lassign [best_feed $taps [expr {[iterm_arrival $input] - $error}] $bx $by] dnet arrival distance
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

check_placement -verbose

save_stage 4_1_cts
