Run r22: the fabric reset's flush from a second stage
=====================================================

Run r22 takes the RTL of commit 29c231c, whose fabric-reset flush follows one
synchronizing register, through the flow of commit 29c231c (unchanged from
run r21's flow of ccdc5cd) at the thread counts fixed in ``flow/flow.mk``
(``make route``), and the ECO stage as a dry run. The netlist is new, so
nothing of run r21 is reused.

Cause
-----

On the RTL of ff9155f (run r21) the flush, ``stat_err`` and the tile count
took the core side's FIFO synchronizer output, which asserts at any time,
directly as data in many registers: ``flush_armed``, the six per-unit copies
of the flush, every unit's own registers through its flush input, ``stat_err``
and the tile count. The functional constraints bound those paths only from
above, so when ``rst_fab_n`` fell just before a ``clk_core`` edge one unit
could take the reset an edge after ``flush_armed``. By then the one-cycle
flush pulse had ended, and the unit's copy, which took the same signal, missed
it too. The unit was never flushed and the block hung after the resend.

The two core-side synchronizers also both took the rise of ``rst_core_n``. If
one released an edge after the other, the end of a plain core reset would
have shown a fabric reset alone for one cycle and set ``stat_err``.

Fix
---

Only the ingress copy of the FIFO reset (``rst_ingress``) takes the
synchronizer output now. ``fabric_reset_alone`` is a register behind it and
the top's copy of the core reset, and the flush, ``stat_err`` and the tile
count follow from it by timed paths. All of them act at the third
``clk_core`` edge after ``rst_fab_n`` falls, or one edge later when the fall
comes within the reset path's delay before an edge. The core side's FIFO
synchronizer takes ``rst_fab_n`` alone, and the core reset is added after it,
so that both sides of a core reset release from one synchronizer. The
specification (section Clocks and resets), the interface (section Resets and
section Status), the testbench's fabric-reset checks and the verification
plan now hold to the third edge.

Tests
-----

The testbench's ``reset_skew`` run (``make reset-skew``, in CI) binds a
path-delay model into the design and delays the FIFO reset into the ingress
copy, and the flush into each unit and its copy, by 0 to 0.9 of a
``clk_core`` period, drawn for each of 48 resets swept over the cycle. It runs
outside the sign-off bench, which takes at most twelve runs and no reference
into the design.

.. list-table:: ``reset_skew``, seed 5
   :header-rows: 1

   * - RTL
     - result
   * - ff9155f (run r21)
     - fails: parser, fdec, pmap and sq not flushed by the settle edge at the
       second reset, then wrong data and a hang; with one reset at a time,
       38 of 48 fail
   * - 29c231c
     - passes, 17 of the 48 resets seen an edge later through the ingress
       path's delay

The stat_busy check at the settle edge was seen to fail on an RTL whose tile
count clears one edge late. ``signoff run --only lock,design,bench`` passes
with its twelve runs, and ``--only mutants,coverage`` passes (28 of 30
mutants, 20 of 20 in control).

Stages
------

.. list-table:: Timing at SS (ps); estimates up to the global route
   :header-rows: 1

   * - stage
     - setup r22
     - hold r22
     - setup r21
     - note
   * - placement, after repair
     - -0.55
     - n/a
     - +20.12
     - 188 slew violations repaired; worst ``u_rst_core/sync`` to ``m_lat_valid``
   * - clock tree, after repair
     - -18.08
     - +9.94
     - +0.35
     - 736 hold buffers; taps 631 to 649 ps at SS with placement wires; worst
       ``u_hsyn`` MAC lane 12 product
   * - global route, before repair
     - -235.96
     - -46.78
     - -212.87
     - no overflow on any layer, 1,422,590 um
   * - global route, after two repair rounds
     - -68.49
     - +7.81
     - -140.64
     - TNS -2.4 ns (run r21: -17.7 ns)

Synthesis gave 98,729 standard cells (15,922 sequential, 13,427.9 um2) and
19 macros; the floorplan's utilization is 51.61% after placement. Shift
through each of the 12 chains and the four-state reset check pass on the
stitched placement (``make placed-checks``), and ``signoff --early`` passes
(lock, placement, constrained, sdc, exceptions). The picture of the
placement is ``runs/r22_place.png``, and the global route's congestion map
``runs/r22_congestion.png`` (538 of 196,660 global-routing cells over their
capacity, highest 1.68, in the channel between the south macros).

The detailed route was clean after iteration 6 (38,085, 5,389, 3,557, 35, 5,
5 and 0 violations) in 1 h 31 min at fourteen threads, peak 40.8 GB,
1,181,217 um of wire. Run r21's took 1 h 44 min over 4 iterations.

ECO stage, dry run
------------------

``ECO_DRY_RUN=1`` with the stage's settings (one round, no splits, fourteen
threads), which stops before legalization and routing:

.. code-block:: text

   port budget reference: clk_core,u_ldec/s2_below[3]$_DFF_P_/CLK
   stronger drivers on nets over 272 ps: 433 cells to SLVT, 1 left as they are
   [INFO RSZ-0051] Resized 152 / 15 / 5 / 3 / 2 / 3 instances ... VT      (six Vt passes)
   upsized 2 clock buffers behind clock pins over 80 ps
   341 port registers
   inserted 25 clock delay buffers at port registers
   [INFO RSZ-0038] Inserted 35 buffers in 238 nets.
   [INFO RSZ-0032] Inserted 174 hold buffers.
   clock tree: all 1187 held cells unchanged
   round 1: dry run, stopping before legalization and routing

.. list-table:: The ECO stage's steps at SS on its own extraction (estimates on changed nets), run r22 against run r21
   :header-rows: 1

   * - step
     - setup r22 (ps)
     - hold r22 (ps)
     - setup r21 (ps)
   * - before repair (detailed route, extracted)
     - -109.96
     - -17.77
     - -147.49
   * - after the slew fixes (drivers to SLVT)
     - -109.96
     - -17.77
     - -141.26
   * - after six Vt passes (180 swaps)
     - +7.16
     - -17.77
     - -28.92
   * - after the clock fixes
     - +7.16
     - -17.77
     - -28.92
   * - after sizing and buffering
     - +20.05
     - -17.77
     - +20.14
   * - after hold repair (174 hold buffers)
     - +12.89
     - +10.02
     - +16.81

These are estimates before legalization and the whole block's reroute, which
took run r21 from +16.81 ps to +3.70 ps on the stage's own extraction. The dry
run took 55 minutes and wrote no database.

What was not run
----------------

The ECO stage in full (its legalization and route), the final layout, the GDS, the sign-off
run, the project's own checks on a final layout, B0's rounds and the views.
