Run r22: the fabric reset's flush from a second stage
=====================================================

Run r22 takes the RTL of commit 29c231c, whose fabric-reset flush follows one
synchronizing register, through the flow of commit 29c231c (unchanged from
run r21's flow of ccdc5cd) at the thread counts fixed in ``flow/flow.mk``
(``make route``). The netlist is new, so nothing of run r21 is reused.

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
placement is ``runs/r22_place.png``.

What was not run
----------------

The detailed route, the ECO stage, the final layout, the GDS, the sign-off
run, the project's own checks on a final layout, B0's rounds and the views.
