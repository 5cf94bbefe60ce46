Run r22: the fabric reset's flush from a second stage
=====================================================

Run r22 takes the RTL of commit 29c231c, whose fabric-reset flush follows one
synchronizing register, through the flow of commit 29c231c (unchanged from
run r21's flow of ccdc5cd) at the thread counts fixed in ``flow/flow.mk``
(``make route``), then through the ECO stage, the final stage, the GDS and
a whole sign-off run. The netlist is new, so nothing of run r21 is reused.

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

ECO stage
---------

``make gds`` (the stage in full, then the final stage and the GDS), alone on
the machine at fourteen threads. The stage repeated the dry run's steps to the
same figures (433 drivers to SLVT, 180 Vt swaps in six passes, 2 clock buffers
upsized, 25 clock delay buffers at port registers, 35 buffers, 174 hold
buffers: +12.89 ps setup, +10.02 ps hold before legalization). It then
legalized the cells and routed the whole block on its guides:

.. code-block:: text

   round 1: 889 cells new or resized, 607 of them Vt swaps in place
   round 1: 540 nets to route again
   detailed route: the wires of 107626 nets destroyed, every net to be routed again on its guides
   [INFO DRT-0199]   Number of violations = 37658.   (then 5330, 3732, 139, 6, 2, 1, 1, 0)
   worst slack max 10.36
   worst slack min 5.67

The detailed route was clean after nine iterations (five optimization
iterations, three on guide tiles and one on stubborn tiles) in 1 h 43 min,
with a peak of 47.0 GB in the second iteration, at the machine's limit; the
first two took 38 and 35 minutes. 1,179,894 um of wire. The stage took
2 h 34 min in all. Its own extraction read +10.36 ps setup and +5.67 ps hold
at SS after the route (run r21: +3.70 ps and +4.53 ps). The final stage
placed 1,031,273 fillers, and the GDS was streamed with the SLVT views.

The picture of the final layout is ``runs/r22_final.png``.

Sign-off
--------

``make signoff-run SIGNOFF_JOBS=12`` (1 h 56 min, beside the own checks and
their self-test):

.. code-block:: text

   SIGNOFF FAIL moissanite_hpd (not signed off): 25 passed; failed: clocks; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail pending/slew/*/TT: nothing fails under the pending row moissanite_hpd:clocks:slew/*/TT: remove the row
   fail slew/func/SS: 197 pins over; worst u_pmap/place12991/A 0.5665 ns (at most 0.32) [open]
   fail registers: 434 of 15890 registers' next states differ from the RTL [open]
   fail macros: 26 of 3588 macro inputs differ from the RTL [open]

- slack: setup and hold pass at every corner in both modes. Setup +10.4 ps
  at SS (``u_fdec/token_word[1]`` to ``u_fdec/below[22]``), +143.6 ps at TT,
  +199.2 ps at FF (the output ``m_lat_valid`` from ``u_rst_core/sync`` binds
  at TT and FF); hold +13.4 ps at SS, +16.2 ps at TT and +5.7 ps at FF
  (``u_hsyn/hold_shift`` to ``u_hsyn/hold[13][21]``). Run r21: +8.5 ps setup
  at SS, +4.5 ps hold at FF. Paths through the macros are estimates.
- clocks: 16 of 17 items pass. Clock-pin slew at TT is 49.5 ps (limit 60),
  so the pending row ``moissanite_hpd:clocks:slew/*/TT`` of run r21 has
  nothing under it and fails the check; the row is removed. Port skew at SS
  is 48.5 ps on ``clk_core`` against 52.1 ps, ``u_rst_core/sync`` the
  earliest port register (57.3 ps early on the ECO stage's extraction, which
  left it because the paths it launches had 57.7 ps of setup, under the
  stage's 60 ps reserve for a delay buffer); 38.9 ps at TT and 32.5 ps at FF.
- electrical: 197 slew pins at SS, 127 at TT and 113 at FF in each mode
  (worst 0.567 ns at SS at ``u_pmap/place12991/A``; run r21: 211, 130, 103),
  open under their row; no capacitance pin over its limit. The worst nets of
  this run were not read for their routes.
- rtl: 434 of 15,890 registers and 26 of 3,588 macro inputs unproved with
  the check's default draw, as on runs r18, r20 and r21, open under their
  rows.
- lvs, drc, ir (VDD 1.56%, VSS 2.99% against 3%), power, crossings,
  gatesim, equiv, placement, macros, grid, sdc, constrained, exceptions,
  routing and the rest pass. Other figures (``runs/signoff.csv``): 121.7 mW
  at TT (an estimate: the macros have typical-only views), 1,179,894 um of
  wire, cell area 16,097 um2, 98,729 cells at synthesis, 105,663 placed.

The only failing item was the stale row, which is removed from
``signoff/pending``. The run repeated on the rebuilt final layout with the
current rows (section Rebuild and listed clock misses) gives:

.. code-block:: text

   SIGNOFF OPEN moissanite_hpd (not signed off): 26 passed; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the same items open under their rows and the same recorded figures
(``runs/signoff.csv`` unchanged).

Own checks on the final layout
------------------------------

``make -k -j 2 own-checks pictures FLOW_THREADS=2`` and ``make selftest``,
beside the sign-off run:

- floorplan and layer check of the final layout passes; SLVT share 0.58%
  (613 of 105,663 cells, at most 20%); 108,603 routed signal nets;
- shift through each of the 12 chains passes; the four-state reset check
  passes (all five control outputs known from cycle 24);
- A0's views written (one session a corner) and read back: every view
  present, pins as the ports;
- clock reports (extraction read back, SS / TT / FF): clk_core insertion
  mean 689.2 / 521.4 / 422.0 ps (run r21: 665.9 / 513.4 / 424.3); port-path
  registers within 50 ps of the mean at TT and FF, and at SS one outside,
  ``u_rst_core/sync`` at -54.2 ps (the report's limit is 50 ps, sign-off's
  52.1 ps on its own extraction, where it reads 48.5 ps); 907 gate outputs
  over 207.3 / 162.6 / 137.4 ps (fails, at most 20); 12 / 13 / 12 of 20
  macro clock pins within 20 to 60 ps ahead of their registers (fails);
  clock-pin slew at TT 62.9 ps at the macro pin ``u_sq/u_cdf_ram_2/u_mem/clk``
  (fails; sign-off's item, over register clock pins, reads 49.5 ps);
- ``make selftest``: every own check failed on its bad input.

B0 on this layout
-----------------

``make b0-dry-run-round1 FLOW_THREADS=14``, alone after the sign-off run,
on that run's extraction, at 1.0 GHz:

.. code-block:: text

   parasitics: sign-off's extraction in build/signoff/moissanite_hpd
   --- round 1, start
   worst slack max -24.25
   worst slack min 5.67
   [INFO RSZ-0051] Resized 98 instances: 0 up, 0 up match, 0 down, 98 VT
   --- round 1, Vt swap pass 1 (98 swapped), on the extraction
   worst slack max 10.65
   [INFO RSZ-0038] Inserted 1 buffers in 100 nets.
   [INFO RSZ-0032] Inserted 18 hold buffers.
   --- round 1, after hold repair
   worst slack max 10.65
   worst slack min 10.02
   legalized 104 cells in their rows, 52 of them moved, the farthest by 3.050 um; 1 without room
   round 1: since A0 52 added, 0 removed, 98 resized, 0 moved, 150 in all

These are estimates before routing, with 150 instances touched of the 2,000
allowed. One legalized cell found no room in its row. The round itself
(routing, GDS, checks, sign-off run) was not run: it needs about 36 GB alone
and more time than was left.

Rebuild and listed clock misses
-------------------------------

On a machine without the earlier build, ``make gds``, started on commit
18376b7 (whose stages are those of run r22 and of commit 62348fd), rebuilt
the stages from synthesis at the fixed thread counts with run r22's
figures: placement -0.55 ps, tree -18.08 ps setup and +9.94 ps hold, global
route -68.49 / +7.81 ps after its repair, detailed route clean after
iteration 6 with the same violation counts (38,085, 5,389, 3,557, 35, 5, 5,
0) and 1,181,217 um of wire, in 1 h 47 min at fourteen threads, peak 41.3 GB.

``make gds`` on commit 6fc4e2d then ran the ECO stage and the final stage
from that detailed route, alone. The ECO stage repeated run r22's figures:
the same steps to +12.89 ps setup and +10.02 ps hold before legalization,
the whole block rerouted on its guides with the same violation counts
(37,658, then 5,330, 3,732, 139, 6, 2, 1, 1, 0), clean after nine iterations
in 1 h 40 min at a peak of 46.4 GB (run r22: 1 h 43 min, 47.0 GB), 1,179,894
um of wire, and the stage's extraction +10.36 ps setup and +5.67 ps hold;
the stage took 2 h 34 min in all. The final stage placed 1,031,273 fillers;
the picture drawn from the rebuilt final layout is byte for byte
``runs/r22_final.png``.

The clock report on the rebuilt final layout (extraction read back) wrote
the same item lists at one and at two threads. The failing items, with the
figures the report prints:

.. code-block:: text

   slow     clk_core gate outputs                         207.3
   slow     port-path registers (u_rst_core/sync)         -54.2
   slow     macro clock u_hsyn/u_row_ram_2                  7.1
   slow     macro clock u_hsyn/u_wgt_ram_0                 66.5
   slow     macro clock u_hsyn/u_wgt_ram_1                 66.3
   slow     macro clock u_hsyn/u_wgt_ram_2                 61.9
   slow     macro clock u_hsyn/u_wgt_ram_5                 12.3
   slow     macro clock u_pmap/u_pmap_ram_0               139.2
   slow     macro clock u_pmap/u_pmap_ram_1                83.1
   slow     macro clock u_sq/u_cdf_ram_2                   92.7
   typical  clk_core clock-pin slew (u_sq/u_cdf_ram_2)     62.9
   typical  clk_core gate outputs                         162.6
   typical  macro clock u_hsyn/u_row_ram_2                 -6.3
   typical  macro clock u_hsyn/u_wgt_ram_3                  4.1
   typical  macro clock u_hsyn/u_wgt_ram_5                 -6.2
   typical  macro clock u_ingress/u_fifo_ram rclk          10.4
   typical  macro clock u_pmap/u_pmap_ram_0               108.8
   typical  macro clock u_sq/u_cdf_ram_0                    7.6
   typical  macro clock u_sq/u_cdf_ram_1                    7.1
   fast     clk_core gate outputs                         137.4
   fast     macro clock u_hsyn/u_row_ram_2                -11.5
   fast     macro clock u_hsyn/u_wgt_ram_3                 -5.5
   fast     macro clock u_hsyn/u_wgt_ram_5                -15.4
   fast     macro clock u_ingress/u_fifo_ram wclk          18.7
   fast     macro clock u_ingress/u_fifo_ram rclk           3.0
   fast     macro clock u_pmap/u_pmap_ram_0                89.5
   fast     macro clock u_sq/u_cdf_ram_0                   -2.1
   fast     macro clock u_sq/u_cdf_ram_1                   -2.6

A macro clock figure is the pin's lead on the mean of its unit gate's
registers, negative for a lag; the window is 20 to 60 ps ahead. Each is
listed in ``flow/clock_misses.tsv`` with its pending row
(``clock_gate_outputs``, ``port_register_clock_ss``,
``macro_clock_pin_slew``, ``macro_clock_schedule``). ``make clock-reports``
then reports each as FAIL with its figure and passes at every corner (only
the 10, 9 and 9 listed misses fail). On the rebuilt layout the other own
checks (``make -k check-layout check-scan-final check-reset pictures`` and
``make check-views``, two threads, beside the sign-off run) pass: floorplan
and layers (SLVT 0.58%, 613 of 105,663 cells), shift through the 12 chains,
the four-state reset check (all five control outputs known from cycle 24)
and the views read back. ``make selftest`` saw every own check fail on its
bad input, the three bad listings made from this listing among them.
``make signoff-run SIGNOFF_JOBS=12`` took 1 h 41 min.

What was not run
----------------

B0's round on this layout beyond its dry run, B0's views, ``make signoff``
as one target (its A0 parts were each made on their own), and a look at the
worst slew nets' routes.
