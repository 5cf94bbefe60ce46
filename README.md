# Moissanite-HPD

Moissanite-HPD is the hyperprior entropy-parameter decoder of a learned-image
decoder, built in ASAP7 as one flat block, `moissanite_hpd`. It takes
configuration and tile payload as packets on a 64-bit AXI4-Stream port
(`clk_fab`, 800 MHz), decodes the 32-channel hyper-latent with rANS, runs two
stride-2 transposed convolutions on 32 INT8 multiply-accumulate lanes to get a
mean and a scale for each of 128 latent channels, and decodes the latents with
four interleaved rANS states. Eight INT8 latents leave per beat on a 64-bit
valid/ready port to the synthesis-transform engine on its south edge, one
latent per `clk_core` cycle. Revision A0 runs at 960 MHz; revision B0 is to
reach 1.0 GHz by timing ECO rounds on A0's routed database.

![Placed layout](runs/r10_place.png)

The picture shows the placed database of run r10: weight macros along the
north edge in mirrored pairs, parameter-map macros on the south edge with
30 um shared pin channels, the MAC array in the middle channel, pin channels
(soft blockages) orange. The congestion map of its global route is
`runs/r10_congestion.png`; run r09's routed pictures are
`runs/r09_global_route.png` and `runs/r09_final.png`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core, A0, setup at SS 0.63 V 100 C, 5% derates | 960 MHz; >= -52 ps at trial placement, >= 0 at sign-off | +21.2 ps at placement (r12, pins spread); -37.2 ps, TNS -1.09 ns after the designed tree and its repair (placement wires, r12d; r11: -80.5 ps); -175.5 ps, TNS -71.9 ns on the global route after two repair rounds there, mostly clock-gate enables (r12d; r11: -142.6 ps, TNS -12.3 ns); sign-off of r10: -263.9 ps, see Status (open) | r10, r12 |
| Replicated structures at 1.0 GHz after placement (R9) | >= 100 ps each | MAC lanes 114.7 ps, CDF comparators 124.4 ps, thresholds 248.0 ps | r07 |
| Sustained rate, full 4 x 8 tiles | >= 0.99 latents per cycle | 1.0000 | bench, workload run |
| Hyper-synthesis cycles per bank, full tiles | <= 2,048 | 1,956 max, 1,599 mean | make hsyn-rate |
| Standard cells | about 48,000 (limit file: 96,000 planned, synthesis up to 1.5 times) | 98,396 at synthesis, 98,409 placed, 108,291 after the tree and its repair; the statement of work's estimate of about 48,000 is exceeded about twofold, mostly by registers and the selection in front of them (the hyper-synthesis alone has 61,186 cells); the specification now plans the frozen netlist's count, by unit in its section Size | r10 |
| MAC_COUNT | 32 planned, 24 to 40 by the cell-count rule | 32, the only value the schedule supports; derived from it, the worst bank would take 2,103 cycles at 28 lanes and 2,300 at 24 against 2,048, so 32 is the value nearest the planned size at the rate | make hsyn-lanes |
| Utilization (cells + macros over core) | 52% | 51.60% placed | r10 |
| Outline | 4:1 strip | core 552.96 x 138.24 um, die 557.28 x 142.56 um (79,446 um2), declared at RTL freeze | r10 |
| Pins, macro orientation, keep-outs, layers | west ingress and clocks, south egress; M2 to M7 signals | floorplan check passes (parameter-map pairs share a 30 um channel, see Status); pins at least 1 um apart, the south pins on M7 in bit order (commit e30fc07; r11 had them packed into 6.5 um) | r10, r12 |
| SLVT share | <= 20% (A0), <= 25% | 0% (RVT and LVT only) | r07 |
| Scan | 12 chains within 5% | 12 chains of 1,323 or 1,324 flops, shift through each passes, in CI (`make placed-checks`) | r10 |
| Clock tree, clk_core (R8) | balanced from the root, gate outputs within 20 ps, port registers within 50 ps, about 300 ps insertion | designed distribution (trunk and equal binary tree to eight taps, builder below the taps only), after the tree with placement wires at SS: 663.7 ps mean insertion (open), all clock pins within 152.5 ps (r11's global route: 340 ps), gate outputs over 150.8 ps (open), all 326 port-path registers within 29.4 ps at SS, TT and FF with no per-group feeds; clock-pin slew 99.0 ps worst at TT against 60 (open) | r12d |
| Macro clocks (R10) | about 40 ps ahead of their registers | 3 of 20 within 20 to 60 ps ahead at SS, 12 at TT, 7 at FF, placement wires (open) | r12d |
| Hold after the tree, both corners | >= 0 | +7.6 ps with placement wires after repair, 538 hold buffers (R10; r08: 7,589); -5.6 ps on the global route after its repair (open; r11: -72.9 ps) | r12d |
| Four-state reset check | no control output unknown after reset | all five known from cycle 24, no listed miss | r10 (placement) |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (default draw; survivors: the FIFO write enable held high and a constant in the parser's `state != PAD`, see the specification, section Known limits) | signoff mutants on cec4304, CI |
| Coverage | 90% of lines and branches | passes, in CI | signoff coverage, CI |
| Global and detailed routing, GDS, sign-off | no overflow; clean DRC; SIGNOFF PASS | global route: no overflow (r09 had 184); detailed route clean after 7 iterations (r09 stopped at 5,951 violations); GDS streamed; routing, drc and lvs checks pass; whole sign-off run: SIGNOFF FAIL on emptied pending rows, 4 checks open (see Status) | r10 |

Figures that rest on the macros' typical-only Liberty views are estimates.

## Status

The block is **not signed off**. The latest whole `signoff run signoff/moissanite_hpd.toml --record`,
on run r10's routed and streamed GDS in both modes (func and shift) at every corner, ended
**SIGNOFF FAIL** only because three pending rows had nothing left under them (now removed):
21 checks passed (lock, size, design, structure, bench, coverage, mutants, equiv, placement,
gatesim, grid, parasitics, corners, power, exceptions, constrained, sdc, crossings, macros, ir,
goals), and routing, drc and lvs pass apart from those rows. Open, each a row in
`signoff/pending` with its figure and cause: rtl, slack, clocks and electrical. The main
figures: setup -263.9 ps at SS (TT and FF pass), hold -130.9 ps at FF in func and -80.6 ps at
SS in shift, port skew 226.6 ps (95 of 262 registers over), 1,058 slew violations at SS (no
repair after routing yet), 131.2 mW, 1,217,122 um of wire (`runs/signoff.csv`,
`runs/r10_signoff_summary.txt`). Run r09's run, the first, had setup -561.4 ps, shift hold
-878.3 ps, 376 shorts and a VSS drop of 3.36%.

Run r12 (no detailed route, `runs/r12_clock_distribution.rst`) replaced
the tree builder's clk_core tree with a designed distribution
(`flow/cts.tcl`): a trunk from the west pin along the middle channel and a
binary tree of equal branches to eight taps, the builder only below each
tap, the unit gates and their clones (within 30 um) driving their registers
directly, the ungated registers behind one matched buffer per group, nested
gates behind early-fed parent copies, and the taps padded to the latest. The
per-group port-register feeds are gone: every port-path register lies within
29.4 ps of the mean at each corner without them. The pins were spread at
least 1 um apart (the south pins were packed into 6.5 um). After the tree's
repair the block reaches -37.2 ps setup and +7.6 ps hold with placement
wires (r11: -80.5 and -9.8 ps), with 538 hold buffers; on the global route,
with no overflow, -175.5 ps setup (TNS -71.9 ns) and -5.6 ps hold after two
repair rounds. The setup that remains is mostly the clock gates' enables: a
gate's clock pin comes about 190 ps ahead of the registers that start its
enable, and clocking those registers early (run r12e) made it worse, so it
was taken out. Detailed routing waits for that. Insertion (663.7 ps at SS),
gate-output spread (150.8 ps) and macro clock timing stay open. The sign-off
figures above are still run r10's.

Settled in this round: the lockup latch's two exceptions are written
`-through` the latch's output `-to clk_core`, which the exceptions check
matches (its path search finds no path for `-from` a clock with `-through` a
latch output; `runs/lockup_exception.rst`), and `signoff --early` passes
exceptions on the global route as on the placement. The rtl check's
misses were diagnosed (`runs/rtl_check_diagnosis.rst`): no register differs
in function, and the three registers reported as differing outright were
proved equal to the RTL by the project's own miter; the check proves every
register up to the placement and fails from scan stitching on, for a reason
not yet found. The size and `MAC_COUNT` rows are settled in the
specification (sections Size and Lane count and rate). The two surviving
control mutants are killed by specified outcomes for two malformed inputs.
B0's configuration, SDC and ECO round scripts exist (`make b0`) but have not
run on a routed database, and `make views` writes the hand-off views at
three corners with a check that reads them back. `.ci/run` on a clean clone
of commit bb962b9, with an empty HOME, passed in 35 minutes; the commits
after it change only run records and this README.

**RTL freeze** is declared at commit 861e2e0, the RTL of record: no report,
review or failing test now calls for an RTL change, and a later one needs a
reason from one of them. The die outline that the plan's 52% utilization
gives from the frozen netlist, to be locked as the goal on `die_area_um2`,
is **557.28 x 142.56 um, 79,446 um2** (core 552.96 x 138.24 um, 76,441 um2;
51.60% placed in run r10). The sign-off rtl check is still open (see
`signoff/pending`): after synthesis was made to keep the register arrays'
names, a probe of that check on run r10's placement left 434 of 15,848
registers unproved, where run r09 left 1,828; equiv and gatesim pass.

Run r10 (flow at commit 62e9c64, same RTL) answers run r09's failures in the
flow: synthesis keeps the register arrays' names; the parameter-map pairs
share a 30 um pin channel, and the global route has no overflow (184 in
r09); the ingress FIFO macro has a denser M5 grid (VSS drop); each scan_in
port is buffered and the scan ports are constrained in func; scan_en is timed
against each domain's own clock (shift hold); the registers on port paths are
fed near their clock's mean arrival (port skew). Its detailed route ended
clean after 7 iterations (2 hours at 14 threads). Its final layout passed
the ECO stage with no repair round: a trial round reached -94.7 ps before its
reroute, which the kernel ended for want of memory beside the sign-off and CI
runs. `runs/r10_second_route.rst` holds its record.

What stands today:

- Closed: the specification, interface and review table; the reference model
  and its generated test streams; the full-size RTL (every unit and all 19
  macros), frozen; the twelve-run testbench (all pass, 1.0 latents per
  cycle); the mutants and coverage checks, both in CI; the hyper-synthesis
  rate test; constraints for both modes; the flow through synthesis,
  floorplan, power grid with the bump feed points, scan flop swap, placement
  and scan stitching into 12 chains, with `signoff --early`, the floorplan
  check, the shift simulation through every chain and the four-state reset
  check passing; the 10% margin of finding R9 on the three replicated
  structures at 1.0 GHz (run r07); a global route with no overflow (r10).
- Run to a streamed GDS and a whole sign-off run (runs r09 and r10): the
  clock tree and its repair, global routing, detailed routing (clean in
  r10), fill and the GDS.
- Written and judged at global route (runs r11 and r12): repair on the
  global route's parasitics, two rounds, before detailed routing; the
  designed clk_core distribution (r12).
- Written, tested only on a global route database: B0's sign-off
  configuration and ECO rounds (`signoff/moissanite_hpd_b0.toml`, `eco/`),
  and the hand-off views and their check (`make views`).
- Written, one round tried but not completed: the timing ECO stage
  (`flow/eco.tcl`: repair on the extracted wires, legalization of new and
  resized cells only, incremental routing of their nets).
- Open, each listed in `signoff/pending`: setup and hold after the tree and
  on routed parasitics; the clock tree's balance, insertion delay,
  port-register skew and macro clock schedule (findings R8 and R10); and
  each failing item of the sign-off run. The block's size (about twice the
  plan's 48,000 cells) and `MAC_COUNT` (32, since neither 24 nor 28 lanes
  holds the rate) are settled in the specification.

The block is one flat level, so `signoff`'s timing is already flat. The
figures in the table come from the runs named there: run r07 is at commit
76cd35c, run r08 at commit b6ba99e, run r09 at commit 2731048 (RTL of
861e2e0; its fill stage at d26d96d), run r10 at commit 62e9c64 (RTL of
861e2e0) to detailed routing, its final layout made by the ECO stage (no
repair round) of commit a65973f. Run r11 is at commit 8f75953 to scan
stitching and at commits 3dc2296 to 53908e0 for its five trees (the fifth
at 53908e0). Run r12 is at commit e30fc07 to scan stitching and at commit
644f39e for its tree r12d, whose figures the table gives (r12e at fd6256a).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review table (`design_review.rst`), integration notes for the chip team (`integration.rst`) |
| `rtl/` | SystemVerilog, one module per file; macros, clock gates and synchronizers behind wrappers |
| `sim/` | the project's simulation models of the four macro types |
| `model/` | Python reference model, packet builder and test-stream generator |
| `tests/cases/` | generated test streams (made by `model/gen_cases.py`) |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings (OpenROAD-flow-scripts) and the project's own Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD with OpenROAD-flow-scripts and the ASAP7 platform (`$FLOW_HOME`),
Yosys with its built-in `read_slang`, Verilator, KLayout and Python 3 with
NumPy. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the continuous-integration test: model self-test, bench, coverage and mutants, hyper-synthesis rate, flow through placement, `signoff --early`, floorplan check, scan chains and the four-state reset check on the placed netlist |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, scan flops, placement, report and picture |
| `make whatif_1ghz` | what-if timing of the placed netlist at 1.0 GHz |
| `make hsyn-rate` | hyper-synthesis unit test: every parameter-map word and the cycles per bank |
| `make scan` | stitches the 12 scan chains on the placed database |
| `make check-scan` | traces the chains and shifts a pattern through each in Icarus |
| `make placed-checks` | shift through every chain and the four-state reset check on the stitched placement |
| `make route` | clock tree, its repair, global and detailed routing (`ROUTE_END_ITER=N` ends the router's iterations early; default 64) |
| `make eco` | timing ECO on the routed database (`ECO_ROUNDS=N`, default 1; 0 extracts and reports only) |
| `make gds` | the ECO, fill, final database and the streamed GDS |
| `make signoff` | GDS, pictures, timing views, the project's own checks, their self-test and the whole `signoff run` with `--record` |
| `make own-checks` | floorplan and layer check on the final layout, shift and reset checks on the final netlist, clock reports at both corners |
| `make selftest` | shows each own check failing on a bad input |
| `make views` | hand-off views of A0: GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist and each mode's SDC, read back against the ports |
| `make b0` | B0 from A0's final database by the ECO rounds under `eco/` |
| `make hsyn-lanes` | cycles per bank derived for 24 and 28 lanes |
| `make cases` | regenerates `tests/cases` from the reference model |

Every stage writes its database under `build/flow` and restarts from the stage
before it.
