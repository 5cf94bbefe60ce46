# Registers on port paths, fed near their clock's mean arrival. Sourced by flow/cts.tcl once the tree is built and
# timed, with its procedures tree_taps, iterm_arrival, iterm_center, best_feed and split_groups.
#
# The port budgets count from the mean clock arrival over all of a clock's registers, and the specification holds
# every register on a port path within 5% of the period of that mean. The tree builder balances the ungated
# registers against the gated branches by delay buffers, which put the ungated port registers about 230 ps after
# the mean (sign-off, run r09). Here each such register is taken off its leaf net, in groups of at most 8 by
# location under one gate or root, behind a buffer fed from the point of its own branch whose arrival, with the
# buffer, comes closest to the mean.

# The clock net at the top of a register's branch: the output of its clock gate, or the clock port's net
proc branch_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [list $net $driver] }
    if {![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return [list $net ""]
}

# Registers on paths from the data and reset inputs and to the outputs, as the project's clock report finds them;
# scan ports are idle in func
set port_register_names [dict create]
foreach port [get_ports *] {
  set name [get_property $port full_name]
  if {[regexp {^(clk_|scan_)} $name]} continue
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint]
    set side endpoint
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set side startpoint
  }
  foreach path $paths {
    set iterm [sta::sta_to_db_pin [get_property $path $side]]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    dict set port_register_names [$inst getName] $inst
  }
}

# The synchronizers' first stages and the ingress side bits end crossings that count from the clock's edge
# with no latency (set_max_delay -ignore_clock_latency in the functional SDC), as port paths do, and sign-off's
# port-skew check takes them as port registers (the worst in run r10 was u_ingress/u_write_sync/meta[5], and in
# run r11's second global route the write-pointer synchronizer came 420 ps after the mean)
foreach pattern {u_ingress/u_write_sync/meta* u_ingress/u_read_sync/meta* u_ingress/u_core_up_sync/meta*
                 u_ingress/fetch_last* u_ingress/fetch_cut*} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      dict set port_register_names [$inst getName] $inst
    }
  }
}

# Each clock's mean register arrival
set clock_sum [dict create]
set clock_count [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_name $clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} continue
  dict incr clock_count $clock
  dict set clock_sum $clock [expr {([dict exists $clock_sum $clock] ? [dict get $clock_sum $clock] : 0.0) + $arrival}]
}

# Port registers by branch and clock
set branches [dict create]
dict for {name inst} $port_register_names {
  set iterm [$inst findITerm CLK]
  set clocks [get_property [get_pins $name/CLK] clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_name $clocks]
  set root [branch_root [$iterm getNet]]
  if {$root eq ""} continue
  lassign $root root_net gate
  lassign [pin_center $iterm] x y
  dict lappend branches [list [$root_net getName] $clock] [list $iterm $x $y]
}

# The tree nets that already feed a port buffer, but for the one given
proc port_feed_nets {{except ""}} {
  global port_buffers
  set nets {}
  foreach entry $port_buffers {
    set buffer [lindex $entry 0]
    if {$buffer eq $except} continue
    lappend nets [[[$buffer findITerm A] getNet] getName]
  }
  return $nets
}

# A port buffer's feed: the first, by reach (40, 80 and 160 um from the group) and then by whether its tree net
# feeds no other port buffer, whose arrival comes within 30 ps of the one wanted; else the nearest to it within
# 160 um; else the best anywhere. In run r11's first global route, up to eight port buffers hung on one upper
# tree net gave it a 600 ps slew, which made the leaf buffers on it late as well (egress hold -106 ps at FF);
# with one buffer a net and feeds chosen by arrival alone, the long wires to the buffers still gave 580 to 680
# ps at their inputs (second global route); with every feed within 40 um, the egress groups could only be fed
# up to 337 ps early (fourth tree, placement wires).
proc choose_feed {taps want x y {except ""}} {
  global wire_ps_per_um
  set nearest {}
  set nearest_error 1e9
  foreach reach {40 80 160} {
    foreach busy [list [port_feed_nets $except] {}] {
      set candidate [best_feed $taps $want $x $y $busy $reach]
      if {$candidate eq ""} continue
      lassign $candidate net arrival distance
      set error [expr {abs($arrival + $wire_ps_per_um * $distance - $want)}]
      if {$error <= 30.0} { return $candidate }
      if {$error < $nearest_error} {
        set nearest $candidate
        set nearest_error $error
      }
    }
  }
  if {$nearest ne ""} { return $nearest }
  return [best_feed $taps $want $x $y]
}

