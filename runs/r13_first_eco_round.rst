A routed r12d layout, its first ECO round and a sign-off run
============================================================

Run r13: the flow of run r12d rebuilt from synthesis on a new machine,
routed, repaired once by the ECO stage on its extracted wires, streamed, and
signed off whole. The RTL is that of commit 861e2e0; the scripts are those of
commit 26ff109 (the tree script's clean-up there gives a byte-identical tree
database, checked by building the tree with both scripts at ten threads on
the same placement), with the ECO stage's setup margin at 20 ps (commit
05c065b). Thread counts: eight to scan stitching, ten for the tree and its
repair, twelve for the global route, fourteen for detailed routing and the
ECO stage.

Reproduction
------------

Every figure up to the global route equals run r12d's: +21.20 ps after
placement's repair; -37.19 ps (TNS -1,093.2 ps) and +7.61 ps with 538 hold
buffers after the tree's repair; on the global route -185.09 ps before and
-175.48 ps (TNS -71,942.8 ps), hold -5.55 ps, after two repair rounds. The
flow is therefore deterministic at a fixed thread count across machines.

Detailed route
--------------

``flow/detail_route.tcl`` at fourteen threads: clean after iteration 4, in
49 minutes (run r10: 7 iterations, about 2 hours), with a memory peak of
about 41.5 GB.

.. code-block:: text

   violations after iterations 0 to 4   39,152   5,730   3,948   166   0
   wirelength                          1,207,839 um, 1,278,490 vias

The timing ECO stage
--------------------

``flow/eco.tcl`` with one round, the first that has completed. It extracts
the routed wires with the kit's rules in a session of its own, repairs slew,
then setup to a 20 ps margin, then hold, legalizes only the new and resized
cells, routes their nets again, and extracts once more.

.. code-block:: text

   on the extracted wires, before repair   setup -195.29 ps, TNS -83,192.4 ps, hold -12.16 ps
   repair_design                           308 slew violations: 46 buffers, 18 resized
   setup repair                            1,352 endpoints: 43 buffers, 315 resized (129 by Vt), 37 pin swaps, 3 clones
   hold repair                             44 endpoints: 36 hold buffers
   cells new or resized                    330; 711 nets routed again
   incremental detailed route              clean after iteration 6 (5,377, 337, 197, 9, 1, 1, 0), about 40 minutes
   after the ECO                           setup -175.19 ps, TNS -71,224.7 ps, hold -1.65 ps

Setup stays limited by the clock gates' enables, as on the global route; the
repair stopped at -175 ps. About 320 pins still break the slew limit, 271 of
them in u_pmap.

While the ECO stage routed, a trial on another netlist ran beside it and was
ended by the kernel for want of memory (as intended, its processes had the
higher OOM score); the ECO stage needs about 42 GB and must run alone.

Final layout
------------

.. image:: r13_final.png
   :width: 100%

The project's own checks on the final layout (``make own-checks``, four
threads): the floorplan and layer check passes (utilization 51.8%, SLVT 0%),
the shift through all 12 chains and the four-state reset check pass, and the
views are written and read back against the ports at SS, TT and FF. The
clock report (extracted wires, one corner a session; the TT and FF reports
were run by hand after the SS report failed and stopped the make target):

.. list-table::
   :header-rows: 1

   * - clk_core
     - SS
     - TT
     - FF
     - Target
   * - Insertion, mean (min to max)
     - 340.7 ps (271.4 to 407.8)
     - 238.8 ps (192.6 to 283.2)
     - 181.6 ps (148.4 to 213.3)
     - about 300 ps at SS
   * - All clock pins, spread
     - 136.3 ps
     - 90.5 ps
     - 64.8 ps
     - reported
   * - Gate outputs that clock registers, spread
     - 123.4 ps
     - 85.5 ps
     - 64.2 ps
     - 20 ps
   * - Port-path registers, worst from the mean
     - 24.8 ps
     - 14.3 ps
     - 8.6 ps
     - 50 ps
   * - Macro clock pins 20 to 60 ps ahead
     - 9 of 20
     - 17 of 20
     - 14 of 20
     - 20 of 20
   * - Worst clock-pin slew
     - 91.2 ps
     - 59.5 ps
     - 43.9 ps
     - 60 ps at TT

These figures were measured without wires. ``extract_parasitics`` fills the
database but does not annotate the timer, so the report timed every net with
its pin loads only: 110,418 drivers were unannotated, and the 1,221 clock-tree
nets carried 0 fF of wire where sign-off's SPEF gives them 5,508 fF. Sign-off
put the port registers' mean arrival at 599 ps at SS and found 65 of 262 port
registers more than 52.1 ps from it, and 100.05 ps of clock-pin slew at TT, so
the two seemed to disagree.

The clock report now writes the extraction to a SPEF and reads it back, and it
exits with code 2 when a register clock net still has no wire load (1,029 nets
in the old order). Run again on this database, its SS and TT reports are line
for line those obtained by reading sign-off's own SPEF instead:

