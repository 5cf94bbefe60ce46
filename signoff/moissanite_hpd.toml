# Moissanite-HPD, revision A0: sign-off configuration
include = "signoff/moissanite_hpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/moissanite_hpd/base/1_2_yosys.v"
odb = "build/flow/results/6_final.odb"
gds = "build/flow/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Shift-mode port budgets: the locked limits give port budgets for func only
[[timing.port]]
name = ["s_axis_*", "m_lat_*", "stat_*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]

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
