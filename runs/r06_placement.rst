Placement with the configuration bus registered at the hyper-synthesis unit
===========================================================================

A full ``.ci/run`` on a clean clone of commit 557e111 ran the model
self-test, bench, coverage, mutants, the hyper-synthesis rate test and the
flow through placement with the stage rule and floorplan checks, and
``signoff --early`` (SIGNOFF PARTIAL, all judged items passed). It exited 0.

.. code-block:: text

   standard cells      98475
   standard cell area  13422.1 um2
   sequential cells    15924

   core um               552.960 x 138.240
   standard cells         99240
   standard cell area um2 14731.0
   utilization            0.5168
   worst setup slack ps   20.3
   total negative slack   0.0

   worst paths (slack ps, start, end)
       20.3  u_ldec/s3_frequency[1]  u_ldec/s4_low[13]
       24.3  u_fdec/token_word[6]  u_fdec/below[23]
       24.9  u_ldec/u_stream/read_pointer[1]  u_ldec/error_seen

Before ``repair_timing`` 80 endpoints failed, the worst at -381 ps in the
factorized decoder's token register; repair closed them by resizing and Vt
swaps. The r05 configuration path no longer appears. The die is 557.28 x
142.56 um.

What-if of the same database at 1.0 GHz:

.. code-block:: text

   MAC lanes              FAIL    85.5 ps over 2352 endpoints
   CDF comparators        FAIL    82.5 ps over 118 endpoints
   threshold comparators  PASS   244.5 ps over 63 endpoints

.. image:: r06_place.png
   :width: 100%

The MAC lanes' worst path is still a product register to an accumulator ring
placed away from it, and the CDF comparators' worst path runs into the group
pick. Both stay listed in the sign-off pending file.
