A designed clk_core distribution
================================

Run r12: the clock tree rebuilt as a distribution of the project's own, at
the RTL of commit 861e2e0 (unchanged). Five trees were built, each from a
stitched placement, each followed by the project's clock report at SS, TT
and FF with placement wires. The first two trees were built on run r11's
placement; the pins were then spread (commit e30fc07), the flow was rerun
from pin placement to scan stitching at eight threads (worst setup slack
+21.2 ps after placement's repair), and the last three trees were built on
that placement. The tree stage ran at ten threads, its
repair at eight and the global route at twelve.

Why
---

Run r11's fifth tree came from the tree builder run on the whole of
clk_core, with the unit gates cloned below it and the ungated registers
balanced against the gated branches by delay buffers. On its global route the
clk_core registers arrived from 736.8 to 1,077.1 ps, the 274 ungated
registers sat behind 20 to 26 levels of delay buffers, and five trees of
patches (port-register feeds, early macro feeds) had not closed the skew.

The distribution
----------------

``flow/cts.tcl`` now builds the tree from objects that it finds by query:

- The unit gates are sized to ICGx8DC. Each gate with more than 40 sinks is
  split into clones of at most 32 registers within 30 um, each placed at the
  centre of its registers and driving them directly. The gates' enables and
  test enables reach the clones through buffer trees.
- Nested gates (the 16 entry gates and two stage gates of the factorized
  decoder, two of the latent decoder, one of the scale quantizer) are taken
  off their parent, cloned the same way, and given copies of their parent,
  one for up to 8 nested gates within 30 um. These copies are later fed from
  an earlier point of their tap's tree, so that the nested gates' clock pins
  arrive with the other gates'.
- The 274 ungated clk_core registers are split into 27 groups of at most 32
  within 30 um, each behind one buffer at its centre. Each buffer's size is
  chosen, from buffers and delay cells, as the one whose registers arrive
  closest to the gated registers of the same tap.
- The top of the tree is a trunk of BUFx12f from the west clock pin along the
  middle channel (y = 52.7 um, between the south macros' tops and the north
  macros' bottoms, where no macro lies) to the middle of the strip, then a
  binary tree with equal branches (a quarter of the strip with a repeater
  halfway, an eighth, a sixteenth) to eight taps, BUFx12f at every branch
  point. Each tap takes the gates and ungated groups of one eighth of the
  strip.
- The tree builder runs only below each tap (``-clk_nets`` with the eight
  tap nets and clk_fab) and balances each tap's region on its own.
- The taps are then padded to the latest by one delay cell ahead of their
  branch buffer, chosen from six cells by timing each on all padded taps at
  once; a second pass pads again where a tap is still 12 ps early, and takes
  out a pad that leaves its tap further from the latest than before.
- Each macro clock pin gets a copy of its unit's gate beside it, fed from
  the point of its own tap's tree whose arrival comes closest to 40 ps ahead
  of the unit's registers, with its enables from the nearest clone.
- The per-group port-register feeds of runs r10 and r11
  (``flow/port_clocks.tcl``) are removed: every port-path register now lies
  within 50 ps of its clock's mean at every corner without them.

The five trees
--------------

The tree named r12a was the first version: a five-stage trunk, ICGx4 gates,
the nested gates left behind their parents, pads of one size with a 14 ps
estimate per pad, and macro gates fed from any point of the tree. Its macro
gates were fed from top-tree nets up to 280 um away, and the pads were
estimated at 14 ps where they cost 56 ps. Clock report at SS: clk_core mean
946.2 ps, skew 594.2 ps, gate outputs over 578.7 ps. It was not repaired.

r12b had ICGx8DC gates, a three-stage trunk, one parent copy for each nested
gate, macro feeds from the macro's own tap, and the pads chosen by timing.
The tree builder gave two or three levels below the taps, and the taps were
balanced to within 28 ps. After the tree's repair: setup -199.5 ps (TNS
-22.7 ns), hold -17.4 ps. Every one of the 350 violating endpoints was a
clock gate's enable fed from ``u_fdec/buffer_count``: the factorized
decoder's enable reached 31 clones and 100 parent copies.

r12c was the first on the new placement, with the builder's sink clustering
on (clusters of 10 within 25 um, ``-balance_levels``). One tap's tree came
out with a 606 ps slew at its second level, and that tap's registers arrived
at 1,000.9 ps against 593.7 to 621.2 ps for the others. It was discarded, and
sink clustering is off again.

r12d is the committed script (commit 644f39e): the clones within 30 um, one
parent copy for up to 8 nested gates (32 copies instead of 100), no sink
clustering. The run used that script in two forms that give the same
database: the channel's height written as 52.7 um, which the committed query
returns on this placement, and one extra write of the tree's database for
inspection.

Tap means at SS before and after padding (r12d, from the tree stage's log):

.. code-block:: text

   tap            before    after
   71_w           624.4     655.8
   71_e           602.8     663.6
   209_w          593.7     652.4
   209_e          616.1     651.8
   347_w          621.2     660.2
   347_e          609.8     649.0
   486_w          599.9     660.5
   486_e          657.2     654.6

Clock report, r12d, after the tree (``scripts/clock_report.tcl``, placement
wires):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Target
   * - clk_core mean insertion (ps)
     - 663.7
     - 492.9
     - 393.5
     - about 300 at SS
   * - clk_core spread, all clock pins with macros (ps)
     - 152.5 (579.8 to 732.3)
     - 106.5
     - 100.8
     - reported (run r11: 340 at SS on its global route)
   * - gate outputs that clock registers, spread (ps)
     - 150.8 (974 gates; 5% to 95%: 611.3 to 698.3)
     - 105.3
     - 99.5
     - 20
   * - port-path registers, worst from the mean (ps)
     - 29.2 (326, none over 50)
     - 29.4
     - 28.6
     - 50
   * - macro clock pins 20 to 60 ps ahead
     - 3 of 20
     - 12 of 20
     - 7 of 20
     - 20 of 20
   * - clock-pin slew, worst (ps)
     - 154.8
     - 99.0 (``u_ldec/u_egress/queue_data``)
     - 70.6
     - 60 at TT
   * - clk_fab mean insertion, spread (ps)
     - 171.9, 38.5
     - 116.6, 26.7
     - 86.1, 20.5
     -

Repair after the tree (``flow/cts_repair.tcl``), r12d:

.. code-block:: text

   cells after the tree          100,862 (1,034 clock gates, 26 top-tree cells, 194 below the taps)
   cells after its repair        104,747
   setup repair                  1,304 violating endpoints found; 1,066 resized, 94 buffers, 13 clones
   hold repair                   3,710 violating endpoints found; 538 hold buffers inserted
   worst setup slack             -37.19 ps, TNS -1,093.2 ps (run r11: -80.5 ps, TNS -5.2 ns)
   worst hold slack              +7.61 ps (run r11: -9.8 ps)
   worst setup endpoint          u_gate_hsyn/u_icg_clone_86/ENA

Global route of r12d (``flow/global_route.tcl``, twelve threads): no
overflow on any layer, 1,435,266 um of wire before repair (run r11:
1,436,685 um).

.. code-block:: text

   on the global route, before repair     setup -185.09 ps, TNS -62,402.8 ps, hold -72.32 ps
   repair round 1                         2,235 cells new or resized; its setup repair stopped at -180.9 ps
   before repair round 2                  setup -210.62 ps, TNS -102,520.7 ps, hold -13.94 ps
   repair round 2                         314 cells new or resized; its setup repair stopped at -152.9 ps
   after repair                           setup -175.48 ps, TNS -71,942.8 ps, hold -5.55 ps
   run r11, after repair                  setup -142.6 ps, TNS -12,286 ps, hold -72.9 ps

The congestion map of this global route is ``runs/r12_congestion.png``
(465 global-routing cells above their capacity by the guides' count,
highest 1.56, around the hyper-synthesis and the parameter-map channels;
the router itself reports no overflow). No picture of the tree was drawn.

Hold is nearly met on the route, but setup is not: on the route the repair
stops at 952 violating endpoints, most of them clock gates' enables, with
``u_gate_hsyn/u_icg_clone_43/ENA`` the worst. That path (tree stage, placement
wires) starts at ``u_pmap/pm_bank_ready[0]`` (clocked at 698.8 ps), runs
through the hyper-synthesis sequencer's enable logic (about 400 ps) and the
gate's enable tree (326 ps through five buffer levels), and ends at a clone
whose clock pin arrives at 509.2 ps. The enable therefore has about 190 ps
less than a period before its setup time, because a gate's clock pin comes a
gate and a leaf ahead of the registers it clocks. Four registers start every
enable path within 10 ps of failing at the tree stage:
``u_pmap/pm_bank_ready[0]`` (75 endpoints), ``u_fdec/buffer_count[0]`` (39),
``u_pmap/pm_bank_ready[1]`` (6) and ``u_hsyn/l1_first`` (3).

A fifth tree, r12e (commit fd6256a), clocked those source registers early:
each source register's clock driver (a clone or an ungated group's buffer)
got a copy beside it, clocking only the source registers and fed from its
tap's tree so that they arrive 100 ps ahead. The tree stage found 7 such
registers (those starting enable paths with negative slack at that stage)
and placed them within 11 ps of the wanted arrival. The clock report was
otherwise unchanged (SS: mean 665.9 ps, gate outputs over 156.2 ps, port
registers within 28.4 ps). After the tree's repair it was worse than r12d:

.. code-block:: text

   worst setup slack             -96.25 ps, TNS -11,329.9 ps (r12d: -37.19 ps, TNS -1,093.2 ps)
   worst hold slack              -66.29 ps, repair stopped after 206 hold buffers (r12d: +7.61 ps, 538 buffers)
   worst setup endpoints         u_pmap/pm_bank_ready to the hyper-synthesis clones' enables (-96.3 ps),
                                 m_lat_ready into the egress unit (43 endpoints, -93.3 ps)

The early copies took only the registers failing at the tree stage, and the
enables still fail from ``u_pmap/pm_bank_ready``; the paths into the early
registers lose what their enables gain. The step was taken out again (the
committed tree is r12d's), and its global route was not run.

``signoff run signoff/moissanite_hpd.toml --early`` on r12d's global route
database (two threads) passes lock, placement, constrained, sdc and
exceptions (3 of 3, with the lockup latch's exceptions in their new form):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 186 s
   figures: timed_endpoints=89587 exceptions=23 excepted_endpoints=17154 max_delays_ns=6.0417

What is open
------------

- Insertion stays at 663.7 ps at SS against the plan's 300 ps. The top of the
  tree takes about 360 ps at SS to the taps (seven BUFx12f stages of 45 to 65
  ps with 35 to 100 um of wire each), the pads 30 to 100 ps, the builder's two
  or three levels about 120 ps, the gate about 100 ps and the leaf 55 ps.
  The common trunk adds no skew, but the insertion enlarges each path's
  derated clock path.
- Gate outputs spread over 150.8 ps at SS against 20 ps. The spread follows
  the gates' loads (up to 32 registers within 30 um) and the slew at the
  builder's leaves, which drive the gates' large clock pins.
- The macro gates' feeds step by the builder's levels (about 40 ps), so
  only 3 of 20 macro pins lie in the window at SS; the tree stage's own
  timing, in a two-corner session, put 12 of 20 there. The difference between
  the two sessions' figures was not traced.
- The worst clock-pin slew (99.0 ps at TT) is behind one egress clone; the
  number of pins over 60 ps was counted only on r12b (86 of 15,891 at TT,
  all behind clones spread over up to 227 um, which the 30 um bound now
  prevents).
- The clock gates' enables limit setup on the global route. Neither the tree
  nor early clocking of their sources mends them; the next step is to
  compute each unit's enable a cycle ahead and register it beside its gates,
  an RTL change with this record as its reason, checked by the bench,
  mutants and coverage.
- A tree named r12 without a letter was started and is not reported: its
  script was edited while the run read it.
