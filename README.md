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

![Final layout](runs/r20_final.png)

The picture shows run r20's final layout (RTL of 5dd985a, ECO stage of commit e302982): weight macros
along the north edge in mirrored pairs, parameter-map macros on the south edge with 30 um shared pin
channels, the MAC array in the middle channel, pin channels (soft blockages) orange. The congestion
map of its global route, which run r15 made and runs r18 and r20 share, is `runs/r15_congestion.png`;
runs r15's and r18's final layouts are `runs/r15_final.png` and `runs/r18_final.png`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| clk_core, A0, setup at SS 0.63 V 100 C, 5% derates | 960 MHz; >= -52 ps at trial placement, >= 0 at sign-off | sign-off of r20's final layout (ECO stage with Vt swaps to SLVT before the incremental global route, port registers delayed, hold mended away from the endpoints): **+1.8 ps** (passes; TT +211.0, FF +310.7 ps); the 20 ps margin kept for B0 is not reached (r18: +6.1 ps; r15: -93.7 ps, 322 endpoints; r13: -175.2 ps; r10: -263.9 ps) | r20, r18, r15 |
| clk_core, B0, setup at SS, by ECO rounds within 2,000 touched instances | 1.0 GHz, >= 0 at sign-off, SLVT <= 25% | round 1 on r15's final layout with the clock tree held, routed: sign-off **+4.7 ps** at 1.0 GHz (setup passes at every corner), 542 touched, 0.458% SLVT, frozen check passes; SIGNOFF OPEN on hold (-15.0 ps, m_lat_ready to the egress queue behind A0's slow clock buffer clkfree_24), port skew, clock-pin slew, slew and the rtl check's draw (open; the first round, with 19 clock buffers swapped, had -69.0 ps) | B0 round 1 |
| Replicated structures at 1.0 GHz after placement (R9) | >= 100 ps each | MAC lanes 114.7 ps, CDF comparators 124.4 ps, thresholds 248.0 ps | r07 |
| Sustained rate, full 4 x 8 tiles | >= 0.99 latents per cycle | 1.0000 | bench, workload run |
| Hyper-synthesis cycles per bank, full tiles | <= 2,048 | 1,956 max, 1,599 mean | make hsyn-rate |
| Standard cells | about 48,000 (limit file: 96,000 planned, synthesis up to 1.5 times) | 98,396 at synthesis (RTL of 861e2e0), 97,974 with the registered enables (5dd985a), 99,302 in r13's final layout by sign-off's count; the statement of work's estimate of about 48,000 is exceeded about twofold, mostly by registers and the selection in front of them (the hyper-synthesis alone has 61,186 cells); the specification plans the frozen netlist's count, by unit in its section Size | r10, r13, r14 |
| MAC_COUNT | 32 planned, 24 to 40 by the cell-count rule | 32, the only value the schedule supports; derived from it, the worst bank would take 2,103 cycles at 28 lanes and 2,300 at 24 against 2,048, so 32 is the value nearest the planned size at the rate | make hsyn-lanes |
| Utilization (cells + macros over core) | 52% | 51.60% placed (r10); 53.9% on r15's final layout (sign-off) | r10, r15 |
| Outline | 4:1 strip | core 552.96 x 138.24 um, die 557.28 x 142.56 um (79,446 um2), declared at RTL freeze | r10 |
| Pins, macro orientation, keep-outs, layers | west ingress and clocks, south egress; M2 to M7 signals | floorplan check passes (parameter-map pairs share a 30 um channel, see Status); pins at least 1 um apart, the south pins on M7 in bit order (commit e30fc07; r11 had them packed into 6.5 um) | r10, r12 |
| SLVT share | <= 20% (A0), <= 25% (B0) | A0: 1.03% (1,088 of 106,051 cells, the final layout's floorplan check on run r20; the ECO stage's Vt swaps; r18: 1.04%); B0 round 1 on r15's layout: 0.458% | r20, B0 round 1 |
| Scan | 12 chains within 5% | 12 chains of 1,323 or 1,324 flops, shift through each passes, in CI (`make placed-checks`) | r10 |
| Clock tree, clk_core (R8) | balanced from the root, gate outputs within 20 ps, port registers within 50 ps, about 300 ps insertion | designed distribution (trunk and equal binary tree to eight taps, builder below the taps only). On r15's final layout, the project's clock report with its extraction read back, at SS (TT, FF): mean insertion 740.4 ps (566.3, 461.7), all clock pins within 320.9 ps, gate outputs over 291.0 ps (open), port-path registers within 36.7 ps of the report's mean (met), worst clock-pin slew 66.5 ps at TT (open). Sign-off on the same layout: port skew 72.2 ps at SS with 9 of 263 over 52.1 ps, 66.5 ps of clock-pin slew at TT on 70 pins. Sign-off on r18's layout, whose ECO stage upsized the nine slow ungated-group buffers and delayed early chain ends: clock-pin slew 49.9 ps at TT (passes), port skew 71.2 ps at SS with 6 over. Sign-off on r20's layout, whose ECO stage delays every port register more than 45 ps early: **port skew 41.8 ps at SS** (0 of 263 over, passes), clock-pin slew 48.8 ps at TT (passes); the project's clock report on it: insertion 737.0 ps at SS (563.4, 458.9), gate outputs over 292.0 ps (open), port-path registers within 37.0 ps (met), a macro clock pin at 66.3 ps of slew at TT (open) | r15, r18, r20 |
| Macro clocks (R10) | about 40 ps ahead of their registers | 4 of 20 within 20 to 60 ps ahead at SS, 10 at TT, 12 at FF, extracted wires, on r15's and r20's final layouts (open) | r15, r20 |
| Hold, both corners, both modes | >= 0 | sign-off of r20: **passes at SS and TT**; -6.9 ps at FF on 7 endpoints in two of u_hsyn's accumulators, in func and shift (open; r18: -27.1 ps at SS from scan_in[10], which r20 mends; r15: -8.6 ps from m_lat_ready; r10: -314.2 ps func, -80.6 ps shift) | r20, r18, r15 |
| Four-state reset check | no control output unknown after reset | all five known from cycle 24, no listed miss | r10 (placement) |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (default draw; survivors: the FIFO write enable held high and a constant in the parser's `state != PAD`, see the specification, section Known limits) | signoff mutants on cec4304, CI |
| Coverage | 90% of lines and branches | passes, in CI | signoff coverage, CI |
| Global and detailed routing, GDS, sign-off | no overflow; clean DRC; SIGNOFF PASS | r20: the first global route and detailed route of r15 (5 overflows in the first global route, detailed route clean), one ECO round routed clean after 5 iterations (the whole block routed again on its guides), GDS streamed; whole sign-off run: SIGNOFF FAIL, 24 checks pass (drc, lvs, ir at 2.89% among them), clocks fails only on its stale pending row (every clock item passes; the row is now removed), rtl, slack (hold at FF) and electrical open (see Status) | r20 |

Figures that rest on the macros' typical-only Liberty views are estimates.

## Status

The block is **not signed off**. The latest whole `signoff run signoff/moissanite_hpd.toml --record`,
on run r20's final layout (flow of commit ef50c7e to detailed routing, ECO stage of commit e302982,
registered-enable RTL of 5dd985a; in both modes at every corner), ended **SIGNOFF FAIL**: 24 checks
pass (lock, size, design, structure, bench, coverage, mutants, equiv, grid, gatesim, drc, lvs,
crossings, power, parasitics, corners, placement, ir, macros, constrained, sdc, exceptions, routing,
goals); clocks failed only because its pending row had nothing left under it (every clock item
passes: port skew 41.8 ps at SS with none of 263 registers over 52.1 ps, clock-pin slew 48.8 ps at
TT), and that row is removed; rtl, slack and electrical stay open, each on a row of
`signoff/pending` with its figure and cause. **Setup passes at every corner** (+1.8 ps at SS at
960 MHz) and **hold passes at SS and TT**; hold misses at FF by 6.9 ps on 7 endpoints in two of
`u_hsyn`'s accumulators, whose launch and capture taps stand far apart at FF. Also open: 486 slew
violations and one capacitance violation at SS; 433 registers not proved by the rtl check. 122.2 mW
at TT (an estimate: the macros have typical-only views), a static drop of 2.89% (20.2 mV),
1,235,040 um of wire, 1.03% SLVT (`runs/signoff.csv`, `runs/r20_hold_upstream.rst`).

