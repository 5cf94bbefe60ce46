# Moissanite-HPD, revision A0: the specification's limits

kind = "block"
kit = "asap7"
cells = 96000                    # twice the planned 48,000 standard cells

[limits]
ir_drop_pct = 3.0                # static drop per rail

[routing]
top_layer = "M7"                 # signals on M1 to M7
top_supply_layer = "M9"          # M8 and M9 carry only power

[power.macro_mw]
fakeram7_64x256 = 2.0            # single-port SRAMs
fakeram_256x64 = 2.0
fakeram_256x128 = 2.0
fakeregfile_64x64 = 1.0          # ingress FIFO

# Clocks by mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0417               # 960 MHz
uncertainty_ns = [0.008, 0.03125]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 1.25                 # 800 MHz
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["clk_core", "clk_fab"]
modes = ["shift"]
period_ns = 5.0                  # 200 MHz scan shift
uncertainty_ns = [0.008, 0.15]

# Ports by interface
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.625]          # half the fabric period
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["m_lat_*", "stat_*"]
modes = ["func"]
input_pct = [0.0, 40.0]          # the synthesis engine abuts
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Sustained rate
[[goal]]
figure = "bench_latents_per_cycle"
min = 0.99

# Outline at RTL freeze: 52% utilization of the frozen netlist, 557.28 x 142.56 um
[[goal]]
figure = "die_area_um2"
max = 79446
