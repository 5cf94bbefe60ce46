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

![Run r22's final layout](runs/r22_final.png)

The picture shows run r22's final layout of the current RTL, from its GDS: weight macros along the north
edge in mirrored pairs, parameter-map macros on the south edge with 30 um shared pin channels, the MAC
array in the middle channel. Its placement, with the pin channels (soft blockages) in orange, is
`runs/r22_place.png`.

## Status

The block is **not signed off**, and release 1.0 is not tagged. The current
RTL is that of commit 29c231c. A fabric reset alone is taken by one
synchronizing register, the ingress copy of the FIFO reset, and the flush,
`stat_err` and the tile count follow from a register behind it, so every unit
acts on it at the third `clk_core` edge after `rst_fab_n` falls. The layout
figures below are run r22's (RTL and flow of commit 29c231c, record
`runs/r22_flush_second_stage.rst`).

Closed on the current RTL: the specification, interface and review table; the
reference model and its test streams; the twelve-run testbench (all pass,
1.0000 latents per cycle with the hyper-latent packets at the spacing rule's
exact minimum, fabric resets held to the third-edge bound); the `reset_skew`
run with modelled reset path delays, which fails on the RTL of ff9155f and
passes on the current RTL; mutants (28 of 30, 20 of 20 in control) and
coverage; the hyper-synthesis rate; the flow through synthesis, floorplan,
power grid, placement and 12 scan chains with `signoff --early`, the
floorplan check, the shift simulation and the four-state reset check passing
(also in CI); A0's layout of run r22 (`runs/r22_flush_second_stage.rst`)
through the ECO stage, routed clean, to GDS, with shift, the reset check,
the floorplan check and the views passing on it.

Run r22's whole sign-off run, repeated on the rebuilt final layout with the
current pending rows, gives SIGNOFF OPEN with 26 checks passing and the same
recorded figures (`runs/signoff.csv` unchanged). Setup and hold pass at
every corner in both modes (+10.4 ps setup at SS against the 20 ps margin
kept for B0, +5.7 ps hold at FF); drc, lvs, ir, routing,
crossings, gatesim and equiv pass (ir with 2.99% of static drop on VSS
against 3%, which leaves the top almost none of the budget; see the
integration notes); port skew and clock-pin slew pass. Open under their
rows: slew on 197 pins at SS (electrical) and the rtl check's draw (434
registers, 26 macro inputs). The project's own clock reports still
miss finding R8's insertion delay, gate-output spread and macro clock
schedule, and read one port register 54.2 ps early and one macro clock pin
at 62.9 ps of slew at TT where sign-off's items pass; each is a row of
`signoff/pending`. `make clock-reports` compares each corner's failing items
with the listed misses of `flow/clock_misses.tsv`, each with its corner,
figure and pending row: 10 at SS, 9 at TT and 9 at FF on run r22's final
layout. Each listed miss is still reported as FAIL with its figure, and the
clock reports pass only while the failing items are exactly the listed ones,
none worse than listed; so they pass on run r22's final layout.
`make signoff` makes both sign-off runs and every other part, one at a time,
even when a part fails, and fails at the end if any did.

Open: `make signoff` has not been run through as one target. Its A0 parts
were each made on their own on the rebuilt layout (GDS, pictures, views, own
checks, self-test, the sign-off run); its B0 parts were not, since B0 has no
layout on the current RTL. B0's pending rows describe round 1 on run r15's
layout; round 1's dry run on run r22's layout reaches +10.7 ps setup at
1.0 GHz with 150 touched instances (estimate before routing), and the round
itself must run alone for memory. B0's clock-wire freeze
(`eco/clock_wires.tcl`, checked by `scripts/check_clock_wires.tcl`) was
shown on a small test block only.

## Targets and results

