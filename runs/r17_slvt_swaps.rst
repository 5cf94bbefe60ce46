Run r17: Vt swaps with SLVT in the ECO stage
============================================

Run r17 repeats the ECO stage on run r15's detailed route
(``5_2_detail_route.odb``, RTL of 5dd985a) with the script of commit cb588c1,
at 14 threads, then the final stage, the GDS and a whole sign-off run. It is
the fourth attempt at A0's setup after the extraction (runs r13, r15 and r16
before it) and the second at the slow clock pins, the early chain ends and the
slow nets.

What changed and why
--------------------

- Setup: run r15's ECO round sized and buffered on RVT and LVT to -83.4 ps on
  its estimate, and sign-off read -93.7 ps. B0's round 1 on run r15's layout
  swapped 485 cells to SLVT with the clock tree held and gained 139 ps at
  1.0 GHz (sign-off +4.7 ps, ``runs/b0_round1.rst``). A0 may hold up to 20%
  SLVT, so the ECO stage now swaps Vt first, SLVT included, with the clock tree
  held (dont_touch) so that no clock buffer changes Vt.
- The swaps go in passes. In the stage's first dry run, one pass of
  ``repair_timing -sequence vt_swap`` claimed +20.0 ps, and the extraction, read
  again after it, gave -80.0 ps: the repair re-estimates each swapped cell's
  nets on Steiner wires, where the router took many of them around the macro
  rows. Each pass is now judged again on the extraction, up to six passes,
  until the 20 ps margin holds or a pass swaps nothing.
- Clock pins and chain ends: the nine BUFx2 and BUFx3 ungated-group buffers
  behind every clock pin over 80 ps at SS are upsized to BUFx6f, and the
  chain-end registers more than 30 ps ahead of their clock's mean get up to
  three BUFx2 cells at their clock pins (as in run r16). B0's sign-off on run
  r15's layout traced its hold miss to one of those buffers, ``clkfree_24``.
- Slew: a stronger driver on each net whose extracted slew exceeds 272 ps
  (a buffer becomes a BUFx6f, an inverter an INVx4, another cell its SLVT
  twin), in place of run r16's 559 split nets, whose incremental global route
  stopped with GRT-0183.
- Hold is repaired to 10 ps over the uncertainty (run r15: 5 ps), with the HB
  cells freed for it alone. repair_design runs with the clock tree freed,
  since the held clock gates made it stop with RSZ-3006 on ``u_sq``'s enable
  root in the first dry run, and the tree is checked unchanged after it.

Repair, before routing
----------------------

Timing at SS on the stage's own extraction of the routed layout, with
placement estimates for the nets that a step changed (``build/flow/logs/
5_3_eco.log``). Pins over the slew or load limit are those that
``report_check_types -violators`` lists.

.. code-block:: text

   upsized 9 clock buffers behind clock pins over 80 ps
   inserted 12 clock delay buffers at chain ends
   clock tree: 1179 cells held
   stronger drivers on nets over 272 ps: 419 buffers upsized, 34 inverters upsized, 106 cells to SLVT, 2 left as they are
   [INFO RSZ-0034] Found 193 slew violations.
   [INFO RSZ-0038] Inserted 20 buffers in 193 nets.
   clock tree: all 1179 held cells unchanged
   [INFO RSZ-0051] Resized 4 instances: 1 up, 0 up match, 0 down, 3 VT
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 8 hold buffers.
   round 1: 1596 cells new or resized
   round 1: 3548 nets to route again

