First placement
===============

The first run through placement used the netlist synthesized from the RTL
after the first area cuts (between commits 6273a12 and 0e5a882; the build
took the RTL files as they stood when synthesis started). Flow: synthesis at
the slow corner (RVT and LVT), floorplan for 52% utilization on a 4:1 core,
macros by zone, power grid to M9, scan flop swap, timing-driven global
placement, ``repair_design`` and ``repair_timing -setup_margin 20``, detailed
placement.

.. code-block:: text

   core um               544.320 x 136.080
   standard cells         129223
   standard cell area um2 17430.8
   macro area um2         24772.6
   utilization            0.5352
   worst setup slack ps   -172.1
   total negative slack   -83811.9

What-if of the same database at 1.0 GHz (``flow/whatif_1ghz.tcl``), each
replicated structure against 10% of the period:

.. code-block:: text

   MAC lanes              FAIL    21.0 ps over 1616 endpoints
   CDF comparators        PASS   118.3 ps over 63 endpoints
   threshold comparators  PASS   104.1 ps over 63 endpoints

.. image:: r02_place.png
   :width: 100%

Diagnosis
---------

Grouping the failing endpoints by start and end register showed four causes:

* the requantizer's Booth rows and carry-save tree in one stage (-172 ps);
* the core reset synchronizer driving every unit's synchronous reset (about
  60 groups, down to -98 ps);
* the factorized decoder's symbol loop, where the state fed the symbol search
  and the word-take decision in one cycle (-109 ps);
* the configuration bus from the parser straight into far macro pins and the
  ingress queue state driving the parser's header decode (-117 and -82 ps).

Fix
---

Each cause was fixed in the RTL (commits 220d952 to b520c18): the
requantizer product and final add spread over more stages, a registered
reset copy per unit, the factorized decoder's four cycles rebalanced, a
register slice between ingress and parser, and registered configuration
writes at the receiving units. The MAC lanes' margin at 1.0 GHz was not yet
addressed in this run. The next placement is recorded as r03.
