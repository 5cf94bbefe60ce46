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
