Run r20: port registers, reference pins and hold away from the endpoints
========================================================================

Run r20 repeats the ECO stage on run r15's detailed route
(``5_2_detail_route.odb``, RTL of 5dd985a) with the script of commit
e302982, at 14 threads, then the final stage and the GDS, and the whole
sign-off run with ``--record`` (``signoff run signoff/moissanite_hpd.toml
--record -j 14``). It carries run r19's changes (``runs/r19_port_registers.rst``)
and adds ``repair_hold_upstream``.

What changed from run r18
-------------------------

- Every port register early by more than 45 ps (sign-off allows 52.1 ps) gets
  a clock delay buffer, up to three, while the paths it launches keep 60 ps
  of setup; run r18 delayed only the scan chains' ends (30 ps window).
- The functional constraints are read again on the extraction, after the
  first read and after the clock fixes, so that the port budgets' reference
  pins are chosen as sign-off chooses them.
- Sizing and buffering run whenever setup is under the 20 ps margin after
  the clock fixes (not only when it fails).
- Hold: repair_timing to 10 ps with 10 ps of setup kept, then to 4 ps with
  none, then ``repair_hold_upstream``: one HB1xp67 in front of the first load
  pin back along each remaining path whose setup slack is at least 60 ps.

The stage's own lines
---------------------

.. code-block:: text

   port budget reference: clk_core,stat_err$_SDFFE_PP0P_/CLK
   stronger drivers on nets over 272 ps: 559 cells to SLVT, 2 left as they are
   [INFO RSZ-0051] Resized 379 / 120 / 27 / 3 instances ... VT      (four Vt passes)
   upsized 9 clock buffers behind clock pins over 80 ps
   341 port registers
   inserted 20 clock delay buffers at port registers
   port budget reference: clk_core,u_fdec/buffer_beat[64]$_DFF_P_/CLK
   [INFO RSZ-0038] Inserted 20 buffers in 289 nets.
   [INFO RSZ-0051] Resized 5 instances: 2 up, 0 up match, 0 down, 3 VT
   [INFO RSZ-0032] Inserted 7 hold buffers.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   hold at u_hsyn/g_accumulator[1].u_accumulator/sum_c[19]$_DFF_P_/D: -5.8 ps, HB1xp67_ASAP7_75t_R in front of u_hsyn/g_accumulator[1].u_accumulator/_1285_/B1, now 5.6 ps (setup there 38.8 ps)
   inserted 1 delay cells on hold paths away from their endpoints
   round 1: 1588 cells new or resized, 1066 of them Vt swaps in place
   round 1: 997 nets to route again
   [INFO DRT-0267] cpu time = 09:13:12, elapsed time = 00:46:16, memory = 37281.54 (MB), peak = 47819.88 (MB)

No port register was left undelayed for want of setup.

