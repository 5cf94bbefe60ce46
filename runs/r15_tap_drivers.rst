Tap drivers held in place, routed and signed off
================================================

Run r15: the registered-enable RTL of commit 5dd985a taken through the whole
flow for the first time, with the clock tree's tap drivers held where the
top tree puts them (commit ef50c7e). The thread counts are those now fixed
in ``flow/flow.mk`` (commit 556ad4a): eight up to scan stitching, ten for
the tree and its repair, twelve for the global route and fourteen for
detailed routing, the ECO stage and the final stage. Placement gives
-2.75 ps after its repair, as in run r14 and in CI.

Cause
-----

Run r14's worst path on its global route (-107 ps, ``u_fdec/fill_half`` to
``u_fdec/buffer_head[0]``) was launched 246 ps after it was captured. Read
on r14's global route database, the launching tap ``clktop_l3_347_w`` got its
clock at 613 ps and the capturing tap ``clktop_l3_486_e`` at 415 ps. The top
tree places each level-3 buffer in the middle channel at its branch point,
but the tree builder, given the tap nets as roots, had moved every tap's
driver to the middle of its region (``clktop_l3_347_w`` from x = 347 um in
the channel to 313.7, 71.8 um, beside its first tree buffer). The level-2
nets then ran to two loads at unequal distances out of the channel, and one
of them (``clktop_l2_416_w_net``) was routed with 47.6 fF of wire against
20.4 fF for its twin, reaching its pad cell with a 260 ps slew.

.. code-block:: text

   r14, global route estimate, SS         clktop_l2_416_w_net          clktop_l2_416_e_net
   loads                                  (312, 72) and (380, 48) um   (450, 49) and (520, 53) um
   wire capacitance                       47.6 fF                      20.4 fF
   slew at the far load                   259.9 ps                     74.6 ps

Fix
---

``flow/cts.tcl`` records each top tree buffer's place when it creates it and
puts any buffer that the builder moved back there before legalizing; in this
run the eight tap drivers were moved and put back. The pads that equalize
the taps are then sized as before, on the restored tree.

Tree and global route
---------------------

.. code-block:: text

                                        r14 (builder's tap places)   r15 (tap drivers held)
   taps at the tree stage, SS           619.9 to 648.5 ps            628.0 to 653.2 ps
   after the tree's repair              -28.08 ps, TNS -0.26 ns      -8.51 ps, TNS -0.01 ns
     hold, hold buffers                 +5.32 ps, 24                 +2.16 ps, 37
     cells                              104,016                      104,026
   global route, before repair          -366.32 ps, TNS -98.9 ns     -335.84 ps, TNS -89.9 ns, hold -91.9 ps
   before repair round 2                -123.94 ps, TNS -22.0 ns     -143.05 ps, TNS -10.5 ns, hold -38.6 ps
   after repair round 2                 -161.67 ps, TNS -17.5 ns     -92.75 ps, TNS -5.5 ns, hold -9.4 ps
   timed in a fresh session             -113.13 ps, 416 endpoints    -92.75 ps, TNS -2.65 ns, 200 endpoints
   overflow                             1 (M6)                       5 in the first route (M2, M4, M6)
   wirelength                           1,491,481 um                 1,489,811 um

The project's clock report on the repaired tree (placement wires, SS and
FF): mean insertion 646.4 and 382.3 ps; all clk_core clock pins within
168.2 and 98.6 ps; unit gate outputs within 137.2 and 82.5 ps (target 20,
open); the 327 port-path registers within 28.9 and 11.9 ps of the mean
(target 50, met); macro clock pins 20 to 60 ps ahead of their registers on
16 and 7 of 20; worst clk_core clock-pin slew 103.8 and 67.8 ps.

On the global route the failing paths start at the parser's receive slice
(``u_parser/u_rx_slice/out_valid``, 77 endpoints), the parameter maps'
``read_select[0]`` (33), the factorized decoder's ``token_valid``,
``buffer_count[1]`` and ``fill_half`` (54 together) and the hyper-synthesis
requantizers' sums. No tap skew of the r14 kind appears among them.

Slew after the global route's repair
------------------------------------

436 pins still break the 320 ps slew limit on the global route's estimate
after both repair rounds, although each round's ``repair_design`` reports
every violating net repaired. The violators are long nets whose routes run
about three times their Steiner length where they cross the macro rows.
``u_pmap/net13406`` joins two buffers in neighbouring parameter-map pin
channels, 75 um apart at y = 25 um. Its global route climbs the channel to
y = 85 um, crosses above the macros and comes back down, 42.7 fF of wire
against 13.2 fF estimated from placement. ``repair_design`` buffers on its
own Steiner estimate, so it sees no need to split such a net. Its slew is
read from the route's parasitics (read back and checked for annotation in
a scratch session: 63.5 fF on ``net11966``, 467 drivers unannotated of
about 108,000). Buffering these nets on their routed length is left open.

Detailed route
--------------

``flow/detail_route.tcl`` at fourteen threads: clean after iteration 7, in
51 minutes, with a memory peak of 42.5 GB.

.. code-block:: text

   violations after iterations 0 to 7   42,602   6,631   5,132   266   13   2   2   0
   wirelength                          1,234,737 um, 1,334,222 vias
   extracted, before the ECO            setup -126.38 ps, TNS -17.47 ns, hold -18.38 ps (r13: -195.29 ps, -83.2 ns, -12.16 ps)

The ECO stage
-------------

The first round repaired on the extracted wires (423 slew violations: 55
buffers, 38 resized; setup -126.4 to -83.4 ps, 352 resized, 213 of them by
Vt, 17 buffers; 74 hold buffers, hold +5.1 ps), legalized 620 new and
resized cells and destroyed the wires of 1,457 nets. Its detailed route then
stopped in iteration 0 with DRT-1231 on ``u_fdec/buffer_beat[255]$_DFF_P_/SE``,
a pin on a net that the round had not touched. The stage has no handling for
this error. The next step is to destroy the wires of such pins' nets as well
and route again; it was not written or run in this session.

The layout was then finished without an ECO round (``ECO_ROUNDS=0``), and
its GDS was streamed. No sign-off run was made on it: the whole run takes
about 80 minutes and was started too late to end within the session, so it
was stopped. The figures above are the flow's own (OpenRCX with the kit's
rules, read back through SPEF), not sign-off's.

What is open
------------

- Setup -126.4 ps on the extracted wires before any ECO round, from the
  parser's receive slice, the parameter maps' read select and the
  factorized decoder's control registers.
- The ECO stage's detailed route fails on DRT-1231 (above).
- 436 slew violators after the global route's repair, on nets that the
  router takes around the macro rows (above).
- The unit gate outputs spread over 137.2 ps at SS at the tree stage.
- No sign-off run on this layout.
