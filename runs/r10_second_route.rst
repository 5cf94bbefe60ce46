Second routed layout: names, pin channel, port clocks
=====================================================

Run r10: the flow from synthesis on the build folder of the previous runs
(every stage redone, since each one's inputs changed), at commit 62e9c64 for
synthesis to global routing (RTL of commit 861e2e0, unchanged), eight
threads to scan stitching, twelve for the clock tree, its repair and global
routing, fourteen for detailed routing.

What changed against run r09, each for a failure that run r09 showed:

- synthesis maps register arrays word by word, so that their flops keep the
  RTL's ``array[word][bit]`` names (the rtl check had 706 RTL registers
  without a partner);
- the parameter-map pairs share a 30 um pin channel instead of 12 um (180 of
  the 184 global-route overflows were on their read-data nets);
- the ingress FIFO macro has a denser M5 grid of its own (VSS drop 3.36% at
  the macro);
- each scan_in port has an input buffer, the scan ports are constrained in
  func, and scan_en is timed against each domain's own clock for hold;
- the registers on port paths are fed near their clock's mean arrival (all
  239 were more than 52 ps from it at sign-off).

Synthesis and placement
-----------------------

.. code-block:: text

   standard cells at synthesis   98,396 (13,427.4 um2, 15,920 sequential)
   standard cells placed         98,409
   utilization                   51.60%   (core 552.96 x 138.24 um)
   worst setup slack, placement  +17.8 ps, TNS 0 (slow corner, 960 MHz)

``make placed-checks``: the shift through all twelve chains (1,323 or 1,324
flops each) and the four-state reset check (all five control outputs known
from cycle 24) pass. ``signoff --early`` on the placement passes (lock,
placement, exceptions, constrained, sdc); a first version of the shift
SDC, which dropped the other domain's scan_en reference with a full false
path, failed constrained, since a crossing must keep a bound.

A probe of the rtl check alone (``signoff run --only rtl`` with a copy of
the configuration that points at the stitched placement) left 434 of 15,848
registers and 6 macro inputs unproved, against 1,828 and 47 in run r09's
sign-off run; see ``signoff/pending``.

Clock tree and its repair
-------------------------

As in run r09 (807 cloned gates, 255 delay buffers from the tree builder's
latency balancing), with the port-register feeds added: 323 registers on
port paths in 46 groups, each behind a buffer fed from its branch's point
nearest the mean arrival; with placement wires, 36 groups lie within 52 ps
of the mean and the worst is 79.5 ps after it. Macro clocks: 5 of 20 within
20 to 60 ps ahead.

A first repair run started at -1,336 ps on 17,589 scan-enable pins, since
the flow then timed scan_en's setup against the functional period; it was
stopped, and the flow now times scan_en for hold only.

.. code-block:: text

   setup repair        60 buffers, 1,921 cells resized (1,684 by Vt), 5 cloned
   hold repair         3,546 endpoints found, -183.8 ps -> -13.9 ps, +1.0% area
   cells after repair  108,291
   worst setup slack   -144.0 ps, TNS -20.2 ns   (placement wires)
   worst hold slack    -14.2 ps                  (placement wires)

Global route
------------

Same settings as run r09. No overflow after 13 extra iterations (r09: 184
after 15).

.. code-block:: text

   overflow            0
   wirelength          1,443,361 um   (r09: 1,592,541)
   worst setup slack   -239.8 ps, TNS -181.8 ns   (global-route parasitics; r09 -418.9 ps)
   worst hold slack    -98.4 ps                   (r09 -186.9 ps)

.. image:: r10_congestion.png
   :width: 100%

The parameter-map channels are no longer hot; the hottest part of the map
is now the middle channel above the second parameter-map pair.

Detailed route
--------------

``make route`` with the default 64 iterations at fourteen threads: clean
after iteration 7, in about 2 hours (memory peak 42.4 GB).

.. code-block:: text

   violations after iteration 0   41,529   (27 minutes; r09 48,698)
   violations after iteration 1    6,027   (44 minutes; r09 8,413)
   violations after iteration 2    4,119   (r09 5,951, where r09 stopped)
   violations after iteration 3      147
   violations after iteration 4        7
   violations after iterations 5, 6    5
   violations after iteration 7        0
   wirelength                    1,217,122 um, 1,300,839 vias

Timing ECO and the final layout
-------------------------------

The final layout of this run was made with ``make gds ECO_ROUNDS=0``: the ECO
stage extracted the routed wires (OpenRCX, the kit's rules, read for both
corners) and reported, with no repair, since a repair round needs the
detailed router's 40 GB and could not run beside the sign-off run. On those
wires:

