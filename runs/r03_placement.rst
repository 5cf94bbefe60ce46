Placement after the timing fixes
================================

The second run through placement took commit b520c18 (the RTL with the
requantizer, reset, factorized decoder and parser fixes of r02) with the
flow scripts of commit da8039d. The netlist was synthesized from that
commit.

Synthesis (``build/flow/reports/synth_cells.txt``):

.. code-block:: text

   standard cells      98894
   standard cell area  13234.5 um2
   sequential cells    14949
   macros              19

Cells by unit, macros included as one cell each: u_hsyn 61,243, u_ldec
12,815, u_fdec 8,672, u_sq 8,245, u_parser 3,971, u_ingress 2,252, u_pmap
1,574.

Placement (``build/flow/reports/place.txt``):

.. code-block:: text

   core um2               74071.1
   standard cells         100206
   standard cell area um2 14550.6
   macro area um2         24772.6
   utilization            0.5309
   worst setup slack ps   23.5
   total negative slack   0.0

   worst paths (slack ps, start, end)
       23.5  u_hsyn/requant_bias[3][2]  u_hsyn/g_requant[3].u_requant/sum[9]
       24.4  u_fdec/renorm  u_fdec/x[27]
       24.6  u_fdec/renorm  u_fdec/x[31]

The core is 544.32 x 136.08 um (die 548.64 x 140.40 um), sized for 52.8%
at the floorplan; placement repair brought it to 53.1%. Before
``repair_timing`` 79 endpoints failed, the worst at -129 ps; repair closed
them with resizing and Vt swaps alone. The floorplan check passed every item.

What-if of the same database at 1.0 GHz (``flow/whatif_1ghz.tcl``):

.. code-block:: text

   MAC lanes              FAIL   -16.6 ps over 1616 endpoints
   CDF comparators        FAIL    73.8 ps over 7 endpoints
   threshold comparators  PASS   138.4 ps over 63 endpoints

.. image:: r03_place.png
   :width: 100%

Diagnosis
---------

The placed paths at 1.0 GHz show fanout and wire, not logic depth, as the
cause: a Booth digit register shared by 16 lanes spends about 235 ps in its
buffer tree before the first lane gate, the accumulators' keep control about
450 ps, and the latent decoder's slot register drives 21 comparator inputs
through one buffer. The CDF comparator pattern covered only the
``s2_below`` registers, while the compares also feed the group pick into
``s2_entries``, whose worst slack was 49 ps.

Fix
---

Registered copies of the Booth digits, the accumulator controls and the slot
bits, each placed next to its loads; the what-if pattern for the comparators
covers every register they feed. The result is recorded in the next run.
