Continuous-integration run through placement
============================================

The first full ``.ci/run`` on a clean clone of commit 7b31216, with an empty
HOME and the machine's environment, passed (exit 0) in about 40 minutes of
wall time, on a machine shared with another flow run. It ran the model
self-test, the bench (16 of 16 items), coverage and mutants, the
hyper-synthesis rate test (8 passed, 0 failed), the flow through placement
with the stage rule check and the floorplan check, and ``signoff --early``
(SIGNOFF PARTIAL: placement, constrained, exceptions and sdc passed).

A first attempt on commit 645b797 had stopped at the new stage rule check:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_508_13_Right_177/VSS at location (427.572um, 139.320um).
   [ERROR PSM-0069] Check connectivity failed on VSS.
   check failed: supply VSS: PSM-0069

A 3.8 um row sliver on the pin side of ``u_sq/u_cdf_ram_2`` lay between two
VSS straps of the 5.4 um M5 pitch, so 362 end cells and three ``u_sq`` cells
there had no path to the VSS grid. Commit 7b31216 makes no row segment
narrower than 6 um, and the check then passed.

Synthesis and placement of 7b31216:

.. code-block:: text

   standard cells      97709
   standard cell area  13294.1 um2
   sequential cells    15496

   core um2               76441.2
   standard cells         98653
   standard cell area um2 14580.6
   utilization            0.5148
   worst setup slack ps   24.4
   total negative slack   0.0

The core is 552.96 x 138.24 um. Flop copies added for the 1.0 GHz margin
raised the synthesized area, so the core grew by 8.64 x 2.16 um against r03.

.. image:: r04_place.png
   :width: 100%
