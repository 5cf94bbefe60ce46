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

![Placed layout](runs/place.png)

The picture shows the placed trial netlist (run r06): weight macros along the
north edge in mirrored pairs, parameter-map macros on the south edge, the
MAC array in the middle channel.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core, A0, setup at SS 0.63 V 100 C, 5% derates, placement wires | 960 MHz; >= -52 ps at trial placement, >= 0 at sign-off | +20.3 ps, TNS 0 | r06 |
| Replicated structures at 1.0 GHz after placement (R9) | >= 100 ps each | MAC lanes 85.5 ps, CDF comparators 82.5 ps, thresholds 244.5 ps (open) | r06 |
| Sustained rate, full 4 x 8 tiles | >= 0.99 latents per cycle | 1.0000 | bench, workload run |
| Hyper-synthesis cycles per bank, full tiles | <= 2,048 | 1,956 max, 1,599 mean | make hsyn-rate |
| Standard cells | about 48,000 (limit file: 96,000 planned, synthesis up to 1.5 times) | 98,475 at synthesis, 99,240 placed (open) | r06 |
| MAC_COUNT | 32 planned, 24 to 40 by the cell-count rule | 32, the only value the schedule supports (open) | |
| Utilization (cells + macros over core) | 52% | 51.5% at floorplan, 51.7% placed | r06 |
| Outline | 4:1 strip | core 552.96 x 138.24 um, die 557.28 x 142.56 um | r06 |
| Pins, macro orientation, keep-outs, layers | west ingress and clocks, south egress; M2 to M7 signals | floorplan check passes | r06 |
| SLVT share | <= 20% (A0), <= 25% | 0% (RVT and LVT only) | r06 |
| Scan | 12 chains within 5% | 12 chains of 1,242 or 1,243 flops, shift check passes (not in CI yet) | r03 scan |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | signoff mutants, r06 CI |
| Coverage | 90% of lines and branches | passes | signoff coverage, r06 CI |
| clk_fab and shift timing, hold at FF, clock tree, routing, power, IR drop, DRC, LVS | see the specification | open: not run yet | |

Figures that rest on the macros' typical-only Liberty views are estimates.

## Status

The block is **not signed off**. No whole `signoff run` has been made yet:
clock tree, routing, GDS, hold at the fast corner, power, IR drop, DRC and LVS
are open, and so is the shift mode's timing. What stands today:

- Closed: the specification, interface and review table; the reference model
  and its six generated test streams; the full-size RTL (every unit and all 19
  macros); the twelve-run testbench (all pass, 1.0 latents per cycle); the
  mutants and coverage checks; the hyper-synthesis rate test; constraints for
  both modes; the flow through synthesis, floorplan, power grid, scan flop swap
  and placement, with `signoff --early` and the floorplan check passing;
  scan stitching by placement into 12 chains with a shift simulation through
  each (`make scan`, `make check-scan`; all 12 chains of 1,242 or 1,243 flops
  passed on the r03 database), not yet part of `make place` or CI.
- Trial timing: the placed netlist meets 960 MHz at the slow corner with
  placement wires (run r06, +20.3 ps, TNS 0).
- Open: the replicated structures' 10% margin at 1.0 GHz (finding R9) was
  short on the MAC lanes and the CDF comparators in the last what-if
  (listed in `signoff/pending`); the block is about twice the plan's 48,000
  cells, and `MAC_COUNT` stays at 32 because the schedule supports no other
  value, while the plan's rule would ask for fewer lanes; the shift mode,
  clock tree and everything after placement.

The block is one flat level, so `signoff`'s timing is already flat. The
figures in the table come from the runs named there; run r06 is at commit
557e111, and the commits after it change only records and documents.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), design review table (`design_review.rst`) |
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
| `make ci` | the continuous-integration test: model self-test, bench, coverage and mutants, flow through placement, `signoff --early`, floorplan check |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | synthesis, floorplan, power grid, scan flops, placement, report and picture |
| `make whatif_1ghz` | what-if timing of the placed netlist at 1.0 GHz |
| `make hsyn-rate` | hyper-synthesis unit test: every parameter-map word and the cycles per bank |
| `make scan` | stitches the 12 scan chains on the placed database |
| `make check-scan` | traces the chains and shifts a pattern through each in Icarus |
| `make cases` | regenerates `tests/cases` from the reference model |

Every stage writes its database under `build/flow` and restarts from the stage
before it.