set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set port_buffer_delay 25.0
set port_buffers {}
set index 0
dict for {key members} $branches {
  lassign $key root_name clock
  set root_net [$block findNet $root_name]
  # The gate's clones share its branch
  lassign [branch_root $root_net] root_net gate
  set nets [expr {$gate eq "" ? [list $root_net] : [unit_nets $root_net [$gate getName]]}]
  set mean [expr {[dict get $clock_sum $clock] / [dict get $clock_count $clock]}]
  lassign [tree_taps $nets] taps registers
  if {![llength $taps]} continue
  # Groups span at most 30 um: in run r11's first tree, one group of 7 registers spread over 416 x 64 um behind
  # one BUFx4f (run r10: 596 ps clock slew and a pulse-width miss on the egress registers)
  foreach group [split_groups $members 8 [expr {30 * $dbu}]] {
    set sx 0
    set sy 0
    foreach member $group {
      incr sx [lindex $member 1]
      incr sy [lindex $member 2]
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    set want [expr {$mean - $port_buffer_delay}]
    lassign [choose_feed $taps $want $cx $cy] feed arrival distance
    if {$feed eq ""} continue
    set buffer [odb::dbInst_create $block $port_buffer_master clkport_$index]
    set out [odb::dbNet_create $block clkport_net_$index]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out
    foreach member $group {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $out
    }
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    lappend port_buffers [list $buffer $clock $mean [lmap member $group {lindex $member 0}]]
    incr index
  }
}
global_connect
puts "port registers: [dict size $port_register_names], fed by $index buffers"
set_placement_padding -global -left 1 -right 1
detailed_placement

# Measure each group and move its buffer's input by the error, as for the macro clock pins
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  foreach entry $port_buffers {
    lassign $entry buffer clock mean iterms
    set sum 0.0
    foreach iterm $iterms {
      set sum [expr {$sum + [iterm_arrival $iterm]}]
    }
    set error [expr {$sum / [llength $iterms] - $mean}]
    if {abs($error) <= 10.0} continue
    set input [$buffer findITerm A]
    lassign [iterm_center $input] bx by
    set input_net [$input getNet]
    lassign [branch_root $input_net] root_net gate
    set nets [expr {$gate eq "" ? [list $root_net] : [unit_nets $root_net [$gate getName]]}]
    lassign [tree_taps $nets] taps registers
    lassign [choose_feed $taps [expr {[iterm_arrival $input] - $error}] $bx $by $buffer] feed arrival distance
    if {$feed eq "" || $feed eq $input_net} continue
    $input disconnect
    $input connect $feed
    incr moved
  }
  puts "port register pass [expr {$pass + 2}]: $moved buffers moved"
}
estimate_parasitics -placement

set report [open $build/reports/port_clocks.txt w]
puts $report "port register buffer, clock, mean arrival (ps), group's mean arrival (ps), off the mean (ps), registers"
foreach entry $port_buffers {
  lassign $entry buffer clock mean iterms
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr {$sum + [iterm_arrival $iterm]}]
  }
  set average [expr {$sum / [llength $iterms]}]
  puts $report [format "%s %s %.1f %.1f %+.1f %d" [$buffer getName] $clock $mean $average [expr {$average - $mean}] [llength $iterms]]
}
close $report
