# Timing ECO on the routed database: repair on the extracted wires, legalize only what changed, give the nets
# whose pins changed or moved new guides, and route the whole block again on its guides

source flow/load_tree.tcl
load_tree_stage $build/5_2_detail_route.odb 1
# The repairs may swap cells to SLVT (at most 20% of the cells in A0)
source flow/slvt.tcl
read_slvt_views {slow SS fast FF}
apply_dont_use
source flow/replicated.tcl
apply_replicated_targets
set_routing_layers -signal M2-M7 -clock M4-M7

if {![grt::have_routes]} { error "the routed database holds no global route guides" }
set block [ord::get_db_block]
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
set splits [expr {[info exists ::env(ECO_SPLITS)] && $::env(ECO_SPLITS)}]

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
  # Port budgets from reference pins chosen on the extraction, as sign-off chooses them
  read_func_constraints
  report_stage "round $round, before repair"

  set before [cell_masters]

  # Setup first by swaps of Vt, which keep each cell's footprint, place and pins, so that its nets keep their
  # wires and guides. They run before the incremental global route starts, which would otherwise route every net
  # of a swapped cell again: in run r17, 3,548 nets were given new guides through the crowded parameter-map rows,
  # one of them 583.5 um long over a 78 um bounding box, and setup fell from -0.8 ps on the extraction before
  # routing to -464.7 ps after it. The clock tree is held through the swaps, so that no clock cell changes Vt.
  set clock_tree [hold_clock_tree]

  # Slew: a stronger driver of the same footprint (its SLVT twin) on each net whose extracted slew is within 15%
  # of the 320 ps limit. Run r15's repair_design left 423 of them, since it buffers on its own Steiner estimate,
  # where the router took these nets around the macro rows at 2.3 times their bounding box. Splitting them
  # instead (ECO_SPLITS=1, inside the incremental route below) took the count to 19 in run r16, whose incremental
  # global route then stopped with GRT-0183; upsizing buffers and inverters (run r17) moved them and gave their
  # nets new guides, and the new routes were longer still.
  if {!$splits} {
    strengthen_slow_drivers 272
    read_routed eco_$round
    report_stage "round $round, after the slew fixes"
  }

  # Vt swaps, SLVT included, to a 20 ps margin kept for B0's rounds. Run r15's sizing and buffering alone, on RVT
  # and LVT, reached -83.4 ps on its estimate. The repair judges each swap with placement estimates on the swapped
  # cells' nets, which the router took around the macro rows: in this stage's dry run one pass claimed +20.0 ps
  # where the extraction, read again, gave -80.0 ps. So the swaps go in passes, each judged again on the
  # extraction, until the margin holds or a pass swaps nothing.
  for {set pass 1} {$pass <= 6} {incr pass} {
    set masters [cell_masters]
    repair_timing -setup -setup_margin 20 -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_size_down \
      -skip_buffering -skip_buffer_removal -skip_last_gasp
    set swapped [llength [changed_since $masters]]
    read_routed eco_$round
    report_stage "round $round, Vt swap pass $pass ($swapped swapped), on the extraction"
    if {$swapped == 0 || [sta::worst_slack_cmd max] >= 20e-12} break
  }
  check_clock_tree $clock_tree
  release_clock_tree $clock_tree

  # Changes that need new guides from here on
  global_route -start_incremental

  # Mend the clock edges on the extraction: slow clock pins (80 ps at SS is about 52 ps at TT) and port registers
  # more than 45 ps early (sign-off allows 52.1 ps), keeping 60 ps of setup on the paths that they launch, where
  # one BUFx2 adds about 37 ps. Read the parasitics again after the swaps, since the timer stops on the swapped
  # masters otherwise (EST-0104). The port budgets' reference pins are chosen again on the mended tree, before
  # the repairs that follow judge the port paths.
  upsize_slow_clock_buffers 80 6
  read_routed eco_$round
  delay_early_port_registers 45 60 BUFx2_ASAP7_75t_R
  read_routed eco_$round
  read_func_constraints
  report_stage "round $round, after the clock fixes"
  if {$splits} {
    split_slow_nets 272 BUFx4_ASAP7_75t_R
    read_routed eco_$round
    report_stage "round $round, after the slew fixes"
  }

  # The clock tree stays as the clock fixes leave it
  set clock_tree [hold_clock_tree]

  # The extraction has been read again after the swaps, as B0's rounds do, since repair_design stops otherwise on
  # a net whose global route reaches only one of its pins (RSZ-0074). Size and buffer only where the swaps and the
  # clock fixes leave setup under the 20 ps margin.
  # repair_design buffers ahead of the clock gates' enable pins, which the held gates refuse (RSZ-3006 on
  # u_sq's enable root in this stage's dry run): the tree is freed for it and checked unchanged after it.
  release_clock_tree $clock_tree
  repair_design
  check_clock_tree $clock_tree
  set clock_tree [hold_clock_tree]
  # Run r18's clock fixes took setup from +20.3 ps to -5.6 ps, and this step took it back to +20.3 ps; the second
  # try of run r19 came out of them at +1.3 ps, which a condition on negative slack left unrepaired
  if {[sta::worst_slack_cmd max] < 20e-12} {
    repair_timing -setup -setup_margin 20 -sequence sizeup,swap,buffer,split -skip_gate_cloning \
      -skip_buffer_removal
  }
  report_stage "round $round, after sizing and buffering"

  # Hold to 10 ps over the 8 ps uncertainty, with the HB delay cells freed for it alone, since the whole block's
  # reroute took the m_lat_ready paths from +5 ps to -8.6 ps at sign-off in run r15. The split buffers, if any,
  # are free by now: hold repair stops (RSZ-3009) on a net whose only loads are held.
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  # It keeps 10 ps of setup: in run r17, with no setup margin, it took setup from +20.0 to +0.3 ps.
  repair_timing -hold -hold_margin 10 -setup_margin 10
  # What that leaves (RSZ-0064: in run r18, -9.2 ps on u_hsyn's accumulators, whose capture and launch taps
  # stand up to 167 ps apart at FF) is repaired to 4 ps, with setup allowed down to 0 ps wherever it repairs
  if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin 4 -setup_margin 0
  }
  # Every endpoint still under 9 ps, just below the first repair's margin, then gets a delay cell away from the
  # endpoint (flow/eco_fixes.tcl). Run r20 took only endpoints under 0 ps: hold left this step at +4.6 ps, and its
  # accumulators then read -4.0 ps on this stage's extraction after routing and -6.9 ps at sign-off's FF corner.
  for {set step 0} {$step < 3 && [sta::worst_slack_cmd min] < 9e-12} {incr step} {
    repair_hold_upstream 9 HB1xp67_ASAP7_75t_R 60
  }
  apply_dont_use
  report_stage "round $round, after hold repair"
  check_clock_tree $clock_tree
  release_clock_tree $clock_tree
  if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
    puts "round $round: dry run, stopping before legalization and routing"
    exit
  }
  # Vt swaps keep their footprint and so their legal place: lock them while the placer legalizes the rest, which
  # would otherwise move them for the placement padding (run r17 moved cells 858 um in all)
  set places [cell_places]
  set held_swaps {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[pure_vt_swap $inst $before $places] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held_swaps $inst
    }
  }
  set changed [legalize_changed $before]
  foreach inst $held_swaps { $inst setPlacementStatus PLACED }
  set rerouted {}
  foreach inst $changed {
    if {![pure_vt_swap $inst $before $places]} { lappend rerouted $inst }
  }
  puts "round $round: [llength $changed] cells new or resized, [expr {[llength $changed] - [llength $rerouted]}]\
    of them Vt swaps in place"

  # Route again every net on a new, resized or moved cell: destroy its wires, so that the incremental global route
  # gives it guides and the detailed router routes it. A Vt swap in place keeps its nets' guides, since its pins
  # are where they were: in run r17, which gave every swapped cell's nets new guides, the incremental global route
  # took 3,548 nets through the crowded parameter-map rows, one of them 583.5 um long over a 78 um bounding box,
  # and setup fell from -0.8 ps on the extraction before routing to -464.7 ps after it.
  set nets [dict create]
  foreach inst $rerouted {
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
