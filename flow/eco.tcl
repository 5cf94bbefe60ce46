# Timing ECO on the routed database: repair on the extracted wires, legalize only what changed, and route
# only the nets whose pins changed or moved

source flow/load_tree.tcl
load_tree_stage $build/5_2_detail_route.odb 1
source flow/replicated.tcl
apply_replicated_targets
set_routing_layers -signal M2-M7 -clock M4-M7

if {![grt::have_routes]} { error "the routed database holds no global route guides" }
set block [ord::get_db_block]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]

# The routed wires' parasitics of a saved database, extracted with the kit's rules in a session of its own
# (flow/extract.tcl; OpenRCX drops the router's patches from the database it reads) and read for both corners
proc extract_routed {name odb} {
  global build
  set spef $build/reports/$name.spef
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -no_init -exit -threads 4 flow/extract.tcl >@ stdout 2>@ stderr
  # Placement estimates serve the nets that a repair changes; the extracted values stand for all others
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc report_stage {label} {
  puts "--- $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

set current $build/5_2_detail_route.odb
for {set round 1} {$round <= $rounds} {incr round} {
  extract_routed eco_$round $current
  report_stage "round $round, before repair"

  # Each cell's master before the repair, so that unchanged cells can be held in place
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  # Slew and load first, then setup to the sign-off limit, then hold over the 8 ps uncertainty with the delay
  # cells freed as at the tree stage
  repair_design
  repair_timing -setup -setup_margin 0
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin 5
  apply_dont_use

  # Only new and resized cells move: every other cell is locked while the placer legalizes
  set locked {}
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  puts "round $round: [llength $changed] cells new or resized"
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route again every net on a new or resized cell: destroy its wires, so that the incremental global route
  # gives it guides and the detailed router routes it
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "round $round: [dict size $nets] nets to route again"
  global_route -end_incremental
  global_connect
  detailed_route -output_drc $build/reports/eco_drc_$round.rpt -verbose 1
  save_stage 5_3_eco
  set current $build/5_3_eco.odb
}

# With no round, the routed database passes unchanged
if {$rounds == 0} { save_stage 5_3_eco }
extract_routed eco_final $build/5_3_eco.odb
report_stage "after the ECO"
