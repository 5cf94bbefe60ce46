# Clock, wire and repair helpers of the A0 timing ECO

# Port of the clock that reaches a net, up through buffers and clock gates
proc clock_port_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc clock_pin {inst} {
  return [sta::find_pin [$inst getName]/CLK]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Mean clock arrival over each clock's register clock pins, at the slow corner (late, rising)
proc mean_clock_arrivals {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set clock [clock_port_of $net]
    if {$clock eq ""} continue
    dict lappend sums $clock [get_property [clock_pin $inst] arrival_max_rise]
  }
  set means [dict create]
  dict for {clock values} $sums {
    dict set means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Upsize the buffers that drive register clock pins slower than limit_ps at the slow corner. In run r15 the
# ungated groups behind BUFx2 and BUFx3 cells reached 66.5 ps at TT (limit 60 ps), and their late edge took the
# m_lat_ready hold paths below zero.
proc upsize_slow_clock_buffers {limit_ps drive} {
  set drivers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst]} continue
    if {[get_property [clock_pin $inst] slew_max_rise] <= $limit_ps} continue
    set driver [driver_iterm [[$inst findITerm CLK] getNet]]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
  }
  set count 0
  dict for {name driver} $drivers {
    set master [[$driver getMaster] getName]
    if {![regexp {^BUFx(\d+)f?_ASAP7_75t_([A-Z]+)$} $master - strength vt] || $strength >= $drive} {
      puts "clock buffer $name ($master) left as it is"
      continue
    }
    replace_cell $name BUFx${drive}f_ASAP7_75t_$vt
    puts "clock buffer $name: $master to BUFx${drive}f_ASAP7_75t_$vt"
    incr count
  }
  puts "upsized $count clock buffers behind clock pins over $limit_ps ps"
}

# Registers on the functional mode's port paths: those whose data inputs an input port reaches through logic, and
# those that reach an output port through logic. The clocks, the resets (bounded as crossings) and the test-mode
# inputs (held at 0 in that mode) are left out. Sign-off's port skew counts these registers' clock pins; in run r18
# the scan chains' end registers alone, which the stage delayed, left u_ingress/read_bin[2] 71.2 ps early at SS.
proc port_registers {} {
  set found [dict create]
  set seen [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(clk_core|clk_fab|rst_core_n|rst_fab_n|scan_en|scan_mode)$} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set nets [list $net]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    while {[llength $nets]} {
      set next {}
      foreach n $nets {
        if {$forward} {
          set iterms {}
          foreach iterm [$n getITerms] {
            if {![$iterm isOutputSignal]} { lappend iterms $iterm }
          }
        } else {
          set iterms [driver_iterm $n]
          if {$iterms eq "NULL"} continue
        }
        foreach iterm $iterms {
          set inst [$iterm getInst]
          if {[is_register $inst]} {
            dict set found [$inst getName] $inst
            continue
          }
          # Logic only: macros, clock gates and latches end a path
          if {[[$inst getMaster] getType] ne "CORE" || [regexp {^(ICG|DLL|DHL)} [[$inst getMaster] getName]]} continue
          if {[dict exists $seen $forward,[$inst getName]]} continue
          dict set seen $forward,[$inst getName] 1
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} continue
            if {$forward ? [$other isOutputSignal] : [$other isInputSignal]} { lappend next $other_net }
          }
        }
      }
      set nets $next
    }
  }
  return [dict values $found]
}

