Registered clock-gate enables
=============================

Run r14: the RTL change that run r12's record named as the next step for the
clock gates' enables, taken through the flow to the global route. The RTL is
that of commit 5dd985a (the run was made from the same change before the top
level passed ``MAC_COUNT`` to the hyper-synthesis again, with the same value,
32); the scripts are those of commit 26ff109. No detailed route was made.

Why
---

On run r12d's global route (and on run r13's extracted wires) setup stopped
at -175 ps, and most of the 952 failing endpoints were clock-gate enables. A
gate's clock pin comes about 190 ps ahead of the registers that start its
enable, and the enable then crossed the unit's clk_en logic (about 400 ps at
SS, with the wire from u_pmap) and a buffer tree of five levels to the
gate's clones (about 326 ps). Run r12e showed that clocking the source
registers early does not help.

The change
----------

The gates of the factorized decoder, hyper-synthesis, parameter maps, scale
quantizer and latent decoder now take their enable from a flop on the
ungated clk_core. The flop loads the unit's clk_en, its reset and flush
copies, and a wake term that is high before every edge at which an input of
clk_en may rise, taken from the sender's next state. The reset and flush
copies also reach the gate directly. The specification's clocking section
gives the argument. An assertion in the top level fails the run in any cycle
in which a unit's clk_en is high and its gate's enable is low; with the
parameter maps' bank-free term taken out of the hyper-synthesis wake term,
11 of the 16 bench runs stopped on it. The ingress and the parser keep their
combinational enables.

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of 861e2e0
     - Registered enables
   * - Bench
     - 16 of 16, 212,340 cycles, 1.0 latents per cycle
     - 16 of 16, 212,340 cycles, 1.0 latents per cycle
   * - Mutants
     - 28 of 30, 20 of 20 in control
     - 28 of 30, 20 of 20 in control (same survivors)
   * - Coverage, lines and branches
     - 96.71%, 92.73%
     - 96.75%, 92.84%
   * - Hyper-synthesis cycles per bank
     - 1,956 max, 1,599 mean
     - 1,956 max, 1,599 mean
   * - Cells at synthesis
     - 98,396
     - 97,974

With only the eight unit gates forced open, the bench passed as before. The
parameter maps are clocked in 63% more cycles over the workload run (the
enable stays high for a cycle after each burst), the hyper-synthesis in 0.7%
more; the power was not measured.

Flow to the global route
------------------------

Placement at eight threads, as before. The tree, its repair and the global
route ran at four, four and six threads beside other runs, not at the
committed flow's ten, ten and twelve, so these figures are not a
reproduction at the flow's thread counts.

.. code-block:: text

                                        r12d (r13)                registered enables
   after placement's repair             +21.20 ps                 -2.75 ps
   after the tree's repair              -37.19 ps, TNS -1.09 ns   -28.08 ps, TNS -0.26 ns
     hold, hold buffers                 +7.61 ps, 538             +5.32 ps, 24
     cells                              104,747                   104,016
   global route, before repair          -185.09 ps, TNS -62.4 ns  -366.32 ps, TNS -98.9 ns, hold -86.2 ps
   before repair round 2                -210.62 ps, TNS -102.5 ns -123.94 ps, TNS -22.0 ns, hold -33.9 ps
   after repair round 2                 -175.48 ps, TNS -71.9 ns  -161.67 ps, TNS -17.5 ns, hold -3.5 ps
                                        (hold -5.55 ps)
   overflow                             0                         1 (M6)
   wirelength                           1,435,266 um              1,491,481 um

The global route database was then timed in a session of its own, with
parasitics estimated from the global route (``estimate_parasitics
-global_routing``) rather than the stage's per-corner files: -113.13 ps, TNS
-12.6 ns, 416 violating endpoints. No clock gate's enable is among them. The
paths start mostly at ``u_parser/u_rx_slice/out_valid`` (218 endpoints),
``u_parser/u_rx_slice/out_data[0]`` (44), ``u_fdec/fill_half`` (39),
``u_fdec/token_valid`` (31) and the hyper-synthesis requantizers' sums; the
worst ends at ``u_sq/a_mean[4]`` from ``u_sq/entry[0]``.

The placed and stitched netlist passes the shift through all 12 chains, the
four-state reset check, and ``signoff --early`` (placement, constrained,
exceptions and sdc).

What is open
------------

- The global route's repair rounds again worsen the worst slack between
  rounds (-123.9 ps before the second, -161.7 ps after it) while TNS
  falls. The stage's own parasitics and the global-route estimate in a fresh
  session differ by about 50 ps (-161.7 against -113.1 ps); neither was
  traced.
- The -2.75 ps after placement's repair (ideal clocks) was not traced to a
  path.
- The parser's receive slice (``out_valid`` and ``out_data``) now heads the
  failing paths by count. The worst through ``u_fdec/fill_half`` (-107.1 ps,
  to ``u_fdec/buffer_head[0]``) is launched at 844.9 ps and captured at
  598.5 ps on the global-route estimate, so it fails on 246 ps of clock skew
  between the factorized decoder's gates rather than on its logic. On run
  r13's extracted wires the same tree's insertion was half the placement
  estimate (340.7 against 663.7 ps at SS), so the flow's clock wire estimate
  is the next thing to bring into line with the extraction before the skew
  is repaired.
- One overflow on M6 was left after the global route; detailed routing was
  not run.
