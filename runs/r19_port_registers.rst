Run r19: port registers and reference pins in the ECO stage (stopped)
=====================================================================

Run r19 repeats the ECO stage on run r15's detailed route
(``5_2_detail_route.odb``, RTL of 5dd985a) at 14 threads, with the fixes that
run r18's sign-off asked for (``runs/r18_swaps_before_route.rst``). It was
tried three times and each try was stopped before its detailed route ended,
so it has no layout, GDS or sign-off run. Run r20 carries its changes.

What changed from run r18
-------------------------

- Port registers in place of scan-chain ends. ``port_registers``
  (``flow/eco_fixes.tcl``) walks through logic from every port but the
  clocks, resets, ``scan_en`` and ``scan_mode``, and finds 341 registers
  (sign-off's functional port skew counts 263 on clk_core and 78 on
  clk_fab, 341 in all). Run r18 delayed only the chain ends, and left
  ``u_ingress/read_bin[2]`` 71.2 ps early at SS.
- The functional constraints are read again on the extraction
  (``read_func_constraints``), so that the port budgets' reference pins are
  chosen on the wires that sign-off times. At load the stage has no
  parasitics, and its reference for clk_core was
  ``u_fdec/zt_rd_data[151]``; on run r18's final layout with sign-off's
  parasitics that reference gave -66.1 ps of hold, and the one chosen again
  (``u_fdec/buffer_beat[1013]``) -28.9 ps, against sign-off's -27.1 ps on
  ``scan_in[10]`` to ``u_fdec/cdf_low[13]``. Run r18's hold repair did not
  see that path.
- A second hold repair to 4 ps without setup margin after the first
  (10 ps of hold, 10 ps of setup kept).

The three tries
---------------

Before the clock fixes every try repeats run r18's figures (SS, the stage's
extraction): -126.38 ps before repair, 559 drivers to SLVT, four Vt passes
of 379, 120, 27 and 3 swaps, +20.30 ps.

.. list-table::
   :header-rows: 1

   * - try (commit)
     - port registers delayed
     - setup after the clock fixes (ps)
     - setup after sizing (ps)
     - after hold repair, setup / hold (ps)
     - stopped
   * - a (cbc3c8f): window 30 ps
     - 128 registers, 138 buffers
     - +1.29
     - not run (the step ran only on negative slack)
     - +10.45 / -5.83
     - in the detailed route's start, for try b
   * - b (6b37739): window 45 ps, 60 ps of launch setup kept
     - 16 registers, 20 buffers
     - +1.29
     - stopped in this step
     - n/a
     - in the sizing step, for try c
   * - c (3301ffb): sizing below the 20 ps margin
     - 16 registers, 20 buffers
     - +1.29
     - +20.30 (5 cells resized, one pin swap)
     - +10.45 / -5.83
     - at the start of the detailed route, for run r20

The first line of each try's own log::

   341 port registers
   inserted 138 clock delay buffers at port registers      (try a)
   inserted 20 clock delay buffers at port registers       (tries b, c)

Diagnosis
---------

- Setup after the clock fixes is +1.29 ps in try a and in try b alike,
  with 138 and 20 delay buffers: the loss of 19 ps comes from the nine
  upsized ungated-group clock buffers (as in run r18, where the same step
  went to -5.63 ps), not from the port registers' delays. Commit 6b37739's
  message puts it on the delays; that attribution is wrong, and try b shows
  it. Its window of 45 ps and the 60 ps of launch setup kept stay, since
  they hold the delays to the registers that sign-off would fail.
- The sizing step ran only on negative slack and so left the margin
  for B0 unrepaired after the clock fixes; from try c it runs below the
  20 ps margin and restored +20.30 ps.
- Hold repair stopped at -5.83 ps (RSZ-0064) in tries a and c on
  ``u_hsyn/g_accumulator[1].u_accumulator/sum_c[19]``, the path between two
  taps that run r18 left at -5.7 ps at FF at sign-off. repair_timing puts
  its cells in front of the endpoint, whose setup paths leave no room.

Fix carried into run r20
------------------------

``repair_hold_upstream`` (``flow/eco_fixes.tcl``, commit e302982) puts one
HB1xp67 in front of the first load pin back along each remaining hold
path that has 60 ps of setup. Tried on run r18's final layout with
sign-off's parasitics and the references chosen again (a scratch session,
not the stage): 11 cells, hold from -28.87 ps to +1.41 ps, setup unchanged
at +15.52 ps (both corners of the flow in one session)::

   hold at u_fdec/cdf_low[13]$_DFF_P_/SI: -28.9 ps, HB1xp67_ASAP7_75t_R in front of hold17273/A, now 1.4 ps (setup there 303.2 ps)
   hold at u_hsyn/g_accumulator[1].u_accumulator/sum_c[19]$_DFF_P_/D: -3.2 ps, HB1xp67_ASAP7_75t_R in front of u_hsyn/g_accumulator[1].u_accumulator/_1286_/B, now 10.3 ps (setup there 122.8 ps)
   inserted 11 delay cells on hold paths away from their endpoints

Not checked: no try was routed, so the loss between the estimate before
routing and the extraction after it (run r18: 24.6 ps) was not measured
for these changes.
