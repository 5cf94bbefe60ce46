# Clock tree report and check at one corner
#
# Environment: CLOCK_ODB (database, default the final one), CLOCK_CORNER (slow, typical or fast), CLOCK_PARASITICS
# (placement for a database before routing, rcx for a routed one), CLOCK_REPORT (output file).
# Measures every register clock pin, flops and macros, across all levels of gating, and checks:
#   - the outputs of every clk_core clock gate that clocks registers (unit gates, their clones and nested gates)
#     within 20 ps of one another
#   - clock-pin slew at most 60 ps at the typical corner
#   - every register on a port path within 50 ps (5% of B0's 1.0 ns period) of its clock's mean arrival
#   - every macro clock pin between 20 and 60 ps ahead of the mean of the registers under its unit's clock gate
#     and the gate's clones
# Besides the report, writes each judged item with its figure and limits to the report's name with .items.tsv, for
# scripts/clock_misses.py, which compares the failing items with the listed misses.
# Exits 1 on a failed check, 2 when it cannot measure.

set platform $::env(FLOW_HOME)/platforms/asap7
set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "build/flow/6_final.odb"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "rcx"}]
set output [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : "build/flow/reports/clock_$corner.txt"}]
set items_output [file rootname $output].items.tsv
# A report or item list left by an earlier run must not be read as this run's
file delete $output $items_output

set gate_window 20.0
set port_window 50.0
set macro_early_range {20.0 60.0}
set clock_slew_limit 60.0

set macro_names {fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_64x64}
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {R L SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*]] {
    # The platform's corner lists name the 211120 SIMPLE library; the 250407 file beside it is not used
    if {[string match *_250407.* $lib]} continue
    read_liberty $lib
  }
}
foreach name $macro_names {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db $odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc

switch $parasitics {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  rcx {
    # Write the extraction out and read it back, because extract_parasitics alone leaves the timer with no wire
    # parasitics at all
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file rootname $output].spef
    write_spef $spef
    read_spef $spef
    file delete $spef
  }
  default {
    puts "clock_report: unknown parasitics '$parasitics'"
    exit 2
  }
}

# Stop when a routed clock net at a register has no wire load in the timer
if {$parasitics eq "rcx"} {
  set bare [dict create]
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [$net wire_capacitance [sta::cmd_scene] max] <= 0.0} { dict set bare [get_full_name $net] 1 }
  }
  if {[dict size $bare]} {
    puts "clock_report: [dict size $bare] register clock nets without wire parasitics, such as [lindex [dict keys $bare] 0]"
    exit 2
  }
}

set block [ord::get_db_block]
set failures 0
set lines {}
set items {}

proc note {line} {
  lappend ::lines $line
  puts $line
}

# One judged item: its figure and the limits it must lie within, where it has a figure
proc verdict {pass item detail {figure -} {low -} {high -}} {
  set word [expr {$pass ? "PASS" : "FAIL"}]
  note "$word  $item: $detail"
  if {$figure ne "-"} { set figure [format %.2f $figure] }
  lappend ::items [join [list item $word $item $figure $low $high] "\t"]
  if {!$pass} { incr ::failures }
}

proc pin_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "clock_report: no pin $name"
    exit 2
  }
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    puts "clock_report: no arrival at $name"
    exit 2
  }
  return $value
}

# Clock of a net: follow it up through clock gates and buffers to its port
proc clock_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    switch -glob [[$driver getMaster] getName] {
      ICG* { set net [[$driver findITerm CLK] getNet] }
      BUF* - HB* { set net [[$driver findITerm A] getNet] }
      INV* { set net [[$driver findITerm A] getNet] }
      default { return "" }
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc clock_pins {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return [lmap pin {clk wclk rclk} {expr {[$inst findITerm $pin] ne "NULL" ? $pin : [continue]}}]
  }
  if {[regexp {^(SDF|DFF|DLL)} [$master getName]]} { return CLK }
  return {}
}

# Every register clock pin, and every clock gate output, by clock
set register_pins [dict create]
set gate_outputs [dict create]
set macro_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set clock [clock_of [[$inst findITerm CLK] getNet]]
    dict lappend gate_outputs $clock [$inst getName]/GCLK
    continue
  }
  set pins [clock_pins $inst]
  foreach pin $pins {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      verdict 0 "clock pin [$inst getName]/$pin" "unconnected"
      continue
    }
    set clock [clock_of $net]
    if {$clock eq ""} {
      verdict 0 "clock pin [$inst getName]/$pin" "reaches no clock port"
      continue
    }
    set arrival [pin_arrival [$inst getName]/$pin]
    dict lappend register_pins $clock [list [$inst getName]/$pin $arrival [$net getName]]
    if {[[$inst getMaster] isBlock]} { lappend macro_pins [list [$inst getName]/$pin $arrival $net] }
  }
}

