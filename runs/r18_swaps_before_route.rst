Run r18: Vt swaps ahead of the incremental global route
=======================================================

Run r18 repeats the ECO stage on run r15's detailed route
(``5_2_detail_route.odb``, RTL of 5dd985a) with the script of commit 4357da5,
at 14 threads, then the final stage and the GDS. It answers run r17's loss
of 464 ps in the reroute (``runs/r17_slvt_swaps.rst``).

What changed from run r17
-------------------------

- The slew fix and the Vt-swap passes run before ``global_route
  -start_incremental``, with the clock tree held. A swap keeps the cell's
  footprint, place and pins, so its nets keep the first global route's
  guides; the incremental route gives new guides only to the nets of new,
  resized or moved cells.
- The slew fix swaps each slow net's driver to its SLVT twin (same
  footprint) instead of upsizing buffers and inverters, which moved them.
- Swapped cells are locked while the placer legalizes the rest.
- The clock fixes (nine ungated-group buffers to BUFx6f, twelve chain-end
  delay buffers) follow the swaps, inside the incremental route.
- Hold repair keeps 10 ps of setup (``-setup_margin 10``).

Repair, before routing
----------------------

Timing at SS on the stage's own extraction of the routed layout, with
placement estimates for the nets that a step changed; the setup figures after
the slew fix and after each Vt pass are on the extraction read again.

.. code-block:: text

   clock tree: 1167 cells held
   stronger drivers on nets over 272 ps: 559 cells to SLVT, 2 left as they are
   upsized 9 clock buffers behind clock pins over 80 ps
   inserted 12 clock delay buffers at chain ends
   clock tree: 1179 cells held
   [INFO RSZ-0038] Inserted 20 buffers in 289 nets.
   clock tree: all 1179 held cells unchanged
   [INFO RSZ-0051] Resized 28 instances: 10 up, 0 up match, 0 down, 18 VT
   [INFO RSZ-0032] Inserted 7 hold buffers.
   clock tree: all 1179 held cells unchanged
   round 1: 1628 cells new or resized, 1076 of them Vt swaps in place
   round 1: 1063 nets to route again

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
   * - 559 drivers to SLVT
     - -96.78
     - -10.65
     - -18.38
     - 487
   * - Vt pass 1 (379 swapped)
     - -56.55
     - -0.43
     - -32.56
     - 487
   * - Vt pass 2 (120)
     - -38.14
     - -0.23
     - -32.56
     - 487
   * - Vt pass 3 (27)
     - -22.78
     - -0.17
     - -32.56
     - 487
   * - Vt pass 4 (3)
     - +20.30
     - 0.00
     - -32.56
     - 487
   * - clock fixes
     - -5.63
     - -0.01
     - -32.56
     - 487
   * - repair_design, sizing (estimate)
     - +20.30
     - 0.00
     - -32.56
     - 476
   * - hold repair (estimate)
     - +10.45
     - 0.00
     - -9.22
     - 476

The swaps to SLVT alone took setup from -126.4 to +20.3 ps on the extraction.
The clock fixes then cost 25.9 ps: the upsized ungated-group buffers clock
their registers earlier, which shortens the paths into them. Hold repair
kept 10 ps of setup as asked, and again stopped short of its margin
(RSZ-0064) at -9.2 ps on ``u_hsyn/g_accumulator[1].u_accumulator/sum_c[19]``,
whose launching and capturing registers hang below two taps 167 ps apart at
FF (run r17 record). The SLVT-only slew fix left 487 pins over the limit
(run r17's upsizing: 405).

Legalization moved 552 cells (the new and resized ones; the 1,076 swapped
cells stayed locked) by 609.8 um in all and 31.1 um at most.

Routing and the result
----------------------

The incremental global route gave the 1,063 nets on new, resized and moved
cells new guides, and the detailed router routed the whole block again on
its guides: 42,116, 6,967, 4,976, 252, 23, 2, 1, 1 and 0 violations in 42.9
minutes at 14 threads, with a peak of 46.7 GB. The final stage and the GDS
followed; the make run took 67.6 minutes.

The stage's own extraction of the routed result (``--- after the ECO``):

.. code-block:: text

   worst slack max -4.26
   worst slack min -5.69
   tns max -7.72

478 pins were over the slew or load limit, the worst at
``u_pmap/_2218_/B2`` (636.7 ps). Against run r17 (-464.7 ps) the stage now
loses 14.7 ps in the reroute, from the +10.5 ps estimate to -4.3 ps; against
run r15's ECO stage (-93.4 ps after its reroute) it gains 89 ps.

The stage's log file in the build folder holds only the first 8 kB of the run:
a second, mistaken ``make`` in the same folder opened the same log while the
stage ran and was stopped within seconds. The make run's standard output,
which holds every line of the stage's log, was copied in its place.

SLVT share on the final layout (``scripts/check_eco.py slvt``): 1,103 of
106,073 standard cells, 1.040% (A0 allows 20%).
