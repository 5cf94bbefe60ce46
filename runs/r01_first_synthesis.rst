First synthesis
===============

The first synthesis of the full-size RTL (commit fae74d4, MAC_COUNT = 32) ran
through the flow's synthesis step (Yosys, hierarchical, slow corner, RVT and
LVT, no stock adder map, ``-noabc``). It gave about 3.6 times the planned
standard-cell count.

.. code-block:: text

   standard cells      174124
   standard cell area  20854.4 um2
   sequential cells    18624
   macros              19

Cells by unit, with the plan's synthesis estimate (the unit counts include its
macros as one cell each):

========== ========= =========
Unit       Cells     Plan
========== ========= =========
u_hsyn     116,833   24,500
u_fdec     18,009    3,500
u_ldec     16,450    9,500
u_sq       11,284    2,500
u_parser   4,517     2,000
u_pmap     3,754     500
u_ingress  3,181     700
========== ========= =========

Diagnosis
---------

Every register carried a synchronous reset, which costs one gate a bit in
ASAP7, and data registers outnumbered control registers by far. In u_hsyn the
eight requantizers (32 x 16 bit products), 48 accumulators of 32 bits and a
48-word hold register took most of the area, although the rate needs only
about 2.1 requantizations a cycle and the sums of products fit in 22 bits.

Fix
---

Only control state keeps a reset. The accumulators hold only what the sum of
products needs, the bias is added in the requantizer, and the requantizers
are cut to the number that the rate needs. Every unit was brought back toward
its planned size without a change at the ports. The next synthesis is
recorded in the runs table.