Figures that rest on the macros' typical-only Liberty views are estimates.
Each figure names its run (`runs/runs.rst`). Run r22 is the routed layout of
the current RTL, taken through a whole sign-off run; run r21 is that of the
previous RTL (ff9155f), named only for comparison.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core, A0, setup at SS 0.63 V 100 C, 5% derates | 960 MHz; >= 0 at sign-off | +10.4 ps at sign-off (TT +143.6, FF +199.2 ps), short of the 20 ps margin kept for B0 (previous RTL, run r21: +8.5 ps) | r22 |
| Hold, both modes, SS, TT and FF | >= 0 | passes at every corner in both modes at sign-off, +13.4 ps at SS, +16.2 ps at TT, +5.7 ps at FF | r22 |
| clk_core, B0, setup at SS, by ECO rounds within 2,000 touched instances | 1.0 GHz, >= 0 at sign-off, SLVT <= 25% | no layout on the current RTL; round 1's dry run on run r22's layout and sign-off extraction goes from -24.3 ps to +10.7 ps setup and +10.0 ps hold with 150 touched instances (estimates before routing). An earlier RTL: round 1 on run r15's layout passed setup at +4.7 ps with 542 touched and 0.458% SLVT, SIGNOFF OPEN on hold, port skew, clock-pin slew, slew and the rtl check's draw | r22, B0 round 1 |
| Sustained rate, full 4 x 8 tiles | >= 0.99 latents per cycle | 1.0000, hyper-latent packets at the spacing rule's exact minimum | bench, workload run |
| Hyper-synthesis cycles per bank, full tiles | <= 2,048 | 1,956 max, 1,599 mean | make hsyn-rate |
| Standard cells | about 48,000 (limit file: 96,000 planned, synthesis up to 1.5 times) | about twice the statement of work's estimate, mostly registers and the selection in front of them; planned by unit in the specification's section Size; 97,974 at synthesis on run r14 | r14 |
| MAC_COUNT | 32 planned, 24 to 40 by the cell-count rule | 32; the worst bank would take 2,103 cycles at 28 lanes and 2,300 at 24 against 2,048 | make hsyn-lanes |
| Utilization (cells + macros over core) | 52% | 51.49% at the floorplan, 51.8% on the final layout | r22 |
| Outline | 4:1 strip | core 552.96 x 138.24 um, die 557.28 x 142.56 um (79,446 um2) | r10 |
| Pins, macro orientation, keep-outs, layers | west ingress and clocks, south egress; M2 to M7 signals | floorplan check passes on the placement and the final layout | r22 |
| SLVT share | <= 20% (A0), <= 25% (B0) | 0.58% (613 of 105,663 cells) | r22 |
| Scan | 12 chains within 5% | 12 chains of 1,323 or 1,324 flops, shift through each passes on the placement and the final layout | r22, CI |
| Four-state reset check | no control output unknown after reset | all five known from cycle 24 on the placement and the final layout | r22, CI |
| Clock tree, clk_core (R8) | balanced from the root, gate outputs within 20 ps, port registers within 50 ps, about 300 ps insertion | designed distribution (trunk and equal binary tree to eight taps); taps 631 to 649 ps at SS with placement wires; extracted: insertion 689.2 ps at SS (open), gate outputs over 207.3 ps (open); port skew passes at sign-off (48.5 ps at SS against 52.1), the own report's 50 ps missed by one register at 54.2 ps (open); clock-pin slew passes at sign-off (49.5 ps at TT), the own report reads 62.9 ps at one macro pin (open) | r22 |
| Macro clocks (R10) | about 40 ps ahead of their registers | 12 of 20 within 20 to 60 ps ahead at SS, 13 at TT, 12 at FF (open) | r22 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; survivors in the specification, section Known limits | CI |
| Coverage | 90% of lines and branches | passes | CI |
| Routing, GDS, sign-off | no overflow; clean DRC; SIGNOFF PASS | global route without overflow, detailed route and the ECO stage's route clean, GDS streamed; SIGNOFF OPEN with 26 checks passing (drc, lvs, ir, routing, slack, clocks among them): electrical (slew) and rtl open | r22 |

## Continuous integration

`.ci/run` installs what it needs and runs `make ci`, the project's test
command: the model self-test, `signoff run --only lock,design,bench`, mutants
and coverage, the `reset_skew` run with its path-delay model, the
hyper-synthesis rate, the flow through placement, `signoff --early` on the
placed database, the floorplan, scan and reset checks, and the clock reports'
listed-miss comparison on its cases. Its independent
parts run side by side (`make -j 6`). It passed on a clean clone of commit
224331e under `env -i` with an empty HOME in about 53 minutes. It does not
reach the 20 minutes aimed at, because synthesis and the timing-driven global
placement take most of that time on one core.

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
| `eco/` | B0's timing ECO rounds and their make rules |
| `scripts/` | the project's own checks, among them the clock-wire check of B0's rounds |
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
| `make ci` | the continuous-integration test: model self-test, bench, coverage and mutants, fabric resets with modelled reset path delays, hyper-synthesis rate, flow through placement, `signoff --early`, floorplan check, scan chains and the four-state reset check on the placed netlist |
| `make bench` | `signoff run --only lock,design,bench` |
| `make reset-skew` | the testbench's `reset_skew` run, with the path-delay model of `tb/reset_paths.sv` bound into the design, outside the sign-off bench |
| `make place` | synthesis, floorplan, power grid, scan flops, placement, report and picture |
| `make whatif_1ghz` | what-if timing of the placed netlist at 1.0 GHz |
| `make hsyn-rate` | hyper-synthesis unit test: every parameter-map word and the cycles per bank |
| `make scan` | stitches the 12 scan chains on the placed database |
| `make check-scan` | traces the chains and shifts a pattern through each in Icarus |
| `make placed-checks` | shift through every chain and the four-state reset check on the stitched placement |
| `make route` | clock tree, its repair, global and detailed routing (`ROUTE_END_ITER=N` ends the router's iterations early; default 64) |
| `make eco` | timing ECO on the routed database (`ECO_ROUNDS=N`, default 1; 0 extracts and reports only; `ECO_SPLITS=1` splits slow nets instead of swapping their drivers to SLVT) |
| `make gds` | the ECO, fill, final database and the streamed GDS |
| `make signoff` | GDS, pictures, A0's and B0's timing views, the project's own checks, their self-test, and the whole `signoff run` with `--record` on A0 and on B0's last round; every part is made, one at a time, even when another fails, and the target fails at the end if any did |
| `make own-checks` | floorplan and layer check on the final layout, shift and reset checks on the final netlist, clock reports at SS, TT and FF against their listed misses (`flow/clock_misses.tsv`), and the views read back |
| `make clock-misses-test` | the clock reports' listed-miss comparison on its cases in `tests/cases/clock_misses`: passes a good listing, fails each bad one |
| `make selftest` | shows each own check failing on a bad input |
| `make views` | hand-off views of A0: GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist and each mode's SDC, read back against the ports |
| `make b0` | B0 from A0's final database by the ECO rounds under `eco/`, each followed by its GDS, the SLVT, touched-instance and clock-wire checks and a recorded sign-off run |
| `make b0-signoff-run` | B0's checks, failing unless the last round's sign-off verdict is PASS or OPEN |
| `make b0-views` | B0's hand-off views, as `make views` writes A0's, from B0's final layout and constraints |
| `make hsyn-lanes` | cycles per bank derived for 24 and 28 lanes |
| `make cases` | regenerates `tests/cases` from the reference model |

Every stage writes its database under `build/flow` and restarts from the stage
before it.
