# B0 timing ECO, round 1

source eco/rounds.tcl

set start $::env(ROUND_START)
load_round $start

# Take out the fillers so that repaired cells find room in their rows. Do it before the parasitics are read,
# since the repair stops on an inconsistent parasitics state (EST-0104) when cells go after the read.
remove_fillers
read_start_parasitics $start $::env(ROUND_SIGNOFF) round1
# Port budgets from reference pins chosen on the extraction, as sign-off chooses them (flow/eco_fixes.tcl)
read_func_constraints constraints/func_b0.sdc
report_stage "round 1, start"
set clock_tree [hold_clock_tree]
set before [instance_states]
global_route -start_incremental

# Swap Vt first on the failing paths: footprint, place and wires stay. The repair judges each swap with placement
# estimates on the swapped cells' nets, so the swaps go in passes, each judged again on the extraction (read
# afresh, which also keeps repair_design from stopping with RSZ-0074 on a net whose global route reaches only one
# of its pins), until the margin holds or a pass swaps nothing. On run r15's layout one pass reached +4.0 ps on
# its estimate and +4.7 ps at sign-off; on A0's routed layout before its ECO stage, one pass claimed +20.0 ps
# where the extraction gave -80.0 ps, and six passes reached -0.8 ps (run r17 record).
for {set pass 1} {$pass <= 6} {incr pass} {
  set masters [cell_masters]
  repair_timing -setup -setup_margin 10 -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_size_down \
    -skip_buffering -skip_buffer_removal -skip_last_gasp
  set swapped [llength [changed_since $masters]]
  reread_start_parasitics
  report_stage "round 1, Vt swap pass $pass ($swapped swapped), on the extraction"
  if {$swapped == 0 || [sta::worst_slack_cmd max] >= 10e-12} break
}

# Size up, swap pins and buffer only where the swaps left setup failing. With the clock tree held, the swaps
# reached +4.0 ps on run r15's layout, and the sizing step, repairing toward its 10 ps margin, upsized one cell
# and ended at -24.6 ps.
# repair_design may buffer ahead of the clock gates' enable pins, which held gates refuse (RSZ-3006, seen in A0's
# ECO stage): the tree is freed for it and checked unchanged after it
release_clock_tree $clock_tree
repair_design
check_clock_tree $clock_tree
set clock_tree [hold_clock_tree]
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 10 -sequence sizeup,swap,buffer,split -skip_gate_cloning -skip_buffer_removal
}
report_stage "round 1, after sizing and buffering"

# Repair hold with the HB delay cells freed for it alone, as the tree stage does, to 10 ps over the uncertainty:
# with 5 ps, round 1 on run r15's layout missed hold by 15.0 ps at sign-off on the m_lat_ready paths
# It keeps 10 ps of setup, as A0's ECO stage does: the dry run on run r18's layout without it took setup from
# +10.2 ps to 0.0 ps with 33 hold buffers. What that leaves is repaired to 4 ps with setup allowed down to 0 ps.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -setup_margin 10
if {[sta::worst_slack_cmd min] < 0} {
  repair_timing -hold -hold_margin 4 -setup_margin 0
}
apply_dont_use
report_stage "round 1, after hold repair"

check_clock_tree $clock_tree

# Legalize the repaired cells in their own rows, and what finds no room there with the detailed placer
set repaired [repaired_instances $before]
set crowded [legalize_in_rows $repaired $before 10]
puts "round 1: [llength $repaired] cells new, resized or reconnected, [llength $crowded] without room in their row"
if {[llength $crowded]} {
  legalize_rest $crowded 5
}
check_placement -verbose

# Stop before routing if the rounds so far touch more than 2,000 instances
set touched [touched_since $::env(ROUND_A0_CELLS)]
set total [tcl::mathop::+ {*}[dict values $touched]]
puts "round 1: since A0 [join [lmap {word count} $touched {list $count $word}] {, }], $total in all"
if {$total > 2000} {
  error "round 1 brings the touched instances to $total, over 2,000"
}
if {[info exists ::env(ROUND_DRY_RUN)]} {
  puts "round 1: dry run, stopping before routing"
  exit
}

# Give the nets of the repaired cells new guides, then route them and the nets of the cells next to them; every
# other net keeps its wires. The clock nets are held as special nets meanwhile and keep A0's wires, because B0
# freezes the tree (eco/clock_wires.tcl); scripts/check_clock_wires.tcl compares them with A0's after the round.
puts "round 1: [unroute_repaired $repaired $before] nets to route again"
global_route -end_incremental
global_connect
route_touched_clock_held $repaired $b0_build/reports/round1_drc.rpt 1.0

# Fill, with SLVT fillers for rows that hold SLVT cells, and connect the supplies
filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
global_connect
check_placement -verbose

set out $::env(ROUND_OUT)
write_db $out.odb
write_def $out.def
write_verilog $out.v
puts "saved $out.odb, .def and .v"