Run r20's ECO stage answers run r18's sign-off: it delays every port register (341, found by a walk
through logic from the ports) that is more than 45 ps early, where r18 delayed only the scan chains'
ends; it reads the functional constraints again on the extraction, so that the port budgets'
reference pins are chosen as sign-off chooses them (r18's hold repair, with the references chosen at
load, missed `scan_in[10]` to `u_fdec/cdf_low[13]`); it sizes below the 20 ps margin after the clock
fixes; and it mends what hold repair leaves with a delay cell in front of the first pin back along
each path that has 60 ps of setup, away from endpoints whose setup paths leave no room. Run r19
(`runs/r19_port_registers.rst`) was three tries of these changes, each stopped before its route
ended. Run r18's sign-off (`runs/r18_swaps_before_route.rst`) was SIGNOFF OPEN with setup at
+6.1 ps, hold at -27.1 ps and port skew at 71.2 ps.

Run r15 took the registered-enable RTL through the whole flow with the clock tree's tap drivers
held where the top tree places them: placement -2.75 ps, the tree's repair -8.51 ps, the global
route after repair -92.75 ps, detailed route clean after 8 iterations, -126.4 ps on the extracted
wires, and one ECO round to -93.7 ps. The ECO round's routing needed three tries: routing only the
touched nets stopped on DRT-1231 (a pin without access point on an untouched scan-enable net), and
routing again in the same session after destroying that net stalled at 7,082 violations; the ECO
stage now destroys every signal net's wires after the incremental global route and routes the whole
block again on its guides, which was clean after 6 iterations in 49 minutes.

