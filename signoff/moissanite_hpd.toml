# Moissanite-HPD, revision A0: sign-off configuration
include = ["signoff/moissanite_hpd.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/moissanite_hpd/base/1_2_yosys.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/results/asap7/moissanite_hpd/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Shift-mode port budgets: the locked limits give port budgets for func only
[[timing.port]]
name = ["s_axis_*", "m_lat_*", "stat_*", "scan_en", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

# Scan ports in func, where they are idle (scan_en held low): the first chain's input is budgeted
# like the fabric stream, the other inputs and every output like the engine ports
[[timing.port]]
name = ["scan_in[0]"]
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = ["scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_in[8]", "scan_in[9]", "scan_in[10]", "scan_in[11]", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement; the RTL ties scan_out low"

# Clock-domain crossings. The ingress FIFO's pointers cross in Gray code (the binary count's top bit is the
# Gray code's, and synthesis keeps one flop for both); each side's reset passes its own synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.read_bin[6]", "u_ingress.read_gray", "u_ingress.write_bin[6]", "u_ingress.write_gray"]
reason = "FIFO pointers in Gray code, one bit changing per step, into two-flop synchronizers; the bench tests the coding"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_rst_core_fifo.meta", "u_rst_core_fifo.sync", "u_rst_fab_fifo.meta", "u_rst_fab_fifo.sync", "u_rst_fab_flag.meta", "u_rst_fab_flag.sync"]
modes = ["func"]
reason = "asynchronous assertion, release through the reset synchronizers of each domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.meta", "u_rst_core.sync", "u_rst_fab_fifo.meta", "u_rst_fab_fifo.sync"]
modes = ["func"]
reason = "asynchronous assertion, release through the reset synchronizers of each domain"

[[crossing]]
scheme = "reset"
from = ["u_ingress.core_up"]
reason = "the core side's out-of-reset flag, sampled by the fabric side's two-flop synchronizer before it opens the FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.side_last", "u_ingress.side_cut"]
to = ["u_ingress.fetch_last", "u_ingress.fetch_cut"]
reason = "side bits written with the write pointer's step and read only after that pointer has passed its synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fab_n"]
modes = ["shift"]
reason = "in scan_mode the reset pins bypass their synchronizers; the tester changes them only while both clocks stand still"

# The scan stitching adds one latch
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the clk_fab and the clk_core flops of scan chain 0, open while clk_fab is low"
