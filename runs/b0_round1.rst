B0, round 1 on run r15's layout
===============================

Revision B0 moves clk_core to 1.0 GHz on A0's frozen netlist. Round 1
(``eco/round1.tcl``) starts from run r15's final layout and the parasitics of
run r15's whole sign-off run, repairs with Vt swaps first, then sizing and
buffering, then hold, legalizes the repaired cells in their own rows and
routes the block again on its guides. This is the first round that was
routed, streamed and signed off. It ran from the scripts of commit 6bc2258 at
14 threads.

Note that run r15's layout is not A0's last word: the ECO stage changed after
it (commit 4d0f8c4 and the two after it), so ``make b0`` on a later A0 layout
repeats this round on other figures.

Repair
------

The round's own timing, on sign-off's extraction of run r15 with placement
estimates for the nets it changes (before routing; estimates):

.. list-table::
   :header-rows: 1

   * - step
     - setup at 1.0 GHz (ps)
     - TNS (ns)
     - hold (ps)
   * - start (run r15's final layout)
     - -135.37
     - -33.81
     - -5.16
   * - 497 Vt swaps
     - -106.10
     - -10.35
     - -64.02
   * - sizing and buffering (807 resized, 27 buffers; repair_design: 331
       slew violations, 2 buffers, 5 resized)
     - -93.81
     - -5.24
     - -63.89
   * - hold repair (104 hold buffers, HB cells freed)
     - -93.81
     - -5.24
     - +5.04

The Vt swaps cost 59 ps of hold, which the hold repair bought back with 104
delay cells.

Placement and routing
---------------------

.. code-block:: text

   legalized 544 cells in their rows, 144 of them moved, the farthest by 6.344 um; 4 without room
   round 1: 548 cells new, resized or reconnected, 4 without room in their row
   round 1: since A0 133 added, 0 removed, 759 resized, 13 moved, 905 in all
   round 1: 1594 nets to route again

The four cells without room in their row were legalized by the detailed
placer with every other cell locked. The detailed route (the whole block on
its guides) went 42,547, 6,451, 4,988, 174, 7, 1, 0 violations in 54 minutes
at 14 threads, with a peak of 46.4 GB, close to the machine's 47 GB: it must
run alone. Wire: 1,231,772 um. The GDS was streamed with the SLVT views.

The project's own checks on the round's layout (``6_final.odb`` here is a copy
of run r15's final layout):

.. code-block:: text

   SLVT cells: 556 of 105948 standard cells, 0.525% (at most 25%)
   PASS  SLVT share
   since 6_final.odb: 133 added, 0 removed, 759 resized, 13 moved
   touched: 892 instances, 905 as sign-off counts them (at most 2000)
   PASS  touched instances

Sign-off
--------

``signoff run signoff/moissanite_hpd_b0.toml -D round=round1 -j 10`` (signoff
1.6d, 4,583 s, without --record), with the [frozen] start pointing at run
r15's final layout:

.. code-block:: text

   FAIL  frozen       8 of 9 items passed
           fail clock_tree: 19 changes: clkbuf_0_clktop_l3_347_w_net (was BUFx12f_ASAP7_75t_R ..., is BUFx12f_ASAP7_75t_SL ...) ... and 14 more
   FAIL  rtl          4 of 6 items passed
           fail registers: 434 of 15891 registers' next states differ from the RTL
           fail macros: 26 of 3588 macro inputs differ from the RTL
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 671 pins over; worst u_pmap/_2218_/B2 0.6552 ns (at most 0.32)
   FAIL  slack        38 of 42 items passed
           fail setup/func/SS: -0.068958 ns, u_fdec/buffer_count[1]$_SDFF_PP0_/QN to u_gate_parser/u_icg_clone_5/ENA; 182 of 36199 endpoints miss, by 3.64 ns in all
           fail output_setup/func/SS: -0.000903 ns, u_rst_core/sync$_DFF_PN0_/QN to m_lat_valid
           fail hold/func/SS: -0.000232 ns, u_parser/init_states[97]$_DFFE_PP_/QN to u_ldec/hold_states[97]$_DFFE_PP_/D; 1 of 36194 endpoints
   FAIL  clocks       13 of 16 items passed
           fail port_skew/func/SS/clk_core: 0.066857 ns (at most 0.05), u_ldec/u_egress/queue_data[1][52]$_DFFE_PP_/CLK at 0.5101, mean 0.577; 151 of 263 port registers over
           fail slew/func/TT: 66.857 ps (at most 60), u_ldec/u_egress/m_lat_data[62]$_SDFFCE_PP0P_/CLK; 70 of 15896 pins over
   SIGNOFF FAIL moissanite_hpd_b0 (not signed off): 23 passed; failed: rtl, frozen, slack, clocks, electrical, record

The 23 passing checks include equiv, lvs, drc, gatesim, grid, crossings and
power. ``record`` fails because this run was not made with --record.

.. list-table::
   :header-rows: 1

   * - figure
     - run r15 (A0, 960 MHz)
     - round 1 (B0, 1.0 GHz)
   * - setup at SS
     - -93.7 ps, 322 endpoints, TNS 11.2 ns
     - -69.0 ps, 182 endpoints, TNS 3.64 ns
   * - hold
     - -8.6 ps at worst (16 endpoints)
     - -0.2 ps at SS (1 endpoint)
   * - port skew at SS
     - 72.2 ps, 9 over 52.1 ps
     - 66.9 ps, 151 over 50 ps
   * - slew violations at SS
     - 711
     - 671
   * - touched instances
     - n/a
     - 905 of 2,000
   * - SLVT share
     - 0%
     - 0.525%

The round failed the frozen check, which alone makes the layout unusable for
B0: repair_timing's Vt swaps took 19 buffers of the clock trunk and tap trees
to SLVT. That is the likely reason why clk_core's mean arrival moved (577 ps
at SS against 682 ps in run r15) and 151 of the 263 port registers fell
outside B0's 50 ps window; it was not traced further. The slew violations are A0's, which the round did not attempt.

Fix and dry run
---------------

Commit cc41c32 holds every buffer, inverter and clock gate from the clock
ports to the clock pins (dont_touch, 1,167 cells) before the repairs, and
stops the round before routing if any of them changed master or place.
Commit 4a0c5e8 sizes and buffers only when the Vt swaps leave setup failing:
in the first dry run with the tree held, the swaps reached +4.0 ps at
1.0 GHz, and the sizing step, working toward its 10 ps margin, upsized one
cell and ended at -24.6 ps. The second dry run of round 1 on run r15's
layout, with sign-off's extraction and placement estimates (estimates, not
routed):

