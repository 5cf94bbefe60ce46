# Repair after the clock tree: slew and load, setup at the slow corner, hold at both corners. The tree stage
# adds the cloned gates' enable and test-enable buffer trees and the port-clock buffers after placement's
# repair, and run r10, which had no repair_design after placement, ended with 1,058 slew violations at SS
# (worst 1.09 ns on a cloned gates' test-enable tree).

source flow/load_tree.tcl
load_tree_stage $build/4_1_cts.odb 1
source flow/replicated.tcl
apply_replicated_targets

estimate_parasitics -placement
repair_design
# Repair setup to a 20 ps margin, for correlation with the sign-off extraction
repair_timing -setup -setup_margin 20
# Repair hold to a 10 ps margin over the 8 ps hold uncertainty, at both corners. The macros' inputs need
# 50 ps of hold, which plain buffers met with about two cells an input: the platform's bar on *xp* cells
# is lifted for the HB delay cells during hold repair only, since one of them gives the delay of several
# buffers, and set again after it
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10
apply_dont_use

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
save_stage 4_2_cts_repair
