Repair on the global route, and the port-register clock feeds
==============================================================

Run r11: the flow from synthesis on a new build folder (the machine of run
r10 was replaced), at the RTL of commit 861e2e0 (unchanged). Synthesis to
scan stitching at commit 8f75953 (flow of run r10), eight threads; the clock
tree, its repair and global routing at twelve threads, five times, each
from the stitched placement with the flow of the commit named below. No
detailed route was started: none of the five reached a global route whose
timing was nearly met.

What run r10's sign-off run called for, and what this run changed:

- the lockup latch's path into the first clk_core scan flop's SI failed func
  hold by 314.2 ps at SS: the flow now times it as sign-off does, and the
  functional SDC bounds it as a crossing (below);
- 1,058 slew violations at SS with no repair_design after placement: the
  tree's repair and the global route's repair now run repair_design;
- setup -239.8 ps at global route and -263.9 ps extracted, with no repair
  after the tree: the global route stage now repairs slew, setup and hold
  on its own parasitics before detailed routing;
- port-register skew (226.6 ps) and a 596 ps clock slew behind a port-clock
  buffer: the port-clock feeds changed at each tree (below).

Synthesis, placement and scan
-----------------------------

.. code-block:: text

   standard cells placed         98,409 (as in run r10)
   worst setup slack, placement  +20.05 ps (run r10: +17.8 ps; same scripts and
                                 thread count, the difference not traced)
   scan                          12 chains, lockup latch after u_ingress/ready_q

``signoff --early`` on this placement passes (lock, placement, constrained,
sdc, exceptions) with the functional SDC of commit 9dd85b3, whose lockup
exception applies only once the latch exists.

``signoff --early`` on the fifth tree's global route database, where the
latch exists, fails exceptions: "2 of 23 exceptions match no path in any
mode", the lockup latch's set_max_delay and set_false_path -hold. Its audit
finds no endpoint behind them in func, while OpenSTA in the flow, with the
same SDC and scan_en at 0, reports the one path from scan_lockup to
u_fdec/product_save[20]'s SI under the set_max_delay (953.2 ps of slack at
SS) and no hold path; and sign-off's own slack check timed that path's hold
in run r10 (-314.2 ps at SS). Which of the two readings holds has not been
settled: the exceptions check will fail on it at the next sign-off run of a
routed layout, and the item stays open (a 'tool:' row in the pending list
if sign-off's two checks are found to disagree).

The five trees
--------------

All figures are the flow's, at SS for setup and at both corners for hold,
on placement wires after the tree's repair and on the global route's
parasitics after it; none is a sign-off figure.

1. Commit 3dc2296 (the lockup latch timed between the clocks, repair_design
   after the tree, repair on the global route). Stopped in the tree's repair:
   hold repair stopped at -346.1 ps on the lockup latch's SI path, which no
   delay can mend, since the two clocks' edges come arbitrarily close (it is
   a crossing); and one port-register group of 7 registers spread over 416 x
   64 um behind one BUFx4f. Commit 9dd85b3 bounds the lockup path in func
   like the other crossings (set_max_delay -ignore_clock_latency of one core
   period, no hold check; SI carries no data in func) and keeps a group
   within 30 um.

2. Commit 9dd85b3. Port groups within 30 um (largest 10.5 x 19.4 um), 52
   buffers, -39.0 to +66.2 ps from the mean (placement wires). Tree repair:
   repair_design found 8 slew violations; setup -81.8 ps (TNS -7.2 ns), hold
   -0.2 ps (3,581 endpoints, 81 hold buffers), 108,287 cells. Global route:
   no overflow, 1,438,703 um; -206.6 ps setup, -113.2 ps hold before repair;
   one repair round (242 slew violations taken, 1,889 cells new or resized)
   estimated -70.8 ps, but read -231.1 ps setup (TNS -24.2 ns) and -106.1 ps
   hold once its nets were routed. Up to eight port buffers hung on one upper
   tree net gave it about 600 ps of slew; the leaf buffers on that net came
   late too, and the egress queue registers' clocks came 270 ps after the
   mean at FF (hold -106 ps from m_lat_ready, which hold repair left with
   RSZ-0064).

3. Commit c2d7f94: one port buffer a tree net, two repair rounds. Port groups
   -81.9 to +133.9 ps (18 of 52 over 50 ps). Tree repair: setup -144.0 ps,
   hold -67.2 ps (3,512 endpoints, 67 hold buffers), 108,362 cells. Global
   route: no overflow, 1,442,561 um; before repair -236.6 ps setup, -201.5 ps
   hold (TNS -103.8 ns); round 1 (209 slew violations, 2,759 cells) estimated
   -154.2 ps and read -271.1 ps routed; round 2 (112 slew violations, 524
   cells) estimated -179.1 ps; after both, -239.5 ps setup (TNS -39.2 ns),
   -120.8 ps hold, 156 slew violations, the worst still at the port buffers'
   inputs (580 to 680 ps), since feeds were chosen by arrival with little
   weight on the wire to the group.

