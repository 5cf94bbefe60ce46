First routed layout of the full pass
====================================

Run r09: the flow from synthesis on an empty build folder at commit 2731048
(RTL of commit 861e2e0, which resets the ingress queue's last and cut flags),
six threads to placement and scan stitching, eight for the clock tree and
its repair, twelve for global routing and fourteen for detailed routing; the
fill stage at commit d26d96d.

Synthesis and placement
-----------------------

.. code-block:: text

   standard cells at synthesis   98,110 (13,397.8 um2, 15,924 sequential)
   standard cells placed         98,957
   utilization                   51.66%
   worst setup slack, placement  +17.3 ps, TNS 0 (slow corner, 960 MHz)

The four-state reset check on the stitched placement passes with no listed
miss: all five control outputs are known from cycle 24 (release at cycle 16).
The bench (``signoff run --only lock,design,bench``) and the mutants and
coverage checks pass on this RTL.

Clock tree and its repair
-------------------------

``flow/cts.tcl`` as in run r08: 28 unit gates sized to ICGx4, 29 gates of
more than 40 registers cloned into 807 more gates of at most 32 pins, the 20
macro clock pins taken off the tree and fed after it. The tree builder's
latency balancing put 249 delay buffers into clk_core. The repair
(``flow/cts_repair.tcl``) now uses the HB delay cells for hold only.

.. code-block:: text

   setup repair        98 buffers, 1,234 cells resized (850 by Vt)
   hold repair         3,924 cells (HB delay cells and buffers), +1.0% area
   worst setup slack   -127.4 ps, TNS -16.7 ns   (placement wires)
   worst hold slack    +9.9 ps, both corners     (placement wires)

Run r08 needed 7,589 hold buffers for the same repair and ended at -303.7 ps.

Clock report of the repaired tree (``scripts/clock_report.tcl``, placement
wires, one corner a session):

.. code-block:: text

                            slow (SS)            fast (FF)
   clk_core insertion mean  780.2 ps             444.2 ps
   clk_core skew            287.2 ps             173.2 ps
   clk_fab insertion mean   196.2 ps             100.4 ps
   clk_fab skew             28.3 ps              11.9 ps
   unit gate outputs        728 within 292.5 ps  728 within 146.7 ps   (limit 20 ps)
   port-path registers      10 of 325 over 50 ps, worst 81.0 ps (SS); 7, worst 55.3 ps (FF)
   macro clocks             6 of 20 (SS) and 3 of 20 (FF) within 20 to 60 ps ahead

The worst setup paths still end on the enables of the cloned clock gates. One
of them (read on the trial database of the previous RTL) shows the cause: the
launching register of the ungated branch sits behind a chain of 17 of the
tree builder's delay buffers (842 ps), while the parser's cloned gate is
clocked at 472 ps, so the one-cycle enable path loses about 370 ps to the
tree before its own 800 ps of logic and 220 ps of enable buffering.

Global route
------------

``flow/global_route.tcl``, M2 to M7 for signals, M4 to M7 for clocks, layer
adjustment 0.25, 15 extra iterations, overflow allowed. Runtime 10.8 minutes.

.. code-block:: text

   overflow after the extra iterations   184 (M4 77, M6 89, M2 11, M3 3, M5 2, M7 2)
   overflowed cells in the report        158, of which 180 of 181 overflow on u_pmap read-data nets
   wirelength                            1,592,541 um
   worst setup slack                     -418.9 ps, TNS -267.5 ns (global-route parasitics)
   worst hold slack                      -186.9 ps, 1,312 endpoints violated (fast corner)

Trial routes of the placed database (before the tree) and of the repaired
tree with the clock nets' non-default rules removed gave 278 and 352
overflow, almost all at the same spots: where the parameter-map macros' read
data leave their shared pin channel on the south edge. The overflow is
therefore the floorplan's and not the tree's.

The worst hold path at global route shows the ungated branch's leaf buffer
``clkbuf_leaf_0_clk_core_regs`` at 233.7 ps (FF) on its routed wire, against
tens of picoseconds with placement wires: the capture clock of
``u_ldec/u_egress/remaining[11]`` arrives 280 ps after the launch clock of
the gated ``u_ldec/tile_banks[3]``. Timing repair on routed parasitics was not
run (see the stage's comment); it is the next step, as an ECO.

.. image:: r09_global_route.png
   :width: 100%

Standard cells blue, clock cells green, hold cells red, macros grey, pin
channels (soft blockages) orange.

.. image:: r09_congestion.png
   :width: 100%

The congestion map (``flow/congestion.py``, guide demand over track
capacity, power and blockages not counted) is hottest in the middle channel
between the north and south macro rows, around the MAC array and above the
parameter-map channel, while the east end of the core is lightly used.

Detailed route, fill and GDS
----------------------------

``make route ROUTE_END_ITER=2`` at fourteen threads: the router's iterations
0 to 2, 1 hour 39 minutes, memory peak 43 GB. A first attempt with the
default 64 iterations was stopped after its first iteration, since it could
not end in the time left.

.. code-block:: text

   violations after iteration 0   48,698   (28 minutes)
   violations after iteration 1    8,413   (42 minutes)
   violations after iteration 2    5,951   (29 minutes)
     end-of-line keep-out 2,558, metal spacing 1,514, shorts 728,
     end-of-line spacing 603, recheck 285, cut spacing 241, cut shorts 22
   wirelength                    1,321,853 um, 1,441,947 vias

``flow/finish.tcl`` then placed RVT and LVT fillers (it had stopped on the
LVT rows with RVT fillers only), and ``make gds`` streamed the GDS with the
flow scripts' KLayout merge (the macros have no layout and stay black boxes).

.. image:: r09_final.png
   :width: 100%

The streamed GDS of run r09, in the platform's layer colours.

Whole sign-off run
------------------

``signoff run signoff/moissanite_hpd.toml --record`` on the routed database
and the streamed GDS, both modes at every corner, about 75 minutes:
**SIGNOFF FAIL**. Passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, structure, crossings, placement, macros, grid, parasitics,
corners, power, exceptions, goals. Failed: rtl, routing, ir, drc, lvs,
slack, clocks, electrical, sdc, constrained (verdict lines in
``r09_signoff_summary.txt``, figures in ``signoff.csv``, each failure a row
of ``signoff/pending``).

.. code-block:: text

   setup, func, SS     -561.4 ps   2,157 of 36,047 endpoints
   hold, func, FF      -162.8 ps   1,289 endpoints
   hold, shift, SS     -878.3 ps   11,385 of 52,770 endpoints
   port skew, func SS  232.5 ps    (limit 52.1 ps)
   IR drop, VSS        3.36 %      (limit 3 %)
   power               132.5 mW
   wire                1,321,853 um

The project's own checks on the final layout (``make own-checks``,
``make selftest``): floorplan, layers, utilization (51.8%), SLVT share (0%),
the shift through all twelve chains and the four-state reset check pass;
the clock report fails at both corners (final layout, extracted wires:
clk_core insertion 498.6 ps mean and 245.6 ps skew at SS, 274.8 and
130.2 ps at FF; gate outputs over 238.9 and 121.1 ps; 5 and 8 of 20 macro
clocks within 20 to 60 ps ahead; port-path registers 9 over 50 ps at SS,
none at FF). Every self-test case fails on its bad input.