.. list-table:: Timing at SS, the stage's extraction (estimates on changed nets before routing)
   :header-rows: 1

   * - step
     - setup (ps)
     - hold (ps)
   * - before repair
     - -126.38
     - -18.38
   * - after four Vt passes
     - +20.30
     - -32.56
   * - after the clock fixes
     - +1.29
     - -32.56
   * - after sizing and buffering
     - +20.30
     - -32.56
   * - after hold repair
     - +10.45
     - +4.62
   * - after routing (the stage's own extraction)
     - -0.07
     - -3.98

The detailed route was clean after 5 optimization iterations (46 minutes;
42,129 violations after the first pass). Its peak of 47.8 GB is at the
machine's 47 GB of memory (run r18: 46.7 GB).

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL moissanite_hpd (not signed off): 24 passed; failed: clocks; open: rtl, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
   fail hold/func/FF: -0.006874 ns (at least 0), u_hsyn/g_accumulator[1].u_accumulator/sum_a[9]$_DFF_P_/QN to u_hsyn/g_accumulator[1].u_accumulator/sum_a[17]$_DFF_P_/D; 7 of 36194 endpoints miss, by 0.02185 ns in all
   fail pending/*: nothing fails under the pending row moissanite_hpd:clocks: remove the row
   fail slew/func/SS: 486 pins over; worst u_pmap/_2218_/B2 0.6404 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst u_pmap/hold22570/Y 24.53 fF (at most 23.04)
   fail registers: 433 of 15891 registers' next states differ from the RTL: ...

- clocks: every item passes. Port skew 41.8 ps at SS, 33.4 ps at TT,
  31.1 ps at FF, 0 of 263 port registers over 52.1 ps (run r18: 71.2 ps,
  6 over); clock-pin slew 48.8 ps at TT. The check fails only because the
  pending row ``moissanite_hpd:clocks`` has nothing left under it; the row is
  removed.
- slack: setup passes at every corner, +1.8 ps at SS (``u_fdec/buffer_head[7]``
  to ``u_fdec/token_word[1]``, as in run r18: +6.1 ps), +211.0 ps at TT,
  +310.7 ps at FF; outputs +83.5 ps at SS. Hold passes at SS and TT; the
  scan-input path that run r18 missed by 27.1 ps passes. Hold at FF misses
  by 6.9 ps on 7 endpoints (21.9 ps in all), all in the accumulators
  ``u_hsyn/g_accumulator[1]`` and ``[4]`` (``sum_a[17]``, ``sum_a[14]``,
  ``sum_a[7]``, ``sum_a[4]``, ``sum_a[16]`` and two more), between taps of the
  top tree that stand far apart at FF. The stage read them on its own
  extraction at no worse than -3.98 ps; its repairs aim at 4 ps, which was
  not enough against sign-off's extraction at FF.
- electrical: 486 slew pins at SS, 365 at TT, 312 at FF, and one
  capacitance pin (the hold buffer ``u_pmap/hold22570``); the detoured nets
  of runs r15 to r18, unchanged by this run.
- rtl: 433 registers and 26 macro inputs unproved, as on run r18.
- Other figures (``runs/signoff.csv``): 122.2 mW at TT (an estimate: the
  macros have typical-only views), static drop 2.89% on VSS and 1.49% on VDD,
  1,235,040 um of wire, cell area 16,203.8 um2.

The 20 ps setup margin kept for B0 (finding R9) is not reached: +1.8 ps
at sign-off.

Own checks on the final layout
------------------------------

``make -k -j 2 own-checks``, beside the sign-off run:

- floorplan and layer check of the final layout passes; SLVT share 1.03%
  (1,088 of 106,051 cells, at most 20%);
- shift through each of the 12 chains passes; the four-state reset check
  passes;
- A0's views written (one session a corner) and read back: every view
  present, pins as the ports;
- clock reports (extraction read back, SS / TT / FF): clk_core insertion
  mean 737.0 / 563.4 / 458.9 ps; port-path registers within 37.0 / 30.5 /
  25.8 ps of the report's mean (passes, at most 50); gate outputs over
  292.0 / 230.7 / 199.1 ps (fails, at most 20); 17 / 12 / 9 failing items in
  all, the rest on the macro clock schedule; clock-pin slew 66.3 ps at TT on
  the macro pin ``u_sq/u_cdf_ram_2/u_mem/clk`` (fails; the register pins
  pass in sign-off at 48.8 ps).

``make selftest`` on this layout: every own check failed on its bad input
(floorplan, layers, scan, reset, listed reset misses, clock, power
sources). The power-sources check failed by a Tcl error (``invalid command
name "NULL"``: the database without a grid has no VDD net) rather than by its
own message; ``scripts/power_sources.tcl`` now stops with "no supply net VDD
in the database" on that input, and on the final layout it writes the same
feed points as ``signoff/power_sources.toml``. The whole self-test was not
run again after that change.

Next
----

- Hold at FF: ``repair_hold_upstream`` aims at 4 ps on the stage's
  extraction, where the worst endpoint read -3.98 ps after routing, and
  sign-off reads 7 endpoints at down to -6.9 ps at FF. The same repair with a larger margin at the fast corner, on
  pins with setup room (the accumulator paths had 120 to 500 ps on run
  r18's layout), is the next step; not run.
- Slew: the detours of the first global route around the macro rows stay.