Run r16 (`runs/r16_eco_fixes.rst`) repeated run r15's ECO stage with fixes aimed at the causes read
from r15's sign-off (slow ungated-group clock buffers upsized, early scan-chain ends delayed, 559
detoured nets split); its incremental global route stopped with GRT-0183 and no layout came from it.

Runs r17 and r18 changed the ECO stage to swap Vt first, SLVT included (A0 may hold 20%), with the
clock tree held, in passes each judged again on the extraction: in a dry run one pass claimed +20.0 ps
on its placement estimates where the extraction read -80.0 ps. Run r17 (`runs/r17_slvt_swaps.rst`)
reached -0.8 ps before routing and -464.7 ps after it: its slew fix had upsized 419 buffers, which
legalization moved, and the incremental global route gave 3,548 nets new guides, one of them routed
583.5 um over a 78 um bounding box. Its sign-off run was stopped. Run r18
(`runs/r18_swaps_before_route.rst`, commit 4357da5) makes the swaps before the incremental global
route starts, so that swapped cells keep their guides, swaps slow nets' drivers to SLVT instead of
upsizing them, then applies the clock fixes and repairs hold keeping 10 ps of setup: +20.3 ps after
four Vt passes on the extraction, and **-4.3 ps setup, -5.7 ps hold and TNS -7.7 ps** on the stage's
own extraction after the whole block's reroute (detailed route clean after 9 iterations).
Its sign-off is summarized above.

B0: round 1 with the clock tree held was routed and signed off whole on run r15's final layout
(`runs/b0_round1.rst`): setup **passes at 1.0 GHz (+4.7 ps at SS)** with 542 of the 2,000 instances
it may touch and 0.458% SLVT, and the frozen check passes; it ends **SIGNOFF OPEN** on hold (-15.0 ps,
the m_lat_ready paths behind A0's slow clock buffer `clkfree_24`, which B0 may not change and r18
upsizes), port skew 70.8 ps, clock-pin slew 67.1 ps, 678 slew pins and the rtl check's draw. B0's views
were written and read back on that layout (`make b0-views`). On run r20's layout the round, which now swaps Vt in
passes as A0's stage does and keeps 10 ps of setup in hold repair, has only had a dry run (estimates at
1.0 GHz, commit e302982): -28.4 ps at the start, +10.1 ps after 98 swaps, hold +10.0 ps after 40 hold
buffers with setup kept at +10.1 ps, 192 touched (`runs/b0_round1.rst`); it has not been routed or
signed off there. Each round's whole sign-off run is now recorded, and the last round's is B0's
(`make b0-signoff-run` runs no second one). Release 1.0 is not tagged.

The clock gates' enables are registered in the RTL (commit 5dd985a, run r14,
`runs/r14_registered_enables.rst`): each of five unit gates takes its enable from a flop that
loads the unit's clk_en and a wake term from the senders' next states, with an assertion that the
flop covers clk_en in every cycle. Bench, mutants, coverage and the hyper-synthesis rate are
unchanged. The figures of runs r13 and earlier come from the RTL of 861e2e0.

Run r12 (no detailed route, `runs/r12_clock_distribution.rst`) replaced
the tree builder's clk_core tree with a designed distribution
(`flow/cts.tcl`): a trunk from the west pin along the middle channel and a
binary tree of equal branches to eight taps, the builder only below each
tap, the unit gates and their clones (within 30 um) driving their registers
directly, the ungated registers behind one matched buffer per group, nested
gates behind early-fed parent copies, and the taps padded to the latest. The
per-group port-register feeds are gone. The pins were spread at
least 1 um apart (the south pins were packed into 6.5 um). Its insertion
with placement wires was 663.7 ps at SS; on run r15's extracted wires the
same kind of tree has 740.4 ps.

