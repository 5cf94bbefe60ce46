Run r21: the first-edge fabric reset RTL to a detailed route
============================================================

Run r21 takes the RTL of commit ff9155f, whose fabric reset acts at the first
``clk_core`` edge, from synthesis to a clean detailed route with the flow of
commit ccdc5cd, at the thread counts fixed in ``flow/flow.mk``, and then runs
the ECO stage of that commit on the routed database as a dry run
(``ECO_DRY_RUN=1``), which stops before legalization and routing. The RTL
change made a new netlist, so nothing of run r20 could be reused.

Cause
-----

Run r20's layout was made from the RTL of 5dd985a. There the FIFO
synchronizer's output passed through two more flops before the flush, so
``stat_err`` rose at the third ``clk_core`` edge of a fabric reset and the
units were flushed at the fourth, which let a decoded beat, the next tile's
first beat or a held ERROR_CLEAR through (the fabric_reset run, held to the
interface's bound, failed 65 times on that RTL). The mend takes the
synchronizer's output directly, so the flush now reaches every unit at the
first edge through logic from the synchronizer and its arming flop, besides
each unit's registered copy.

Stages
------

.. list-table:: Timing at SS (ps); estimates up to the global route, the flow's own extraction after it
   :header-rows: 1

   * - stage
     - setup
     - hold
     - note
   * - placement, after repair
     - +20.12
     - n/a
     - 172 slew violations repaired, 128 setup endpoints
   * - clock tree, after repair
     - +0.35
     - +9.60
     - taps 632 to 650 ps at SS with placement wires
   * - global route, before repair
     - -212.87
     - -72.37
     - no overflow on any layer, 1,425,659 um
   * - global route, after two repair rounds
     - -140.64
     - -13.33
     - TNS -17.7 ns; round 2 stopped at -112.7 ps on ``u_hsyn``'s requantizer sums (run r15: -92.75 ps)
   * - detailed route, extracted
     - -147.49
     - -20.69
     - TNS -21.1 ns (run r15: -126.38 ps, -17.5 ns, -18.4 ps)

The detailed route was clean after iteration 4 (39,503, 5,966, 4,109, 134 and
0 violations) in 1 h 44 min at fourteen threads, peak 41.1 GB, 1,187,661 um of
wire. Run r15's took 51 minutes over 7 iterations; iterations 0 and 1 took
35 minutes each here.

ECO stage, dry run
------------------

.. code-block:: text

   port budget reference: clk_core,u_hsyn/cfg_held[101]$_DFFE_PP_/CLK
   stronger drivers on nets over 272 ps: 466 cells to SLVT, 4 left as they are
   [INFO RSZ-0051] Resized 994 / 75 / 9 / 3 / 2 / 1 instances ... VT      (six Vt passes)
   upsized 1 clock buffers behind clock pins over 80 ps
   341 port registers
   inserted 76 clock delay buffers at port registers
   [INFO RSZ-0038] Inserted 13 buffers in 238 nets.
   [INFO RSZ-0032] Inserted 232 hold buffers.
   round 1: dry run, stopping before legalization and routing


.. list-table:: The ECO stage's steps at SS on its own extraction (estimates on changed nets), run r21 against run r20
   :header-rows: 1

   * - step
     - setup r21 (ps)
     - hold r21 (ps)
     - setup r20 (ps)
   * - before repair
     - -147.49
     - -20.69
     - -126.38
   * - after the slew fixes (drivers to SLVT)
     - -141.26
     - -20.69
     - n/a
   * - after six Vt passes (1,084 swaps)
     - -28.92
     - -21.07
     - +20.30 after four
   * - after the clock fixes
     - -28.92
     - -21.07
     - +1.29
   * - after sizing and buffering
     - +20.14
     - -21.07
     - +20.30
   * - after hold repair (232 hold buffers)
     - +16.81
     - +10.00
     - +10.45


The Vt passes stop at -28.9 ps, where run r20's reached +20.3 ps; sizing and
buffering then take setup to +20.1 ps. The first hold repair reaches its 10 ps
margin everywhere, so neither the second repair nor the upstream step (now for
endpoints under 9 ps) ran. The clock fixes delay 76 port registers (run r20:
20) and upsize one ungated-group buffer (run r20: nine). These are estimates
before legalization and the whole block's reroute, which took run r20 from
+10.5 ps to -0.1 ps on its own extraction.


What was not run
----------------

The ECO stage's legalization and routing, the final stage, the GDS, the
project's own checks on a final layout and the whole sign-off run were not
made on this RTL: after a detailed route of 1 h 44 min, the ECO stage with its
route (80 minutes on run r20) and a whole sign-off run (about an hour) did not
fit in the time left. The
routed database of this run is the start of that work. B0 was not run.
