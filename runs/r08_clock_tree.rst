First clock tree and global route of the full pass
==================================================

``make build/flow/5_1_global_route.odb`` at commit b6ba99e (RTL of commit
4890847), eight threads, from synthesis on an empty build folder. Synthesis,
floorplan and placement repeated run r07 exactly (99,273 standard cells,
51.70%, +20.6 ps at placement). The stages after placement are
``flow/cts.tcl`` (ICGx4 unit gates, every gate with more than 40 registers
cloned into gates of at most 32, enable and test-enable buffer trees,
macro clock pins taken off the tree and fed after it), ``flow/cts_repair.tcl``
(setup to a 20 ps margin at the slow corner, hold to 10 ps at both corners)
and ``flow/global_route.tcl``.

After the tree and its repair (``4_2_cts_repair``, placement wires):

.. code-block:: text

   worst setup slack      -303.7 ps   (slow corner, 960 MHz)
   total negative slack   -24.7 ns
   worst hold slack       +7.0 ps
   hold violations found  3,825 endpoints
   hold buffers inserted  7,589
   setup repair           58 buffers inserted, 1,451 cells resized (1,286 by Vt)

The worst setup paths end on the enables of the cloned unit clock gates,
which the tree clocks earlier than the registers that compute the enables,
and whose enable trees add their own delay. The 7,589 hold buffers are the
count that finding R10 asks to record; the plan's budget held one per macro
input (3,568).

Clock report of the same database from ``scripts/clock_report.tcl``
(placement wires, one corner a session):

.. code-block:: text

                            slow (SS)            fast (FF)
   clk_core insertion mean  783.6 ps             453.0 ps
   clk_core skew            289.7 ps             170.3 ps
   clk_fab insertion mean   200.3 ps             102.2 ps
   clk_fab skew             31.9 ps              14.4 ps
   unit gate outputs        728 within 324.7 ps  728 within 167.6 ps   (limit 20 ps)
   port-path registers      9 of 325 over 50 ps: worst 99.4 ps (SS), 62.8 ps (FF), at the m_lat_last register
   macro clocks             4 of 19 (SS) and 3 of 19 (FF) within 20 to 60 ps ahead of their registers

None of finding R8's clock targets is met: the tree is not balanced from the
root (gate outputs spread over 325 ps), and its insertion delay is 2.6 times
the 300 ps budget. Cloning the gates near their registers lengthened the
enable paths instead of the clock paths, which is where the setup misses lie.

Global route (``flow/global_route.tcl``, M2 to M7, layer adjustment 0.25):
the first route needed the router's extra overflow-removal iterations, about
2.5 hours at eight threads, and took the non-default rule off one clock net
to reduce congestion; it then ended without an overflow error and the stage
went on to repair_design on the routed parasitics. The incremental route
after that repair was again in overflow removal when the run was stopped, so
the stage saved no database and no congestion map was drawn. Detailed
routing, GDS and the whole sign-off run were not started.

The congestion comes with 7,589 hold buffers and 112,899 cells in a core
placed at 51.7% before the tree: the next runs should read the congestion
map of the first route before adding cells there.

The four-state reset check on the placed netlist of the continuous-integration
run of commit b6ba99e found ``stat_err`` unknown after reset (listed in
``signoff/pending`` as ``reset_check_stat_err``).