.. code-block:: text

   clock tree: 1167 cells held
   [INFO RSZ-0051] Resized 485 instances: 0 up, 0 up match, 0 down, 485 VT
   --- round 1, after Vt swaps
   worst slack max 4.01
   worst slack min -9.31
   --- round 1, after hold repair
   worst slack max 4.01
   worst slack min 5.01
   clock tree: all 1167 held cells unchanged
   round 1: since A0 52 added, 0 removed, 490 resized, 0 moved, 542 in all

The fixed round was then routed (commit 4a0c5e8, 14 threads): 111 cells
new, resized or reconnected, 695 nets to route again, detailed route 42,537,
6,446, 4,652, 229, 12, 1, 1, 0 violations in 47 minutes (peak 45.9 GB), GDS
streamed. On that layout:

.. code-block:: text

   SLVT cells: 485 of 105867 standard cells, 0.458% (at most 25%)
   touched: 542 instances, 542 as sign-off counts them (at most 2000)
   PASS  frozen       9 of 9 items passed, 247 s
   SIGNOFF PARTIAL moissanite_hpd_b0 (not signed off): 1 passed; not run: ...

Sign-off of the fixed round
---------------------------

``signoff run signoff/moissanite_hpd_b0.toml -D round=round1 --record -j 8``
(signoff 1.6d, 4,958 s, from a checkout of commit 4b59e4b with the round's
layout and run r15's final layout as [frozen] start):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 678 pins over; worst u_pmap/_2218_/B2 0.675 ns (at most 0.32)
           fail slew/func/TT: 419 pins over; worst u_pmap/_2218_/B2 0.6608 ns (at most 0.32)
           fail slew/func/FF: 332 pins over; worst u_pmap/_2218_/B2 0.659 ns (at most 0.32)
   OPEN  slack        36 of 42 items passed
           fail hold/func/SS: -0.01501 ns (at least 0), m_lat_ready to u_ldec/u_egress/queue_first[0]$_DFF_P_/D; 9 of 36194 endpoints miss, by 0.06285 ns in all
           fail hold/func/TT: -0.014179 ns (at least 0), m_lat_ready to u_ldec/u_egress/queue_first[0]$_DFF_P_/D; 12 of 36194 endpoints miss, by 0.09413 ns in all
           fail hold/func/FF: -0.007642 ns (at least 0), m_lat_ready to u_ldec/u_egress/queue_first[0]$_DFF_P_/D; 12 of 36194 endpoints miss, by 0.04972 ns in all
   OPEN  rtl          4 of 6 items passed
           fail registers: 1645 of 15882 registers' next states differ from the RTL: u_fdec.bus_beat[0], ...
           fail macros: 50 of 3588 macro inputs differ from the RTL: u_sq.u_cdf_ram_2.u_mem/addr_in[0], ...
   OPEN  clocks       12 of 16 items passed
           fail port_skew/func/SS/clk_core: 0.070831 ns (at most 0.05), u_ingress/read_bin[2]$_SDFFE_PP0P_/CLK at 0.6126, mean 0.6834; 11 of 263 port registers over
           fail slew/func/TT: 67.126 ps (at most 60), u_ldec/u_egress/m_lat_data[62]$_SDFFCE_PP0P_/CLK; 70 of 15896 pins over
           fail port_skew/func/TT/clk_core: 0.053051 ns (at most 0.05), u_ingress/read_bin[2]$_SDFFE_PP0P_/CLK at 0.4713, mean 0.5243; 5 of 263 port registers over
   SIGNOFF OPEN moissanite_hpd_b0 (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: lock, antenna, rebuilt, levels, faults, record

The shift mode repeats the same hold and slew items. Setup passes at every
corner: ``setup/func/SS: 0.004734 ns, u_parser/u_rx_slice/out_data[62]
to u_parser/u_lat_near/skid_data[62]`` (+4.7 ps at 1.0 GHz), output setup
+59.4 ps; TT +201.6 ps, FF +296.2 ps. The dry run's estimate was +4.0 ps.
The frozen check passes (9 of 9), as do equiv, lvs, drc, gatesim, grid, ir,
power and routing. The checks lock and record were not applicable in this
run: it ran from a separate checkout, beside which sign-off finds no locked
limits, so it judged no lock and took the --record run as not recordable;
its figures were still written to ``runs/signoff.csv`` (rows
``moissanite_hpd_b0``). The rtl check's count (1,645 registers) is the one
that its default draw gives on run r15's layout (``runs/r15_rtl_check.rst``).

Cause of the hold miss, from the run's hold report at SS: the input's
external delay counts from 626.3 ps, while the capturing register
``queue_first[0]`` is clocked at 744.2 ps behind ``clkfree_24``, a BUFx2 with
17 loads and 102 ps of slew (93.9 ps of delay), one of the nine ungated-group
buffers behind A0's slow clock pins (``runs/r16_eco_fixes.rst``). The clock
tree is frozen for B0, so the fix is A0's: the ECO stage now upsizes those
buffers (run r17). The port skew and clock-pin slew items are the same
class: A0's.

.. list-table::
   :header-rows: 1

   * - figure
     - run r15 (A0, 960 MHz)
     - round 1, first (B0)
     - round 1, tree held (B0)
   * - setup at SS
     - -93.7 ps, 322 endpoints
     - -69.0 ps, 182 endpoints
     - +4.7 ps
   * - hold
     - -8.6 ps at worst
     - -0.2 ps at SS
     - -15.0 ps at SS, 9 to 12 endpoints
   * - port skew at SS
     - 72.2 ps, 9 over 52.1 ps
     - 66.9 ps, 151 over 50 ps
     - 70.8 ps, 11 over 50 ps
   * - slew violations at SS
     - 711
     - 671
     - 678
   * - touched instances
     - n/a
     - 905
     - 542
   * - SLVT share
     - 0%
     - 0.525%
     - 0.458%

Views
-----

B0's hand-off views were written from the held round's layout with the
sessions of ``make b0-views`` (one session a corner, then one a mode; run by
hand into ``build/views/B0_round1`` while A0's flow was running, from the
scripts of commit 4357da5, which read the SLVT Liberty), and read back by
``scripts/check_views.py``:

.. code-block:: text

   PASS  netlist: 166 pins, names and directions as the ports
   PASS  LEF: 166 pins, names and directions as the ports
   LEF: size as the die, blockages on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7 M8 M9, supplies VDD (POWER), VSS (GROUND)
   PASS  Liberty SS: 166 pins, names and directions as the ports
   PASS  Liberty TT: 166 pins, names and directions as the ports
   PASS  Liberty FF: 166 pins, names and directions as the ports
   check_views: every view present, pins as the ports

clk_core's mean arrival at the registers in the SS view's clock file:
667.6 ps (clk_fab 104.1 ps).

What was not checked
--------------------

- The round's timing after routing was not measured by the flow; the
  figures after routing are sign-off's. The first round's estimate before
  routing (-93.8 ps) was 24.8 ps worse than sign-off's -69.0 ps; the held
  round's (+4.0 ps) was 0.7 ps worse than sign-off's +4.7 ps.
- The first round's output setup miss (-0.9 ps to m_lat_valid from the core
  reset synchronizer) was not traced; in the held round that path passes
  with +59.4 ps.
- The fixed round's dry runs ran at 4 threads; the routed round at 14.

Dry run on run r18's layout
---------------------------

``make b0-dry-run-round1`` with the round's script of the commit after
817f380 (Vt swaps in passes, counted by ``changed_since``), on run r18's final
layout and the parasitics of run r18's sign-off run (estimates before routing,
at 1.0 GHz, not routed):

