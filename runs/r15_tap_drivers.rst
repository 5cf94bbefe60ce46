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

The round repairs on the extracted wires (``flow/eco.tcl``): 423 slew
violations (55 buffers, 38 cells resized); setup from -126.4 ps at 905
endpoints (352 cells resized, 138 up and 213 by Vt, 17 buffers inserted and
15 removed, pins swapped on 84 cells, one clone); 74 hold buffers (166
endpoints). It legalizes the 620 new and resized cells with all others
locked and destroys the wires of the 1,457 nets on them, so that the
incremental global route gives those nets guides. The same repair came out
cell for cell in all three tries below.

Routing the round took three tries, all from the same repair:

1. Only the 1,457 nets routed again: the detailed router stopped in
   iteration 0, at 40%, with DRT-1231 on ``u_fdec/buffer_beat[255]$_DFF_P_/SE``,
   a pin of the scan-enable net ``scan_en_0_339``, which the round had not
   touched. The layout was then finished without an ECO round and streamed,
   and no sign-off run was made on it.
2. The same, with that net's wires destroyed as well and the router run
   again in the same session on DRT-1231 (commit 4b53001): the second run
   passed iteration 0 but ended with 7,082 violations after 64 iterations
   (49,636 after iteration 0, then 13,369, 12,000, 7,306, 7,097 and 7,083
   from iteration 5 on: 3,731 shorts, 2,321 end-of-line keep-outs, 443 metal
   spacing, spread over the block and over nets the round had not touched).
   Why the second run in one session stalls was not found. A sign-off run and
   B0's first round were started on that layout and stopped once its
   violations were read.
3. Every signal net's wires destroyed after the incremental global route,
   and the whole block routed again on its guides (commit 150f946), as the
   first detailed route was: clean after iteration 5, in 49 minutes at
   fourteen threads, memory peak 44.4 GB.

.. code-block:: text

   violations after iterations 0 to 5   42,815   6,581   4,809   209   10   0
   wirelength                          1,231,688 um, 1,331,799 vias (before the round: 1,234,737 um)
   flow's extraction, after the round   setup -93.67 ps, TNS -13.02 ns, hold -5.16 ps
                                        (before the round: -126.38 ps, -17.47 ns, -18.38 ps)

These are the flow's own figures (OpenRCX with the kit's rules, read back
through SPEF, both corners in one session), not sign-off's.

Sign-off
--------

``make signoff-run`` (``signoff run signoff/moissanite_hpd.toml --record``)
on the final layout of try 3 (GDS streamed after fill), whole, both modes,
every corner, 5,090 s beside the project's own checks and a CI run:

.. code-block:: text

   SIGNOFF OPEN moissanite_hpd (not signed off): 24 passed; open: rtl, slack, clocks, electrical
   fail setup/func/SS: -0.09367 ns, u_pmap/read_select[0]$_DFFE_PP_/QN to u_pmap/read_word_inverted[108]$_DFFE_PP_/D;
        322 of 36199 endpoints miss, by 11.21 ns in all
   fail hold/func/SS: -0.007483 ns, m_lat_ready to u_ldec/u_egress/queue_first[0]$_DFF_P_/D; 6 of 36194 endpoints
   fail hold/func/TT: -0.008606 ns, m_lat_ready to u_ldec/u_egress/queue_first[0]$_DFF_P_/D; 11 of 36194 endpoints
   fail hold/func/FF: -0.005983 ns, m_lat_ready to u_ldec/u_egress/queue_data[0][61]$_DFFE_PP_/D; 16 of 36194 endpoints
        (shift: the same three hold figures)
   fail port_skew/func/SS/clk_core: 0.072199 ns (at most 0.052085), u_ingress/read_bin[2]$_SDFFE_PP0P_/CLK at 0.6098,
        mean 0.682; 9 of 263 port registers over
   fail port_skew/func/TT/clk_core: 0.054129 ns, the same register; 3 of 263 over
   fail slew/func/TT (clock pins): 66.468 ps (at most 60), u_ldec/u_egress/m_lat_data[62]$_SDFFCE_PP0P_/CLK; 70 of 15896 pins
   fail slew/func/SS: 711 pins over; worst u_pmap/_2218_/B2 0.7218 ns (at most 0.32); TT 398, FF 330 (shift the same)
   fail rtl registers: 1645 of 15882 registers' next states differ from the RTL (u_fdec.bus_beat[0], ...)
   fail rtl macros: 50 of 3588 macro inputs differ from the RTL (u_sq.u_cdf_ram_2.u_mem/addr_in[0], ...)
   figures: synth_cells=97974 placed_cells=105815 cell_area_um2=16188 utilisation_pct=53.9 wire_length_um=1.2317e+06
            power_mw=121.97 (TT; estimate, macros typical only) ir_drop_pct=2.889 (20.2 mV)