.. code-block:: text

   worst setup slack   -263.9 ps, TNS -153.1 ns   (SS)
   worst hold slack    -103.7 ps
   slew violations     1,058 (u_pmap 373, u_hsyn 338, u_sq 129, u_parser 84,
                       u_fdec 49, the cloned gates' test-enable trees 23, others 11)
   capacitance         4

A trial of one repair round (``ECO_ROUNDS=1``, in a scratch copy of the
routed database, eight threads) brought setup to -94.7 ps (TNS -1.7 ns, 72
endpoints) with 853 cells resized, 36 cloned and 3 buffers, and hold to
-53.7 ps with 6 hold cells (445 endpoints at the start), then had 2,770
nets to route again; its detailed route was ended by the kernel for want
of memory while the sign-off run and a CI run shared the machine. So the
repair's figures are estimates before routing, and the round has not yet
completed.

Fill, the final database and the GDS streamed as in run r09.

.. image:: r10_final.png
   :width: 100%

The project's own checks on the final layout (``make own-checks``, the fast
clock report run on its own after the slow one failed):

.. code-block:: text

   floorplan and layers      pass (utilization 51.8%, SLVT 0%, signals on M2 to M7)
   shift through 12 chains   pass
   four-state reset check    pass (all five known from cycle 24)
                              slow (SS)               fast (FF)
   clk_core insertion mean    492.0 ps                268.6 ps      (r09 498.6, 274.8)
   clk_core skew              194.4 ps                104.4 ps      (r09 245.6, 130.2)
   unit gate outputs          729 within 252.8 ps     within 124.9 ps   (limit 20 ps)
   port-path registers        146 of 324 over 50 ps,  3 over, worst -50.9 ps
                              worst -95.5 ps
   macro clocks in 20-60 ps   14 of 20                13 of 20       (r09 5 and 8)

The port-path registers were fed near the mean by placement-wire estimates;
on the extracted wires the egress group comes 51 to 96 ps early at SS. The
clock report now finds every port-path register through its pin (324,
where the earlier version silently skipped the ones whose names have
brackets).

Whole sign-off run
------------------

``signoff run signoff/moissanite_hpd.toml --record`` on the final layout
above (six cores, beside a CI run, 80 minutes): **SIGNOFF FAIL**. Passed:
lock, size, design, structure, bench, coverage, equiv, grid, power,
placement, gatesim, mutants, crossings, parasitics, corners, exceptions,
macros, goals. ir, sdc and constrained failed only because their pending rows
had nothing left under them (the rows are now removed): the VSS drop, the
scan-port budgets and the scan-port constraints pass. Open: rtl, routing,
drc, lvs, slack, clocks, electrical (verdict lines in
``r10_signoff_summary.txt``, figures in ``signoff.csv``).

.. code-block:: text

                       run r10                         run r09
   setup, func, SS     -263.9 ps, 1,914 endpoints      -561.4 ps, 2,157
   setup, func, TT/FF  pass                            -215.3 / -3.8 ps
   hold, func, FF      -130.9 ps, 318 endpoints        -162.8 ps, 1,289
   hold, shift, SS     -80.6 ps, 52 endpoints          -878.3 ps, 11,385
   port skew, func SS  226.6 ps, 95 of 262 over        232.5 ps, 239 of 239
   IR drop             passes                          VSS 3.36%
   LVS                 16 GDS shapes missing           376 shorts
   power               131.2 mW                        132.5 mW
   wire                1,217,122 um                    1,321,853 um

The routing check's note names the cause of most of the layout items: no
wire had a patch, since the ECO stage ran OpenRCX in the same session that
saved the database, and OpenRCX drops the detailed router's patches from the
database it reads. Min_Area (38,140 on M2), corner spacing, V1 enclosure in
the deck and the 16 shapes missing from the GDS follow from that. The
stage now extracts in a session of its own (``flow/extract.tcl``) on a
saved database.

The layout was then rebuilt from the same routed database with that stage
(``make gds ECO_ROUNDS=0`` at commit a65973f) and the whole sign-off run made
again (twelve cores, 67 minutes): **SIGNOFF FAIL**, but only because the
pending rows for routing, drc and lvs had nothing left under them; those
three checks now pass (the deck on 168 of 840 windows, no shape missing from
the GDS, no short), the rows are removed, and 21 checks pass outright. Open:
rtl, slack, clocks and electrical, with the same figures as above, since the
wires are the same. ``r10_signoff_summary.txt`` holds this second run's
verdict lines; ``signoff.csv`` its figures.
