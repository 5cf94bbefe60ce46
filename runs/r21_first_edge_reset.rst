Run r21: the first-edge fabric reset RTL through the sign-off run
=================================================================

Run r21 takes the RTL of commit ff9155f, whose fabric reset acts at the first
``clk_core`` edge, from synthesis to a clean detailed route with the flow of
commit ccdc5cd, at the thread counts fixed in ``flow/flow.mk``. The ECO stage
of that commit ran first as a dry run (``ECO_DRY_RUN=1``), which stops before
legalization and routing, and then in full (``make gds``: ECO stage with its
route, final stage, GDS), followed by the whole sign-off run with
``--record`` (``make signoff-run SIGNOFF_JOBS=10``) beside the project's own
checks (``make -k -j 2 own-checks pictures FLOW_THREADS=2``). The RTL change
made a new netlist, so nothing of run r20 could be reused.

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


ECO stage and final layout
--------------------------

The full stage repeated the dry run's steps to the same figures (six Vt
passes, 76 port registers delayed, one clock buffer upsized, 13 buffers,
232 hold buffers: +16.81 ps setup, +10.00 ps hold before legalization). It
then legalized the cells and routed the whole block on its guides:

.. code-block:: text

   round 1: 1943 cells new or resized, 1527 of them Vt swaps in place
   round 1: 752 nets to route again
   detailed route: the wires of 105917 nets destroyed, every net to be routed again on its guides
   [INFO DRT-0199]   Number of violations = 39939.   (then 5900, 4038, 116, 0)
   --- after the ECO
   worst slack max 3.70
   worst slack min 4.53

The detailed route was clean after 4 optimization iterations in 1 h 49 min at
14 threads, with a peak of 46.6 GB, at the machine's limit; iteration 1
alone took 40 minutes. 1,187,577 um of wire. The stage's own extraction
read +3.70 ps setup and +4.53 ps hold after the route (run r20: -0.07 ps
and -3.98 ps). The final stage placed the fillers, and the GDS was streamed
with the SLVT views.

The picture of the final layout is ``runs/r21_final.png``, and the global
route's congestion map ``runs/r21_congestion.png``.

Sign-off
--------