# Delay the clock of each port register (the chain ends among them) that arrives more than window_ps ahead of its
# clock's mean, with buffers in front of its clock pin, up to three, as long as the paths that it launches keep
# reserve_ps of setup slack before each buffer. In run r15 these registers stood up to 72.2 ps early at SS, where
# sign-off allows 52.1 ps. With a window of 30 ps and no reserve, this stage's first try of run r19 delayed 128
# registers and took setup from +20.3 ps to +1.3 ps.
proc delay_early_port_registers {window_ps reserve_ps buffer} {
  set means [mean_clock_arrivals]
  set registers [port_registers]
  puts "[llength $registers] port registers"
  set count 0
  foreach inst $registers {
    set clock [clock_port_of [[$inst findITerm CLK] getNet]]
    if {![dict exists $means $clock]} continue
    set mean [dict get $means $clock]
    set output [sta::find_pin [$inst getName]/[[[output_iterm $inst] getMTerm] getName]]
    for {set step 0} {$step < 3} {incr step} {
      set offset [expr {[get_property [clock_pin $inst] arrival_max_rise] - $mean}]
      if {$offset >= -$window_ps} break
      set launch_slack [get_property $output slack_max]
      if {$launch_slack < $reserve_ps} {
        puts [format "port register %s: %.1f ps early, left as it is, %.1f ps of setup on the paths it launches"\
          [$inst getName] [expr {-$offset}] $launch_slack]
        break
      }
      lassign [[$inst findITerm CLK] getAvgXY] - x y
      set micron [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $buffer -load_pins [clock_pin $inst] \
        -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
        -buffer_name eco_clock_delay -net_name eco_clock_delay_net
      incr count
    }
    if {$step > 0} {
      set offset [expr {[get_property [clock_pin $inst] arrival_max_rise] - $mean}]
      puts [format "port register %s on %s: %.1f ps from the mean after %d buffers" [$inst getName] $clock $offset $step]
    }
  }
  puts "inserted $count clock delay buffers at port registers"
}

# The functional constraints (A0's, or B0's named) read again, with the flow's scan_en budget (flow/load_tree.tcl, load_tree_stage),
# so that the port budgets' reference pins are chosen again on the parasitics now read. At load the stage has no
# parasitics, and its reference pins stand elsewhere in the tree than sign-off's, which picks them on the
# extraction: in run r18 hold repair passed scan_in[10] to u_fdec/cdf_low[13]/SI, which sign-off read at -27.1 ps
# at SS against u_hsyn/g_requant[2].u_requant/product[3].
proc read_func_constraints {{sdc constraints/func.sdc}} {
  array unset ::clock_arrival::chosen
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  foreach clock {clk_core clk_fab} add {{} -add_delay} {
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports scan_en] {*}$add
    set_input_delay {*}[at_mean_arrival $clock] -max 0 [get_ports scan_en] -add_delay
  }
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -hold -from [get_clocks clk_fab] -through [get_ports scan_en] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_fab]
  foreach key [lsort [array names ::clock_arrival::chosen]] { puts "port budget reference: $key" }
}

# Hold misses that repair_timing leaves (RSZ-0064), mended where the hold path has room for setup. repair_timing
# puts its hold cells in front of the endpoint, whose setup slack is the worst of every path into it; in run r19
# it stopped at -5.8 ps on u_hsyn/g_accumulator[1].u_accumulator/sum_c[19], whose launch and capture taps stand
# up to 167 ps apart at FF, since the endpoint's setup paths had no room. Here, for each endpoint under
# margin_ps, one delay cell goes in front of the first load pin back along its fastest path whose setup slack
# exceeds reserve_ps: a pin there carries the short path and not the endpoint's critical ones. reserve_ps allows
# for the cell's delay at the slow corner, which exceeds the hold it adds at the fast corner.
proc repair_hold_upstream {margin_ps cell reserve_ps} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  # The endpoints first: a path found before an edit is stale after it
  set endpoints [lmap path [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 200 \
    -endpoint_path_count 1] { get_property $path endpoint }]
  foreach endpoint $endpoints {
    set end_name [get_full_name $endpoint]
    set slack [get_property $endpoint slack_min]
    if {$slack >= $margin_ps} continue
    set path [lindex [find_timing_paths -path_delay min -to $endpoint -group_path_count 1 -endpoint_path_count 1] 0]
    set pins [lmap point [get_property $path points] { get_property $point pin }]
    set chosen ""
    # Back from the endpoint, load pins only, the endpoint itself and the start's pins left out
    for {set i [expr {[llength $pins] - 2}]} {$i > 0} {incr i -1} {
      set pin [lindex $pins $i]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} continue
      if {[get_property $pin slack_max] >= $reserve_ps} {
        set chosen $pin
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "hold at %s: %.1f ps, no pin on its fastest path with %.0f ps of setup" $end_name $slack $reserve_ps]
      continue
    }
    lassign [[sta::sta_to_db_pin $chosen] getAvgXY] - x y
    insert_buffer -buffer_cell $cell -load_pins $chosen \
      -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
      -buffer_name eco_hold -net_name eco_hold_net
    incr count
    puts [format "hold at %s: %.1f ps, %s in front of %s, now %.1f ps (setup there %.1f ps)" $end_name $slack $cell \
      [get_full_name $chosen] [get_property $endpoint slack_min] [get_property $chosen slack_max]]
  }
  puts "inserted $count delay cells on hold paths away from their endpoints"
}