.. list-table::
   :header-rows: 1

   * - step
     - setup (ps)
     - TNS (ns)
     - hold (ps)
     - pins over limit
   * - before repair (run r15's detailed route)
     - -126.38
     - -17.47
     - -18.38
     - 955
   * - clock fixes
     - -126.38
     - -17.53
     - -18.38
     - 955
   * - stronger drivers (559)
     - -114.73
     - -11.87
     - -18.38
     - 405
   * - Vt pass 1 (344 swapped)
     - -80.04
     - -1.59
     - -32.56
     - 405
   * - Vt pass 2 (142)
     - -32.57
     - -0.32
     - -32.56
     - 405
   * - Vt pass 3 (17)
     - -27.02
     - -0.08
     - -32.56
     - 405
   * - Vt pass 4 (13)
     - -4.22
     - -0.01
     - -32.56
     - 405
   * - Vt pass 5 (4)
     - -3.71
     - -0.01
     - -32.56
     - 405
   * - Vt pass 6 (3)
     - -0.81
     - 0.00
     - -32.56
     - 405
   * - repair_design, sizing (estimate)
     - +20.01
     - 0.00
     - -32.56
     - 377
   * - hold repair (estimate)
     - +0.29
     - 0.00
     - -8.99
     - 377

Three findings from these figures:

- The Vt swaps bring the hold misses: the first pass took the worst hold
  from -18.4 to -32.6 ps, at ``u_hsyn/g_accumulator[1].u_accumulator/sum_c[19]``.
  A timing session on the detailed route before the stage (its extraction,
  FF) shows why that path is short against its clock: the launching register
  hangs below tap ``clktop_l3_209_e`` (clock pin at 359.6 ps) and the
  capturing one below ``clktop_l3_347_w`` (526.4 ps), 167 ps apart at FF.
  The two taps should arrive together by construction; the difference lies
  in the top tree (``clktop_l2_416_w`` 83.2 ps against ``clktop_l2_140_e``
  40.2 ps, and the pad buffer ``clktop_pad_4`` 82.5 ps against
  ``clktop_pad_3`` 26.2 ps at FF). Hold repair stopped at -9.0 ps there
  (RSZ-0064).
- Hold repair took setup from +20.0 to +0.3 ps on the estimate: its 8
  buffers and 5 resized cells used the setup margin down to zero.
- The stronger drivers cleared 550 of the 955 pins; of the 405 left, 235 lie
  in the hyper-synthesis requantizers (176 in ``g_requant[3]``, on nets with
  many loads) and 113 in u_pmap.

Legalization moved the 1,596 new and resized cells with every other cell
locked: total displacement 858.3 um, the largest 31.1 um.

Routing and the result
----------------------

The incremental global route gave the 3,548 nets on new, resized or swapped
cells new guides, and the detailed router routed the whole block again on
its guides: 42,676, 6,025, 4,473, 196, 23, 13, 13 and 0 violations in 49
minutes at 14 threads, with a peak of 47.2 GB (the machine has 47 GB). The
final stage and the GDS followed (the make run ended at 06:11 after 84
minutes).

The stage's own extraction of the routed result (``--- after the ECO``):

.. code-block:: text

   worst slack max -464.68
   worst slack min -5.99
   tns max -20221.02

499 pins were over the slew or load limit. A timing session on the stage's
database and that extraction shows the cause on the worst path, which ends
at ``u_pmap/u_pmap_ram_3/u_mem/wd_in[92]``:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        1  104.6   91.2   83.9 1234.7 ^ u_pmap/place13423/Y (BUFx6f_ASAP7_75t_R)
        2   15.5  141.6  904.1 2138.8 ^ u_pmap/place13422/Y (BUFx2_ASAP7_75t_R)

``place13423`` was one of the BUFx2 cells that the slew fix upsized to
BUFx6f (its load pin read 426 ps before the stage). Its net,
``u_pmap/net13422``, joins two pins 78.4 um apart, and the final DEF routes it
over 583.5 um (M5 267.3 um, M4 103.8 um, M2 83.7 um, M6 67.0 um, M3 57.1
um), down to the die's south edge and back: 104.6 fF and 1.74 ns of slew at
its load. The upsized cells, wider than the ones they replaced, were moved by
the legalization, and every net on them and on the swapped cells was given
new guides by the incremental global route through the crowded
parameter-map rows. So the stage lost 464 ps between the extraction before
routing and the one after it; run r15's stage, which gave 1,457 nets new
guides, lost 10 ps.

A dry run of B0's round 1 on this layout confirms it (estimates, at
1.0 GHz): -506.4 ps at the start, -166.3 ps after one pass of 669 Vt swaps,
and a second pass found nothing left to swap.

The whole sign-off run on this layout was started and stopped after 13
minutes (9 checks had passed: lock, size, design, structure, bench,
placement, coverage, mutants, equiv), to free the machine for run r18, since
the stage's own figure already showed the layout unusable. Run r17 has no
sign-off result. Its fix is in commit 4357da5 (run r18): the swaps, which keep
footprint, place and pins, run before the incremental global route starts,
so that their nets keep their guides; the slew fix swaps drivers to their
SLVT twins only; swapped cells stay locked while the rest is legalized; and
hold repair keeps 10 ps of setup.