``make signoff-run SIGNOFF_JOBS=10`` (2 h 1 min, beside the own checks and
B0's dry run):

.. code-block:: text

   SIGNOFF FAIL moissanite_hpd (not signed off): 24 passed; failed: slack, clocks, electrical; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail pending/hold/*/FF: nothing fails under the pending row moissanite_hpd:slack:hold/*/FF: remove the row
   fail slew/func/TT: 66.022 ps (at most 60), u_fdec/token_word[3]$_DFFE_PP_/CLK; 3 of 15893 pins over
   fail pending/capacitance/*/*: nothing fails under the pending row moissanite_hpd:electrical:capacitance/*/*: remove the row
   fail slew/func/SS: 211 pins over; worst u_sq/_07317_/C 0.5378 ns (at most 0.32), u_sq/_07469_/C 0.5378 ns (at most 0.32)
   fail registers: 434 of 15889 registers' next states differ from the RTL: ...

- slack: setup and hold pass at every corner in both modes. The check fails
  only on the pending row ``moissanite_hpd:slack:hold/*/FF``, which has
  nothing left under it (run r20 missed hold at FF by 6.9 ps); the row is
  removed. Setup +8.5 ps at SS (``u_hsyn/l1_first`` to
  ``u_hsyn/g_requant[0].u_requant/double_1[1]``), +206.1 ps at TT, +279.3 ps
  at FF; hold +19.0 ps at SS, +15.3 ps at TT and +4.5 ps at FF (the weight
  macro input ``u_hsyn/u_wgt_ram_0/u_mem/wd_in[42]`` from
  ``u_hsyn/cfg_held[42]``). Paths through the macros are estimates.
- electrical: 211 slew pins at SS, 130 at TT and 103 at FF in each mode
  (worst 0.538 ns at SS at ``u_sq/_07317_/C``; run r20: 486, 365, 312), open
  under their row; no capacitance pin over its limit, so the row
  ``moissanite_hpd:electrical:capacitance/*/*`` is removed.
- clocks: 14 of 16 items pass; port skew passes. Clock-pin slew at TT is
  66.0 ps on 3 of 15,893 pins (limit 60 ps), ``u_fdec/token_word[3]`` worst,
  on the 26-load net of the clock gate copy ``u_gate_fdec/u_icg_clone_51``
  (an ICGx8DC, the largest gate). The ECO stage mends clock pins over 80 ps
  at SS, taken as about 52 ps at TT, and this net reads 78.6 ps at SS: its
  wire keeps more of its slew at TT than a gate's delay does. A new pending
  row keys it (``moissanite_hpd:clocks:slew/*/TT``); run r20 passed at
  48.8 ps.
- rtl: 434 of 15,889 registers and 26 of 3,588 macro inputs unproved with
  the check's default draw, as on runs r18 and r20, open under their rows.
- drc, lvs, ir, power, crossings, gatesim, placement, macros, grid, sdc,
  constrained, exceptions and routing pass. Other figures
  (``runs/signoff.csv``): 122.1 mW at TT (an estimate: the macros have
  typical-only views), 1,187,580 um of wire, cell area 16,151 um2, 98,700
  cells at synthesis.

Own checks on the final layout
------------------------------

``make -k -j 2 own-checks pictures FLOW_THREADS=2``, beside the sign-off
run:

- floorplan and layer check of the final layout passes; SLVT share 1.46%
  (1,550 of 106,205 cells, at most 20%); 109,144 routed signal nets;
- shift through each of the 12 chains passes; the four-state reset check
  passes (all five control outputs known from cycle 24);
- A0's views written (one session a corner) and read back: every view
  present, pins as the ports;
- clock reports (extraction read back, SS / TT / FF): clk_core insertion
  mean 665.9 / 513.4 / 424.3 ps (run r20: 737.0 / 563.4 / 458.9); port-path
  registers within 39.5 / 28.0 / 21.9 ps of the mean (passes, at most 50);
  902 gate outputs over 277.4 / 204.7 / 165.5 ps (fails, at most 20); 12 /
  11 / 14 of 20 macro clock pins outside 20 to 60 ps ahead of their
  registers (fails); clock-pin slew 66.0 ps at TT (fails, as in sign-off).

``make selftest`` was not run on this layout.

B0 on this layout
-----------------

``make b0-dry-run-round1 FLOW_THREADS=3``, beside the sign-off run, on the
flow's own extraction (no finished sign-off run existed yet), at 1.0 GHz:

.. code-block:: text

   --- round 1, start
   worst slack max -21.70
   worst slack min 4.53
   --- round 1, Vt swap pass 1 (24 swapped), on the extraction
   worst slack max 10.66
   [INFO RSZ-0038] Inserted 1 buffers in 78 nets.
   [INFO RSZ-0032] Inserted 25 hold buffers.
   --- round 1, after hold repair
   worst slack max 10.66
   worst slack min 10.02
   round 1: since A0 27 added, 0 removed, 24 resized, 0 moved, 51 in all

These are estimates before legalization and routing. The round itself
(``make build/b0/round1.odb``, commit f080eb1) was started twice beside the
sign-off run and was killed both times by the kernel for want of memory as
its detailed router read the block (35.6 and 35.7 GB, with the sign-off run
holding about 13 GB): the round must run alone. A third start, alone at 14
threads with sign-off's extraction, repeated the dry run's figures, held
1,243 clock nets as special nets (112,292 shapes) and gave 2,266 nets to the
router (636 unrouted by the repair, 1,558 more of 974 neighbouring cells).
The router's first pass, which visits the whole block, stood at 50% after
11 minutes with 4,540 violations and 39.9 GB; it was stopped there to land
this work, before any layout was written. B0 has no layout on this RTL, and
the clock-wire check has not run at this size.

What was not run
----------------

A second sign-off run with the pending rows brought up to date (the verdict
above fails on the two rows that had nothing left under them, and on the
clock-pin slew that had no row), ``make selftest``, B0's round to its end,
its GDS, checks and sign-off run, and B0's views.