# Split each net whose extracted slew at a load exceeds limit_ps at the slow corner with a buffer halfway between
# its driver and its loads. The router takes such nets around the macro rows at two to three times their Steiner
# length, which repair_design does not see, since it buffers on its own Steiner estimate. Clock nets, ports and the
# hold cells' nets are left to repair_design.
proc split_slow_nets {limit_ps buffer} {
  set nets [slow_nets $limit_ps]

  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  dict for {name net} $nets {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]]} continue
    if {[regexp {^(HB|TIE)} [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] - dx dy
    set sx 0.0
    set sy 0.0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] - x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr loads
    }
    if {$loads == 0} continue
    set x [expr {($dx + $sx / $loads) / 2.0 / $micron}]
    set y [expr {($dy + $sy / $loads) / 2.0 / $micron}]
    set sta_net [sta::find_net $name]
    if {$sta_net eq "NULL"} {
      puts "split_slow_nets: no timing net for $name"
      continue
    }
    insert_buffer -buffer_cell $buffer -net $sta_net -location [list $x $y] \
      -buffer_name eco_split -net_name eco_split_net
    incr count
  }
  puts "split $count nets whose slew exceeds $limit_ps ps"
}

# Nets whose extracted slew at a load exceeds limit_ps at the slow corner, clock nets and ports aside, by name
proc slow_nets {limit_ps} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE BLOCK}} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit_ps} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Give each net whose extracted slew at a load exceeds limit_ps at the slow corner a stronger driver of the same
# footprint: its SLVT twin, so that the cell keeps its place and the net its wires. Held cells, hold cells, ties
# and macros are left to repair_design.
proc strengthen_slow_drivers {limit_ps} {
  set counts [dict create slvt 0 left 0]
  set done [dict create]
  dict for {name net} [slow_nets $limit_ps] {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[dict exists $done [$inst getName]]} continue
    dict set done [$inst getName] 1
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [regexp {^(HB|TIE)} $master] || [[$inst getMaster] getType] ne "CORE"
        || ![regexp {^(.+)_ASAP7_75t_([A-Z]+)$} $master - base vt] || $vt eq "SL"
        || [sta::find_liberty_cell ${base}_ASAP7_75t_SL] eq "NULL"} {
      dict incr counts left
      continue
    }
    replace_cell [$inst getName] ${base}_ASAP7_75t_SL
    dict incr counts slvt
  }
  puts "stronger drivers on nets over $limit_ps ps: [dict get $counts slvt] cells to SLVT,\
    [dict get $counts left] left as they are"
}

# Place and orientation of every cell, by name
proc cell_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] "[$inst getLocation] [$inst getOrient]"
  }
  return $places
}

# A cell that stood before a repair (masters and places by name) and whose master changed only in its Vt suffix,
# in the same place: its footprint and pins are the same, so its nets keep their wires
proc pure_vt_swap {inst masters places} {
  set name [$inst getName]
  if {![dict exists $masters $name] || ![dict exists $places $name]} { return 0 }
  set was [dict get $masters $name]
  set is [[$inst getMaster] getName]
  regsub {_[A-Z]+$} $was {} was_base
  regsub {_[A-Z]+$} $is {} is_base
  return [expr {$was ne $is && $was_base eq $is_base
    && [dict get $places $name] eq "[$inst getLocation] [$inst getOrient]"}]
}

# Cells whose master changed since a list of cell_masters (flow/incremental.tcl), and new cells
proc changed_since {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}
