# Repair after the clock tree: setup at the slow corner, hold at both corners. Slew and load were repaired at
# placement and are repaired again on the global route's parasitics.

source flow/load_tree.tcl
load_tree_stage $build/4_1_cts.odb 1
source flow/replicated.tcl
apply_replicated_targets

estimate_parasitics -placement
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