4. Commit ce3ad56: every feed within 40 um; the synchronizers' first stages
   and the ingress side bits fed as port registers (340 registers, 53
   buffers). Stopped after the tree: the egress groups could only be fed up
   to 337.3 ps early (placement wires).

5. Commit 53908e0: the feed is the first, by reach of 40, 80 and 160 um and
   then by a tree net of its own, whose arrival comes within 30 ps of the one
   wanted. Port groups -62.1 to +66.3 ps (13 of 53 over 50 ps).
   Tree repair: repair_design found 8 slew violations; setup -80.5 ps
   (TNS -5.2 ns), hold -9.8 ps, 108,289 cells. Global route: no overflow,
   1,436,685 um; before repair -183.1 ps setup, -130.5 ps hold (TNS -105.8
   ns); round 1 (230 slew violations, 1,687 cells) read -189.2 ps and -92.0
   ps routed (TNS -15.1 ns); round 2 (125 slew violations, 242 cells).

   .. code-block:: text

      after the two repair rounds, on the global route's parasitics
      worst setup slack   -142.6 ps, TNS -12.3 ns   (run r10: -239.8 ps, -181.8 ns)
      worst hold slack    -72.9 ps                  (run r10: -98.4 ps)
      worst setup paths   m_lat_ready to u_ldec/u_egress/zero_beats[*] (-142.6 ps), u_sq/a_scale
                          and a_mean (-136.1 ps), u_gate_parser/u_icg/ENA (-131.1 ps)
      worst hold paths    m_lat_ready to u_ldec/u_egress/remaining[11] (-72.9 ps)
                          and to tiles[2] (-41.8 ps); egress queue_data (-30 ps)
      clk_core arrival    15,652 registers, mean 828.6 ps, from 736.8 to 1,077.1 ps
                          (third tree: 692.1 to 1,207.8 ps); the 274 ungated
                          registers -36.0 to +248.5 ps from the mean, the gated
                          units' within -89.8 and +91.7 ps

   This database is the one the build folder keeps (``5_1_global_route.odb``).

.. image:: r11_congestion.png
   :width: 100%

The congestion map of the fifth tree's global route after its repair
(``flow/congestion.py``: guide demand over track capacity, power and the
router's adjustment not counted; 452 of 191,906 cells over 1.0, the
highest 1.47). The router reports no overflow. The hot spot is the middle
channel, as in run r10.

What the global route's paths show
----------------------------------

Read on the third tree's global route, and again on the fifth's
(``report_checks`` on the route's parasitics, and the clock arrival of every clk_core register grouped by the
clock gate above it):

- The worst setup paths are set by clock skew more than by logic. The worst,
  m_lat_valid at -248.5 ps, starts at the core reset synchronizer, whose
  clock arrives at 1,108.2 ps against a mean of 785.6 ps; the requantizer
  paths of u_hsyn launch at 875 ps and capture at 675 ps.
- The 274 ungated clk_core registers sit behind 20 to 26 levels of the tree
  builder's delay buffers (its latency balancing against the gated
  branches) and spread from 124 ps before to 391 ps after the mean; the
  write-pointer synchronizer and rst_ingress came last, at 1,206 ps. The
  gated units' registers lie within about 100 ps before and 175 ps after
  the mean (u_gate_hsyn, 8,759 registers: -102 to +175 ps; u_gate_pmap up to
  +294 ps).
- On the fifth tree the spread is smaller (340 ps against 515), and the
  worst paths are now the egress unit's, between m_lat_ready and registers
  whose clocks the port feeds put near the mean only by estimate.
- A repair on the route's parasitics read back as fixed values estimates
  each changed net by placement, and the changed nets' routes come out
  longer: each round lost 100 to 160 ps of its estimate once routed.

So the setup and hold left at the third tree's global route follow mostly
from the clock tree's balance (finding R8: about 300 ps of insertion and
gate outputs within 20 ps, against a spread of several hundred ps here),
which the port-register feeds only patch. On the fifth tree both the worst
setup and the worst hold paths start at m_lat_ready. The worst setup path
(to u_ldec/u_egress/zero_beats[5], captured 110 ps after the mean) holds six
hold cells, two of them HB4xp67 of 169 and 200 ps, 597 ps in all,
placed on the stems that fan m_lat_ready out to the egress registers: the
hold repair delayed the shared stems for the registers whose clocks come
late (remaining[11], tiles[2]), and so delayed the setup-critical branches
too. Two of the six (BUFx2) were added by the tree's repair, the other four,
both HB4xp67 among them, by the global route's repair rounds (read from
the two stages' databases).
A trial of the global route stage from the fifth tree's repaired database,
with ``-setup_margin 20`` given to the hold repair (six threads, in a
scratch copy), ended worse: -154.3 ps setup (TNS -14.8 ns) and -91.5 ps
hold. The flow keeps the hold repair without it.

The tree's balance and those egress paths are the next changes; detailed
routing waits for them.