note "clock report, $odb, corner $corner, parasitics $parasitics"
set means [dict create]
dict for {clock entries} $register_pins {
  set values [lmap entry $entries {lindex $entry 1}]
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  dict set means $clock $mean
  note [format "%s: %d register clock pins, insertion delay mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" \
    $clock [llength $values] $mean [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# Slew at the register clock pins; the limit holds at the typical corner
dict for {clock entries} $register_pins {
  set worst 0.0
  set worst_pin ""
  foreach entry $entries {
    set slew [get_property [get_pins [lindex $entry 0]] slew_max_rise]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [lindex $entry 0]
    }
  }
  if {$corner eq "typical"} {
    verdict [expr {$worst <= $clock_slew_limit}] "$clock clock-pin slew" \
      [format "worst %.1f ps at %s (at most %.0f)" $worst $worst_pin $clock_slew_limit] $worst 0 $clock_slew_limit
  } else {
    note [format "%s clock-pin slew: worst %.1f ps at %s" $clock $worst $worst_pin]
  }
}

# Outputs of the clk_core clock gates that clock registers, nested or not; a gate that clocks only other gates or a
# macro is fed early on purpose
set gate_arrivals {}
foreach pin [dict get $gate_outputs clk_core] {
  set inst [$block findInst [file dirname $pin]]
  set clocks_registers 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { set clocks_registers 1 }
  }
  if {!$clocks_registers} continue
  lappend gate_arrivals [list $pin [pin_arrival $pin]]
}
set values [lmap entry $gate_arrivals {lindex $entry 1}]
set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
foreach entry [lsort -real -index 1 $gate_arrivals] {
  note [format "  gate %s %.1f ps" {*}$entry]
}
verdict [expr {$spread <= $gate_window}] "clk_core gate outputs" \
  [format "%d gates that clock registers within %.1f ps (at most %.0f)" [llength $gate_arrivals] $spread $gate_window] \
  $spread 0 $gate_window

# Registers on port paths
# The database names of the instances at one end of each path (the timer's names escape brackets differently, so
# the instance is found through the pin); a port at that end is skipped
proc path_registers {paths side} {
  set names {}
  foreach path $paths {
    set iterm [sta::sta_to_db_pin [get_property $path $side]]
    if {$iterm eq "" || $iterm eq "NULL"} continue
    lappend names [[$iterm getInst] getName]
  }
  return [lsort -unique $names]
}
set port_registers {}
foreach port [get_ports *] {
  set name [get_property $port full_name]
  if {[regexp {^(clk_|rst_|scan_)} $name]} continue
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set side endpoint
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set side startpoint
  }
  foreach register [path_registers $paths $side] {
    lappend port_registers [list $name $register]
  }
}
set worst 0.0
set worst_entry ""
set far {}
set seen [dict create]
foreach entry $port_registers {
  lassign $entry port register
  if {[dict exists $seen $register]} continue
  dict set seen $register 1
  set inst [$block findInst $register]
  if {$inst eq "NULL"} {
    verdict 0 "port-path register $register" "not found in the database"
    continue
  }
  foreach pin [clock_pins $inst] {
    set clock [clock_of [[$inst findITerm $pin] getNet]]
    set offset [expr {[pin_arrival $register/$pin] - [dict get $means $clock]}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_entry "$register/$pin ($port, $clock)"
    }
    if {abs($offset) > $port_window} { lappend far [format "%s/%s %.1f" $register $pin $offset] }
  }
}
verdict [expr {![llength $far]}] "port-path registers" \
  [format "%d registers, worst %.1f ps from the mean at %s (within %.0f); %d outside %s" [dict size $seen] $worst \
    $worst_entry $port_window [llength $far] [lrange $far 0 4]] $worst -$port_window $port_window

# Macro clock pins ahead of the registers of their unit's clock gate
foreach entry $macro_pins {
  lassign $entry pin arrival net
  # The tree of the macro's net: walk up through buffers to the output of the gate copy that feeds it
  set root $net
  while {1} {
    set driver NULL
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set root [[$driver findITerm A] getNet]
  }
  # The macro's gate copy and the gate's clones share the unit gate's enable and its registers: count the
  # registers on the buffer trees of the unit gate and of every clone of it (not those behind nested gates). A
  # macro net that no gate drives is compared with the registers on its own tree.
  set nets [list $root]
  set registers_of "on [$root getName]"
  foreach iterm [$root getITerms] {
    if {![$iterm isOutputSignal]} continue
    set gate_name [$iterm getInst]
    if {![string match ICG* [[$gate_name getMaster] getName]]} continue
    regsub {_(clone|macro)_[0-9]+$} [$gate_name getName] {} base
    set registers_of "of $base and its clones"
    set nets {}
    foreach inst [$block getInsts] {
      if {[$inst getName] eq $base || [string match "${base}_clone_*" [$inst getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      }
    }
  }
  set sum 0.0
  set count 0
  while {[llength $nets]} {
    set next {}
    foreach n $nets {
      foreach iterm [$n getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          # the tree builder's dummy loads drive nothing
          set out [[[$iterm getInst] findITerm Y] getNet]
          if {$out ne "NULL"} { lappend next $out }
        } elseif {[regexp {^(SDF|DFF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
          set sum [expr {$sum + [pin_arrival [[$iterm getInst] getName]/CLK]}]
          incr count
        }
      }
    }
    set nets $next
  }
  if {!$count} {
    verdict 0 "macro clock $pin" "no register shares its gate ([$root getName])"
    continue
  }
  # Positive: the macro's clock arrives before the registers' mean
  set early [expr {$sum / $count - $arrival}]
  lassign $macro_early_range low high
  set lead [expr {$early >= 0 ? [format "%.1f ps ahead of" $early] : [format "%.1f ps behind" [expr {-$early}]]}]
  verdict [expr {$early >= $low && $early <= $high}] "macro clock $pin" \
    [format "%s the mean of the %d registers %s (macro clock net %s; %.0f to %.0f ps ahead)" $lead $count \
      $registers_of [$root getName] $low $high] $early $low $high
}

set handle [open $output w]
puts $handle [join $lines "\n"]
close $handle
# The item list ends with its count, so that a list cut short is not read as whole
set handle [open $items_output w]
puts $handle "corner\t$corner"
foreach line $items { puts $handle $line }
puts $handle "end\t[llength $items]"
close $handle
if {$failures} {
  puts "clock_report: $failures FAIL"
  exit 1
}
puts "clock_report: all PASS"
exit 0
