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

Sign-off
--------

``signoff run signoff/moissanite_hpd.toml --record -j 14`` (signoff 1.6d,
3,738 s, on run r18's final layout and GDS, from the working tree of commit
b5abc76, whose uncommitted edits were this record and the README only):

.. code-block:: text

   OPEN  rtl          4 of 6 items passed
           fail registers: 433 of 15891 registers' next states differ from the RTL: u_hsyn.row_load, u_parser.tile_wz, ...
           fail macros: 26 of 3588 macro inputs differ from the RTL: u_sq.u_cdf_ram_2.u_mem/clk, ...
   OPEN  electrical   1 of 13 items passed
           fail slew/func/SS: 477 pins over; worst u_pmap/_2218_/B2 0.6367 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst u_pmap/hold22594/Y 24.48 fF (at most 23.04)
           fail slew/func/TT: 373 pins over; worst u_pmap/_2218_/B2 0.6223 ns (at most 0.32)
           fail slew/func/FF: 327 pins over; worst u_pmap/_2218_/B2 0.6199 ns (at most 0.32)
   OPEN  slack        36 of 42 items passed
           fail hold/func/SS: -0.027126 ns (at least 0), scan_in[10] to u_fdec/cdf_low[13]$_DFF_P_/SI; 1 of 36194 endpoints miss, by 0.02713 ns in all
           fail hold/func/TT: -0.018068 ns (at least 0), scan_in[10] to u_fdec/cdf_low[13]$_DFF_P_/SI; 1 of 36194 endpoints miss, by 0.01807 ns in all
           fail hold/func/FF: -0.013699 ns (at least 0), scan_in[10] to u_fdec/cdf_low[13]$_DFF_P_/SI; 10 of 36194 endpoints miss, by 0.03392 ns in all
   OPEN  clocks       14 of 16 items passed
           fail port_skew/func/SS/clk_core: 0.071193 ns (at most 0.052085), u_ingress/read_bin[2]$_SDFFE_PP0P_/CLK at 0.6146, mean 0.6858; 6 of 263 port registers over
           fail port_skew/func/TT/clk_core: 0.053268 ns (at most 0.052085), u_ingress/read_bin[2]$_SDFFE_PP0P_/CLK at 0.4731, mean 0.5264; 3 of 263 port registers over
   SIGNOFF OPEN moissanite_hpd (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The shift mode repeats the hold, slew and capacitance items. Passing items
of note: ``setup/func/SS: 0.006118 ns, u_fdec/buffer_head[7] to
u_fdec/token_word[1]`` (+6.1 ps at 960 MHz; TT +215.0 ps, FF +311.7 ps;
output setup +84.5 ps), clock-pin slew 49.9 ps at TT (0 of 15,896 pins
over), pulse width, drc, lvs, equiv, gatesim, grid, ir (2.89%, 20.2 mV),
power (122.2 mW at TT, an estimate: the macros have typical-only views) and
routing. 1,235,036 um of wire. The figures were written to
``runs/signoff.csv``.

Causes of what is open, read from the run's reports:

- Hold: the worst path ends at ``u_fdec/cdf_low[13]``'s scan input from
  ``scan_in[10]``. That register is a chain end, and the stage put a delay
  buffer (``eco_clock_delay22304``, 37.2 ps) at its clock pin for port skew;
  the scan input's path was not given the matching delay. This is the
  stage's own doing and the next fix: repair hold after the clock fixes on
  the scan inputs too, or delay those chain ends less.
- Port skew: ``u_ingress/read_bin[2]`` stands 71.2 ps ahead of clk_core's
  mean and is not among the chain ends that ``chain_end_registers`` finds,
  so the stage did not delay it.
- Slew: the SLVT drivers left 477 pins at SS (run r15: 711), on detoured
  two-pin nets in u_pmap and on the requantizers' many-load nets.
- rtl: 433 registers with the check's default draw, the classes diagnosed on
  runs r13 and r15.

Against run r15's sign-off: setup -93.7 to +6.1 ps, clock-pin slew 66.5 to
49.9 ps (passes), port skew 72.2 ps with 9 over to 71.2 ps with 6 over,
slew 711 to 477 pins at SS, hold -8.6 ps (16 endpoints) to -27.1 ps (1
endpoint at SS, 10 at FF).

The project's own checks
------------------------

``make -k -j 3 own-checks`` on run r18's final layout (commit 873e54d; exit 2,
from the clock reports):

.. code-block:: text

   PASS  SLVT share: 1.04% (1103 of 106073 cells, at most 20%)
   PASS  chain  0: 1324 flops, pattern out after 1324 cycles   (and chains 1 to 11)
   reset check passed
   clk_core: 15675 register clock pins, insertion delay mean 744.6 ps, min 619.4, max 938.6, skew 319.2 ps   (SS)
   FAIL  clk_core unit gate outputs: 912 gates within 289.5 ps (at most 20)                                 (SS)
   PASS  port-path registers: 327 registers, worst -35.6 ps from the mean ... (within 50); 0 outside       (SS)
   clk_core: 15675 register clock pins, insertion delay mean 569.7 ps, min 475.5, max 725.2, skew 249.7 ps   (TT)
   FAIL  clk_core clock-pin slew: worst 66.3 ps at u_sq/u_cdf_ram_2/u_mem/clk (at most 60)                  (TT)
   clk_core: 15675 register clock pins, insertion delay mean 464.6 ps, min 387.5, max 600.0, skew 212.5 ps   (FF)
   check_views: every view present, pins as the ports   (netlist, LEF, Liberty at SS, TT and FF)

The own clock report's slew item also counts the macros' clock pins, where
sign-off's counts the registers' (49.9 ps): its worst is a parameter-table
macro's clock pin. The macro clock schedule misses the 20 to 60 ps window on
most macros at SS (from 51.2 ps late to 172.0 ps early), as in run r15.
The views of A0 were written from this layout (``build/views/A0``) and read
back.

What was not run
----------------

B0 has not been run on this layout. The self-test of the own checks was not
run on it.