.. list-table::
   :header-rows: 1

   * - clk_core, wires read back
     - SS
     - TT
     - FF
     - Target
   * - Insertion, mean (min to max)
     - 652.3 ps (534.8 to 828.0)
     - 500.6 ps (414.4 to 644.4)
     - 412.3 ps (345.4 to 540.1)
     - about 300 ps at SS
   * - All clock pins, spread
     - 293.2 ps
     - 230.1 ps
     - 194.7 ps
     - reported
   * - Gate outputs that clock registers, spread
     - 290.1 ps
     - 228.2 ps
     - 192.9 ps
     - 20 ps
   * - Port-path registers, worst from the mean
     - 63.7 ps (66 outside)
     - 55.9 ps (51 outside)
     - 50.7 ps (13 outside)
     - 50 ps
   * - Macro clock pins 20 to 60 ps ahead
     - 4 of 20
     - 11 of 20
     - 9 of 20
     - 20 of 20
   * - Worst clock-pin slew
     - 156.2 ps
     - 100.0 ps
     - 71.3 ps
     - 60 ps at TT

The slew now matches sign-off's at the same pin
(``u_ldec/u_egress/queue_data[0][17]``). The midway between the early and the
late arrival of each register equals sign-off's latency at every one of the
15,652 clk_core pins, at SS and at TT.

The port figures that still differ do so by definition. The report takes the
late rising arrival, which carries the SDC's late derate of 1.05, where
sign-off takes the midway of early and late (mean 652.3 against 599.1 ps at
SS). The report leaves the scan ports out, where sign-off also counts the 23
registers at the ends of the scan chains. Sign-off's worst port register at SS
and TT (``u_ingress/queue_data[2][46]``, at ``scan_out[4]``) is one of them.
The report's window is B0's 50 ps, sign-off's 5% of the 1,041.7 ps period
(52.1 ps). With sign-off's measure, the report's 239 clk_core registers are
54.2 ps from the mean at SS (50 over 52.1 ps) and 47.5 ps at TT (none over).

The report's register set was listed in its TT session only (326 registers,
325 at SS) and serves for both corners above. FF was not compared pin by pin. Sign-off's copy of the SEQ library, which it reads in place of the
kit's, was not opened; the per-pin match shows that it does not change the
clock arrivals.

Sign-off
--------

``make signoff-run`` (``signoff run signoff/moissanite_hpd.toml --record``,
both modes at every corner, all cores, 81 minutes, 15.3 GB peak):
**SIGNOFF OPEN**, not signed off. 24 checks pass (lock, size, design,
structure, bench, coverage, crossings, mutants, equiv, placement, grid,
gatesim, lvs, power, parasitics, corners, drc, exceptions, constrained, sdc,
macros, ir, routing, goals); rtl, slack, clocks and electrical stay open on
their pending rows.

.. code-block:: text

   setup, func, SS       -175.2 ps, 784 of 36,248 endpoints, 61.68 ns in all
                         (worst u_pmap/pm_bank_ready[0] to u_gate_hsyn/u_icg_clone_43/ENA); TT and FF pass
   hold, func and shift  -3.97 ps at FF, one endpoint (scan_in[1] to u_hsyn/z_q[71]/SI)
   port-register skew    68.8 ps at SS (65 of 262 over 52.1 ps), 54.1 ps at TT (2 over); FF passes
   clock-pin slew        100.05 ps at TT on 9 of 15,892 pins (limit 60)
   slew                  322 pins over 0.32 ns at SS, 89 at TT, 45 at FF (worst 0.548 ns in u_pmap)
   rtl                   434 of 15,863 registers and 26 macro inputs not proved (as diagnosed before)
   power                 120.5 mW; wire 1,204,400 um

Against run r10's sign-off run, setup improved from -263.9 to -175.2 ps,
func hold from -314.2 to -4.0 ps, shift hold from -80.6 to -4.0 ps, port
skew from 226.6 to 68.8 ps and the clock-pin slew from 596 to 100 ps, and
the pulse-width misses are gone. The figures are in ``runs/signoff.csv``.

B0's first round on this layout
-------------------------------

``eco/round1.tcl`` was run by hand on this final database, reading A0's
sign-off extraction. At 1.0 GHz the layout starts at -216.89 ps (TNS
-103.2 ns).

.. code-block:: text

   start                          -216.89 ps, TNS -103.2 ns, hold -1.65 ps
   after the Vt swaps (649)       -113.60 ps, TNS -17.4 ns
   after sizing and buffering     -91.44 ps, TNS -17.0 ns
   after hold repair              -91.44 ps, TNS -17.0 ns, hold -1.65 ps
   legalized in their rows        263 cells new, resized or reconnected, 3 without room in their row
   touched since A0               66 added, 674 resized, 9 moved: 749 of 2,000
   nets to route again            819

Two faults stopped the first tries and are mended in the script:

- With the fillers taken out after the parasitics were read, the repair
  stopped at once with an inconsistent parasitics state (EST-0104). The
  round now takes the fillers out first.
- After the Vt swaps, repair_design stopped with RSZ-0074 (a global route
  that reaches only one of the two pins of ``u_parser/_1082_``). Read
  afresh (placement estimates, then the extraction), the parasitics let it
  run; a scratch session showed the fault and the cure on the same database,
  and the round now reads them again after the swaps.

The round's detailed route was then ended by the kernel for want of memory
(44 GB, beside a CI run), so B0 has no routed layout, GDS or sign-off run
yet. The figures above are the repair's estimates before routing.

What is open
------------

- Setup on the routed layout is still the clock gates' enables; run r14
  takes them through the RTL.
- The ECO round leaves about 320 slew violations (271 in u_pmap) that its
  repair_design does not remove.
- B0's round 1 has not been routed; it needs the machine to itself.
- With its wires read back, the own clock report fails on the port-path
  registers and on the clock-pin slew, as sign-off does (above).
