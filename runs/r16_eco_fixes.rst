Run r16: clock and wire fixes in the ECO stage
==============================================

Run r16 repeats run r15's ECO stage on run r15's detailed route
(``5_2_detail_route.odb``, RTL of 5dd985a) with three fixes ahead of the
timing repair, each aimed at a cause found in run r15's sign-off run. It ran
at 14 threads in three tries, from commits 4d0f8c4, 7ea2840 and d1a3cfd (the
last is the script of ``ECO_FIXES=1`` at commit c40769c). It did not
finish: the incremental global route stopped after two hours with
GRT-0183. No layout, GDS or sign-off run came from it.

Causes read from run r15
------------------------

The causes were read from run r15's sign-off reports and from timing sessions
on run r15's layout with sign-off's SPEF at SS and TT.

- Clock-pin slew: all 70 clock pins over 60 ps at TT sit behind nine
  ungated-group buffers (``clkfree_15`` and ``clkfree_18`` to ``clkfree_25``),
  BUFx2 and BUFx3 cells with 17 or 18 registers each, sized to match the
  gates' delay. The other ungated groups, behind BUFx12f, reach 17 to 20 ps.
- Port skew: the registers over 52.1 ps are the ends of the scan chains. In
  the functional mode the chains' first and last flops count as port
  registers (``scan_in`` and ``scan_out`` carry budgets), and nine of the 24
  lay 52 to 72 ps ahead of clk_core's mean at SS (``u_ingress/read_bin[2]``
  -71.9 ps, ``fetch_cut`` -71.0 ps, ``u_hsyn/pass_bias[170]`` -61.8 ps).
- Slew: 278 nets carried the 711 pins over 320 ps at SS, 223 of them in
  u_pmap, mostly two-pin nets from BUFx2 repair buffers. Their routes are
  2.3 times their bounding box (median 47 um of DEF length against 20 um),
  on M2 to M6 with many jogs. repair_design buffers on its own Steiner
  estimate, so it sees no need for a buffer on such a net, which is why run
  r15's ECO repair found 423 violations and added 55 buffers.
- Hold: the m_lat_ready paths were repaired to 5 ps on estimates and lost up
  to 13.6 ps in the whole block's reroute.

Fixes
-----

``flow/eco_fixes.tcl``, called from ``flow/eco.tcl``:

- Upsize each buffer that drives a clock pin slower than 80 ps at SS (about
  52 ps at TT, from run r15's ratio of 102.9 to 66.5 ps) to BUFx6f.
- Delay each chain-end register more than 30 ps ahead of its clock's mean at
  SS with up to three BUFx2 cells in front of its clock pin.
- Split each net whose extracted slew at a load exceeds 272 ps (85% of the
  limit) with a BUFx4 halfway between the driver and the loads' centre, and
  hold the new buffers (dont_touch) through the setup repair so that its
  buffer removal, which judges them on Steiner wires, keeps them.
- Repair hold to 10 ps instead of 5 ps.

Results before routing
----------------------

.. code-block:: text

   upsized 9 clock buffers behind clock pins over 80 ps
   chain end u_hsyn/cfg_held\[102\]$_DFFE_PP_ on clk_core: -6.4 ps from the mean after 2 buffers
   chain end u_hsyn/pass_bias\[170\]$_DFF_P_ on clk_core: -14.6 ps from the mean after 2 buffers
   inserted 12 clock delay buffers at chain ends
   split 559 nets whose slew exceeds 272 ps
   [INFO RSZ-0034] Found 19 slew violations.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   round 1: 1367 cells new or resized
   round 1: 2880 nets to route again

.. list-table::
   :header-rows: 1

   * - step (SS, extraction with estimates for changed nets)
     - setup (ps)
     - TNS (ns)
     - hold (ps)
   * - before repair (run r15's detailed route)
     - -126.38
     - -17.47
     - -18.38
   * - after the clock and wire fixes
     - -83.11
     - -9.93
     - -35.50
   * - after setup repair (313 resized, 18 buffers, 17 removed)
     - -83.42 (104 endpoints)
     - -4.24
     - -42.64
   * - after hold repair (5 buffers, 6 resized)
     - not reported
     - not reported
     - +1.47

The three fixes together took the worst setup path from -126.4 to -83.1 ps
before any timing repair (which fix gave how much was not measured; the setup
repair then cut TNS but not the worst path), and repair_design then found 19 slew violations where run r15
found 423. The new clock delays cost hold, and the hold repair reached
+1.5 ps, not its 10 ps margin.

Failures
--------

The figures above are from the third try; the second gave the same figures
up to where it stopped.

- First try: the timer stopped with EST-0104 (inconsistent parasitics
  state) after the clock buffers were swapped. Fixed by reading the
  extraction again after the swap (commit 7ea2840).
- Second try: hold repair stopped with RSZ-3009 (insert_buffer with no
  loads) on ``u_sq/row_inverted[419]``, whose only load was a held split
  buffer. Fixed by freeing the split buffers before hold repair (commit
  d1a3cfd).
- Third try: the incremental global route (``global_route
  -end_incremental``) ran single-threaded in the 3D maze route from 23:22
  and stopped after about two hours:

  .. code-block:: text

     [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clktop_l3_347_e_net
     [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clktop_l3_347_e_net
     [ERROR GRT-0183] Net u_pmap/ram_rdata\[446\]: heap underflow during 3D maze routing.

  Run r15's incremental global route, with 1,457 nets to route again, took
  seconds. The likely cause is that most of the 559 split buffers stand in
  the congested parameter-map channels, where the maze route found no room;
  this was not measured (no congestion report was written).

Because of this, commit c40769c puts the fixes behind ``ECO_FIXES=1`` and
the default ECO stage repairs as in run r15. That default was not run again
in this form.

Next
----

The split nets need routes that the router can find: a fresh global route
of the whole block after the fixes, in place of the incremental one (the ECO
routes the whole block again anyway), or splits placed outside the
parameter-map channels. The clock-buffer and chain-end fixes do not add
cells in those channels and can be tried alone.
