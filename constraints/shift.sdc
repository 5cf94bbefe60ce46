# Scan shift mode constraints (ps, fF)

# Clocks
# The tester drives both clock pins from one 200 MHz source, so the two clocks are timed as one in this mode
create_clock -name clk_core -period 5000 [get_ports clk_core]
create_clock -name clk_fab -period 5000 [get_ports clk_fab]
set_clock_uncertainty -setup 150 [get_clocks {clk_core clk_fab}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test pins
# Hold scan_mode high for the whole test: the resets then bypass their synchronizers
set_case_analysis 1 [get_ports scan_mode]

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
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fab]
set scan_budget 1500

# Shift enable, to both domains
set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max $scan_budget [get_ports scan_en] -add_delay
set_input_delay {*}$fabric -min 0 [get_ports scan_en] -add_delay
# Each domain's registers take scan_en's hold against their own clock's mean arrival, as the port budget
# counts it: the other domain's reference is dropped for hold, and its setup bound stays. The clk_core tree is
# longer than the clk_fab one, so the fabric reference would otherwise ask hold of the clk_core registers
# against an edge that comes to them several hundred ps later than the one the tester aligns scan_en to
set_false_path -hold -from [get_clocks clk_fab] -through [get_ports scan_en] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_fab]

# Chain inputs: chain 0 starts in the fabric domain, the others in the core domain
set_input_delay {*}$fabric -max $scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[0]}]
set core_chain_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$core -max $scan_budget $core_chain_inputs
set_input_delay {*}$core -min 0 $core_chain_inputs

# Chain outputs, all ending in the core domain
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Functional ports, held by the tester to the same budget
set ingress_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$fabric -max $scan_budget $ingress_inputs
set_input_delay {*}$fabric -min 0 $ingress_inputs
set_output_delay {*}$fabric -max $scan_budget [get_ports s_axis_tready]
set_output_delay {*}$fabric -min 0 [get_ports s_axis_tready]
set_input_delay {*}$core -max $scan_budget [get_ports m_lat_ready]
set_input_delay {*}$core -min 0 [get_ports m_lat_ready]
set egress_outputs [get_ports {m_lat_data[*] m_lat_valid m_lat_last stat_busy stat_err}]
set_output_delay {*}$core -max $scan_budget $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# Resets
set reset_ports [get_ports {rst_core_n rst_fab_n}]
# Bound the resets to one shift period: with the synchronizers bypassed they reach every flop's synchronous reset
set_max_delay -ignore_clock_latency 5000 -from $reset_ports
# Drop hold on the resets: the tester changes them only while the clocks stand still
set_false_path -hold -from $reset_ports

# Ingress FIFO crossings: their data inputs are sampled only in functional cycles (in shift every scan flop
# takes SI), and the two trees differ by several hundred ps, so hold is dropped on them as in the functional mode
set write_pointer_sync [get_pins u_ingress/u_write_sync/meta*/D]
# Drop hold on the write pointer's synchronizer inputs
set_false_path -hold -from [get_clocks clk_fab] -to $write_pointer_sync
set side_bits [get_pins {u_ingress/fetch_last*/D u_ingress/fetch_cut*/D}]
# Drop hold on the side bits, which the core side reads only after the pointer is synchronized
set_false_path -hold -from [get_clocks clk_fab] -to $side_bits
set read_pointer_sync [get_pins u_ingress/u_read_sync/meta*/D]
# Drop hold on the read pointer's synchronizer inputs
set_false_path -hold -from [get_clocks clk_core] -to $read_pointer_sync
set core_up_sync [get_pins u_ingress/u_core_up_sync/meta*/D]
# Drop hold on the core-side reset flag's synchronizer input
set_false_path -hold -from [get_clocks clk_core] -to $core_up_sync
