# Timing ECO on the routed database: repair on the extracted wires, legalize only what changed, give the nets
# whose pins changed or moved new guides, and route the whole block again on its guides

source flow/load_tree.tcl
load_tree_stage $build/5_2_detail_route.odb 1
source flow/replicated.tcl
apply_replicated_targets
set_routing_layers -signal M2-M7 -clock M4-M7

if {![grt::have_routes]} { error "the routed database holds no global route guides" }
set block [ord::get_db_block]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set fixes [expr {[info exists ::env(ECO_FIXES)] && $::env(ECO_FIXES)}]

# The routed wires' parasitics of a saved database, extracted with the kit's rules in a session of its own
# (flow/extract.tcl; OpenRCX drops the router's patches from the database it reads) and read for both corners
proc extract_routed {name odb} {
  global build
  set spef $build/reports/$name.spef
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef openroad -no_init -exit -threads 4 flow/extract.tcl >@ stdout 2>@ stderr
  read_routed $name
}

# Placement estimates serve the nets that a repair changes; the extracted values stand for all others
proc read_routed {name} {
  global build
  estimate_parasitics -placement
  read_spef -corner slow $build/reports/$name.spef
  read_spef -corner fast $build/reports/$name.spef
}

source flow/incremental.tcl
source flow/eco_fixes.tcl
source flow/reroute.tcl

set current $build/5_2_detail_route.odb
for {set round 1} {$round <= $rounds} {incr round} {
  extract_routed eco_$round $current
  report_stage "round $round, before repair"

  set before [cell_masters]
  global_route -start_incremental

  # The clock and wire fixes (ECO_FIXES=1) stopped in run r16's incremental global route with GRT-0183 (heap
  # underflow in the 3D maze route) on a parameter-map read-data net, so the stage repairs as in run r15 unless
  # they are asked for
  if {$fixes} {
    # Mend the clock edges and the detoured wires on the extraction, ahead of the timing repair: slow clock pins
    # (80 ps at SS is about 52 ps at TT), chain ends more than 30 ps early, and nets within 15% of the slew limit
    upsize_slow_clock_buffers 80 6
    # Read the parasitics again, since the timer stops on the swapped masters otherwise (EST-0104)
    read_routed eco_$round
    delay_early_chain_ends 30 BUFx2_ASAP7_75t_R
    split_slow_nets 272 BUFx4_ASAP7_75t_R
    report_stage "round $round, after the clock and wire fixes"

    # Hold the split buffers through the timing repair, whose buffer removal judges them on Steiner wires
    set splits [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] eco_split*]
    foreach name $splits { [$block findInst $name] setDoNotTouch 1 }

    # Keep 20 ps of setup for B0's rounds
    repair_design
    repair_timing -setup -setup_margin 20

    # Free the split buffers before hold repair, which stops (RSZ-3009) on a net whose only loads are held.
    # Hold is repaired to 10 ps over the 8 ps uncertainty, with the HB delay cells freed for it alone, because the
    # whole block's reroute took the m_lat_ready paths from 5 ps to -8.6 ps at sign-off in run r15.
    foreach name $splits { [$block findInst $name] setDoNotTouch 0 }
    unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
    repair_timing -hold -hold_margin 10
    apply_dont_use
  } else {
    # Keep 20 ps of setup for B0's rounds, and hold 5 ps over the 8 ps uncertainty
    repair_stage 20 5
  }
  set changed [legalize_changed $before]
  puts "round $round: [llength $changed] cells new or resized"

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
  reroute_on_guides $build/reports/eco_drc_$round.rpt
  save_stage 5_3_eco
  set current $build/5_3_eco.odb
}

# With no round, the routed database passes unchanged
if {$rounds == 0} { save_stage 5_3_eco }
extract_routed eco_final $build/5_3_eco.odb
report_stage "after the ECO"