Against run r13's sign-off: setup -175.2 to -93.7 ps and 784 to 322
failing endpoints (TNS 61.7 to 11.2 ns); hold -4.0 ps at FF on one endpoint
to -8.6 ps on up to 16 endpoints, all from the ``m_lat_ready`` input to the
egress queue; port skew 68.8 to 72.2 ps at SS but 65 to 9 registers over;
clock-pin slew 100.05 ps on 9 pins to 66.5 ps on 70 pins; signal slew 322
to 711 pins at SS (the routed detours above); rtl 434 to 1,645 registers
unproved (not diagnosed on this layout). The setup figure equals the flow's
own extraction after the round to the picosecond.

The project's clock report on the final layout (``make clock-reports``,
extraction read back through SPEF, late arrival at every register clock pin):

.. code-block:: text

   corner  clk_core mean (min to max)     gate outputs   port-path registers   macros in 20 to 60 ps   clock-pin slew
   SS      740.4 ps (613.9 to 934.9)      291.0 ps       36.7 ps (0 over 50)   4 of 20                 102.9 ps
   TT      566.3 ps (471.1 to 724.0)      231.4 ps       30.2 ps (0 over 50)   10 of 20                66.5 ps
   FF      461.7 ps (383.7 to 600.2)      200.9 ps       25.5 ps (0 over 50)   12 of 20                60.4 ps

The views' clock files (``make views``, mean of early and late arrival at
the registers, as the port budgets count it) give clk_core 666.2, 512.8 and
420.2 ps and clk_fab 104.3, 74.3 and 57.7 ps at SS, TT and FF. The clock
report's port-path registers lie within 50 ps of its mean at every corner,
while sign-off finds 9 of 263 port registers over 52.1 ps at SS: the two
take different means (all register and macro clock pins against the port
registers' own clock), and the difference was not worked out further.

Hold on the ``m_lat_ready`` input (read from sign-off's func TT hold report):
the port's input delay is counted from the clock arrival at a reference
register, here ``u_fdec/buffer_beat[891]`` at 479.0 ps, while the capturing
egress register ``u_ldec/u_egress/queue_first[0]`` gets its clock at 562.6 ps
through ``clkfree_24``, a BUFx2 with 17 loads and 65.1 ps of slew. The data arrive 99.5 ps after the reference edge, 8.6 ps short
of the 108.1 ps that the later clock, 8 ps of uncertainty and 16.5 ps of
hold time need. The miss is thus the egress registers' late, slow clock,
of the kind that gives the worst clock-pin slew at TT (66.5 ps, at the
egress register ``m_lat_data[62]``); a hold buffer on the input would mend
the symptom, a stronger ``clkfree`` driver the cause. Neither was done.

B0 round 1, dry run
-------------------

``make b0-dry-run-round1`` on this final layout, with the flow's own
extraction (no sign-off extraction of it existed yet), at 1.0 GHz: setup
-135.37 ps (TNS -33.8 ns) at the start, -106.10 ps after 497 Vt swaps,
-93.81 ps (TNS -5.24 ns) after sizing and buffering (807 resized, 27
buffers); hold -64.02 ps after the Vt swaps and +5.04 ps after 104 hold
buffers; 905 instances touched since A0 (133 added, 759 resized, 13 moved)
of the 2,000 allowed. These are placement-estimate figures before routing;
the round was not routed and B0 has no sign-off run.

What is open
------------

- Setup -93.7 ps at SS at sign-off, 322 endpoints, from the parameter
  maps' read select (the worst), the parser's receive slice and the
  factorized decoder's control registers; the round's repair ended there
  (its best was -74.7 ps before routing). A second round was not run.
- Hold -8.6 ps on the ``m_lat_ready`` input to the egress queue at every
  corner (the flow's own extraction after the round read -5.16 ps), from
  the egress registers' late clock behind ``clkfree_24`` (above). Not
  repaired.
- 711 slew violators at SS on nets that the router takes around the macro
  rows (above); ``repair_design`` buffers on its Steiner estimate and leaves
  them.
- Clock targets: insertion 740 ps at SS against about 300, gate outputs
  over 291 ps against 20, macro clocks 4 of 20 in their window at SS,
  clock-pin slew 66.5 ps at TT on 70 pins, port skew 72.2 ps at SS on 9
  registers.
- rtl: 1,645 registers unproved on this layout, not diagnosed.
- B0 round 1 not routed; no B0 sign-off run.