.. code-block:: text

   parasitics: sign-off's extraction in build/signoff/moissanite_hpd
   --- round 1, start                                   worst slack max -26.18, min -66.12
   --- round 1, Vt swap pass 1 (130 swapped), on the extraction   worst slack max 10.22
   [INFO RSZ-0032] Inserted 33 hold buffers.
   --- round 1, after hold repair                       worst slack max -0.00, min 10.00
   round 1: since A0 73 added, 0 removed, 137 resized, 0 moved, 210 in all

The round's hold repair, unlike A0's stage, keeps no setup margin, and took
setup from +10.2 ps to 0.0 ps. The round has not been routed or signed off on
this layout.

Dry run on run r20's layout
---------------------------

``make b0-dry-run-round1`` with the round's script of commit e302982 (port
budgets' reference pins chosen on the extraction, hold repair keeping 10 ps of
setup), on run r20's final layout and the parasitics of run r20's sign-off run
(estimates before routing, at 1.0 GHz, 8 threads, not routed):

.. code-block:: text

   port budget reference: clk_core,u_fdec/buffer_beat[545]$_DFF_P_/CLK
   --- round 1, start                                             worst slack max -28.35, min -3.98
   --- round 1, Vt swap pass 1 (98 swapped), on the extraction   worst slack max 10.07
   [INFO RSZ-0039] Resized 7 instances.
   [INFO RSZ-0038] Inserted 2 buffers in 113 nets.
   [INFO RSZ-0032] Inserted 40 hold buffers.
   --- round 1, after hold repair                                 worst slack max 10.07, min 10.00
   round 1: 186 cells new, resized or reconnected, 5 without room in their row
   round 1: since A0 87 added, 0 removed, 105 resized, 0 moved, 192 in all

With the setup margin, hold repair keeps the +10.07 ps that the swaps reach
(on run r18's layout it took setup to 0.0 ps). The round's start repeats A0's
hold miss at FF (-3.98 ps with both corners in one session; sign-off read
-6.9 ps at FF), which the round's hold repair mends. The round has not been
routed or signed off on this layout: its detailed route (about 45 minutes at
the machine's whole memory) and B0's sign-off run (about an hour) did not fit
in the time left after run r20's sign-off.
