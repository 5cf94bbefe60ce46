# Functional mode constraints for B0 (ps, fF)

# clk_core period, 1.0 GHz in B0 (A0: 1041.7 ps)
set core_period 1000.0

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 31.25 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_fab -period 1250 [get_ports clk_fab]
set_clock_uncertainty -setup 37.5 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Hold scan_mode low so that the resets pass through their synchronizers
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low so that every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

source /opt/signoff/sdc.tcl

# Ingress stream, half the fabric period outside
set fabric [at_mean_arrival clk_fab]
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$fabric -max 625 $ingress_inputs
set_input_delay {*}$fabric -min 0 $ingress_inputs
set_output_delay {*}$fabric -max 625 [get_ports s_axis_tready]
set_output_delay {*}$fabric -min 0 [get_ports s_axis_tready]

# Egress stream and status, 40% of the core period outside
set core [at_mean_arrival clk_core]
set egress_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core -max $egress_budget [get_ports m_lat_ready]
set_input_delay {*}$core -min 0 [get_ports m_lat_ready]
set egress_outputs [get_ports {m_lat_data[*] m_lat_valid m_lat_last stat_busy stat_err}]
set_output_delay {*}$core -max $egress_budget $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# Resets
set reset_ports [get_ports {rst_core_n rst_fab_n}]
# Bound the asynchronous resets to one core period, to the synchronizers and, through their clear, to every synchronous reset
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# Drop hold and removal on the resets: the synchronizers release them two edges later in each domain
set_false_path -hold -from $reset_ports

# Ingress FIFO crossings
set write_pointer_sync [get_pins u_ingress/u_write_sync/meta*/D]
# Bound the write pointer's Gray bits to one core period, so that their spread stays below one sample of the synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fab] -to $write_pointer_sync
# Drop hold on the write pointer: the synchronizer samples it asynchronously
set_false_path -hold -from [get_clocks clk_fab] -to $write_pointer_sync

set read_pointer_sync [get_pins u_ingress/u_read_sync/meta*/D]
# Bound the read pointer's Gray bits to one core period, the shorter of the two
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $read_pointer_sync
# Drop hold on the read pointer: the synchronizer samples it asynchronously
set_false_path -hold -from [get_clocks clk_core] -to $read_pointer_sync

set core_up_sync [get_pins u_ingress/u_core_up_sync/meta*/D]
# Bound the core-side reset flag to one core period on its way to the fabric synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to $core_up_sync
# Drop hold on the reset flag: it is sampled asynchronously
set_false_path -hold -from [get_clocks clk_core] -to $core_up_sync

set side_bits [get_pins {u_ingress/fetch_last*/D u_ingress/fetch_cut*/D}]
# Bound the side bits (tlast and cut) to one core period: each is written with the write pointer's step and read at least two core edges after the pointer is synchronized
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_fab] -to $side_bits
# Drop hold on the side bits: they stand still for as long as the core side may read them
set_false_path -hold -from [get_clocks clk_fab] -to $side_bits

# The scan chains' lockup latch (clk_fab), which the flow adds at scan stitching, feeds the SI pin of the first
# clk_core flop of chain 0. In this mode scan_en is 0, so no scan flop takes SI and the path carries no data; it is
# a crossing between the two clocks, whose edges come arbitrarily close, so neither its setup nor its hold can be met
# by delay (hold repair stopped at -346 ps on it in run r11). It is bounded like the other crossings; the shift mode
# times it with both clocks from the tester's one edge. Before scan stitching the latch does not exist.
# SI keeps its setup and hold checks with scan_en at 0 (the cell's unconditional ones), so the path is timed.
# Every path through the latch's output starts at clk_fab (the latch and the flop at its D are clk_fab's), so
# the exceptions name no start clock: the timer's path search finds no path for -from a clock together with
# -through a latch output, although the exception applies (run record on the lockup latch's exceptions).
if {[llength [get_cells -quiet scan_lockup]]} {
  set lockup_out [get_pins scan_lockup/Q]
  # Bound the lockup latch's path to one core period, as for the other crossings
  set_max_delay -ignore_clock_latency $core_period -through $lockup_out -to [get_clocks clk_core]
  # Drop hold on it: in this mode SI is not selected
  set_false_path -hold -through $lockup_out -to [get_clocks clk_core]
}

# Scan ports, idle in this mode since scan_en is held low; budgeted like the stream ports of their
# chain's clock so that every port is constrained. The first chain starts on clk_fab flops; every
# chain ends on a clk_core flop
set_input_delay {*}$fabric -max 625 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0]}]
set scan_core_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$core -max $egress_budget $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set_output_delay {*}$core -max $egress_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