Settled in this round: the lockup latch's two exceptions are written
`-through` the latch's output `-to clk_core`, which the exceptions check
matches (its path search finds no path for `-from` a clock with `-through` a
latch output; `runs/lockup_exception.rst`), and `signoff --early` passes
exceptions on the global route as on the placement. The rtl check's
misses were diagnosed on run r13 (`runs/rtl_check_diagnosis.rst`): no register differs
in function, and the three registers reported as differing outright were
proved equal to the RTL by the project's own miter; the check proves every
register up to the placement and fails from scan stitching on, for a reason
not yet found. On run r15's layout 1,211 more registers, all reading `u_parser.cfg_beat`, failed
only through the check's random draw: alone with `--seed 2` it leaves the same 434
(`runs/r15_rtl_check.rst`), and the first B0 round's sign-off run also gave 434. The size and `MAC_COUNT` rows are settled in the
specification (sections Size and Lane count and rate). The two surviving
control mutants are killed by specified outcomes for two malformed inputs.
`.ci/run` runs its independent parts side by side (`make -j 6`). On a clean
clone under `env -i` with an empty HOME it passed at commit a42a69d in 3,115 s (and at d0275f1 in
3,230 s). Under `env -i`, the commits before a324456 stopped at synthesis or the floorplan for
want of FLOW_HOME, which `flow/flow.mk` now sets and exports, and one run at a324456 stopped on two
synthesis runs started together under `make -j`, which now runs with one job.
Its critical path is synthesis (about 7 minutes) and the
timing-driven global placement (about 21 minutes, mostly on one core), so it
does not reach the 20 minutes aimed at.

**RTL freeze** was declared at commit 861e2e0. The one change since, the
registered clock-gate enables of commit 5dd985a, has runs r12 and r13 as its
reason and reran the bench, mutants and coverage; a later change again needs a
reason from a report, a review or a failing test. The die outline that the plan's 52% utilization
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
- Run on run r20's layout: the timing ECO stage (`flow/eco.tcl`: Vt swaps to
  SLVT in passes on the extracted wires before the incremental global route,
  then the clock fixes, repair and hold repair, legalization of new and resized
  cells only, the whole block routed again on its guides; one round) and a whole
  sign-off run, the hand-off views and their check (`make views`, one session a
  corner) and the project's own checks and their self-test.
- Run on run r15's final layout: B0's round 1 (`eco/round1.tcl`), routed
  and signed off whole with B0's configuration (`signoff/moissanite_hpd_b0.toml`,
  setup passes at 1.0 GHz), and B0's views (`make b0-views`). Since then the
  round swaps Vt in passes; on run r20's layout it has had a dry run only.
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
644f39e for its tree r12d (r12e at fd6256a). Run r13 is at commit 26ff109
(RTL of 861e2e0, the ECO stage's margin of commit 05c065b), run r14 at
commit 5dd985a (scripts of 26ff109) and run r15 at commit ef50c7e to
detailed routing (RTL of 5dd985a), its ECO round routed by commit 150f946. Runs r18 and r20 are
run r15's detailed route with the ECO stages of commits 4357da5 and e302982; B0's dry run on run r20's
layout is at commit e302982.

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
| `make eco` | timing ECO on the routed database (`ECO_ROUNDS=N`, default 1; 0 extracts and reports only; `ECO_SPLITS=1` splits slow nets instead of swapping their drivers to SLVT) |
| `make gds` | the ECO, fill, final database and the streamed GDS |
| `make signoff` | GDS, pictures, timing views, the project's own checks, their self-test and the whole `signoff run` with `--record` |
| `make own-checks` | floorplan and layer check on the final layout, shift and reset checks on the final netlist, clock reports at both corners |
| `make selftest` | shows each own check failing on a bad input |
| `make views` | hand-off views of A0: GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist and each mode's SDC, read back against the ports |
| `make b0` | B0 from A0's final database by the ECO rounds under `eco/` |
| `make b0-views` | B0's hand-off views, as `make views` writes A0's, from B0's final layout and constraints |
| `make hsyn-lanes` | cycles per bank derived for 24 and 28 lanes |
| `make cases` | regenerates `tests/cases` from the reference model |

Every stage writes its database under `build/flow` and restarts from the stage
before it.
