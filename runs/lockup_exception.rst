The lockup latch's exceptions and the exceptions check
=======================================================

Settles the item left open by run r11: ``signoff --early`` on the global
route failed ``exceptions`` with "2 of 23 exceptions match no path in any
mode" (the lockup latch's set_max_delay and set_false_path -hold in
constraints/func.sdc), while the flow's OpenSTA timed the path under them.

Everything below was read on one database, the fifth tree's global route
of run r11 (``build/flow/5_1_global_route.odb`` of that run, read
only), with the functional SDC of commit cfc2e62 and then with the rewrite
of this commit; signoff 1.6d, OpenROAD's OpenSTA at SS and FF, no
parasitics.

The path exists with scan_en at 0
---------------------------------

The latch (DLLx1, clk_fab, D from u_ingress/ready_q) drives one pin, the SI
of u_fdec/product_save[20] (SDFHx1, clk_core). SDFHx1's SI has setup and
hold checks with ``when : "(D * SE)"`` and ``"(!D * SE)"`` and one of each
with no condition. scan_en's case analysis disables only the conditional
ones (``report_disabled_edges``):

.. code-block:: text

   flush$_SDFF_PP0_ CLK SI when: D*SE constant SE=0
   flush$_SDFF_PP0_ CLK SI when: !D*SE constant SE=0

so the SI pin stays an endpoint in func. The exceptions check's own audit
(``timing/func/SS/audit.tsv``, SDC of cfc2e62) lists the path in its census
of crossings, and then finds nothing under either exception:

.. code-block:: text

   start   clk_fab  clk_core  u_fdec/product_save[20]$_DFFE_PP_/SI  scan_lockup/Q
   covers  set_max_delay   constraints/func.sdc:92  0
   covers  set_false_path  constraints/func.sdc:94  0

Why the audit finds no path
---------------------------

The audit counts an exception's paths with ``sta::find_timing_paths
-path_delay min_max`` and the exception's own -from, -through and -to,
after its other searches. In the timer, a search filtered by -from a clock
together with -through a latch's output finds nothing; the same path is
found without either of them. Counts on this database, each search after
another filtered one (``-from clk_fab -to`` the side bits), with ideal and
with propagated clocks, scan_en at 0 (``report_checks`` of the first form
found no path with scan_en free as well):

.. code-block:: text

   -from clk_fab -through scan_lockup/Q -to clk_core      0
   -from clk_fab -through scan_lockup/Q                   0
   -from clk_fab -through scan_lockup/Q -to <the SI pin>  0
   -through scan_lockup/Q -to clk_core                    1  product_save[20]/SI, path delay
   -through scan_lockup/Q                                 1
   -from clk_fab -to <the SI pin>                         1
   -from scan_lockup (cell or CLK pin) -to clk_core       1

The first form found the path only after certain other searches (one
through the latch's output alone, or one through its D), which is how a
session like the flow's can see it. Neither scan_en's case analysis, nor ideal clocks, nor the latch as such
hides the path: the filter does.

What sign-off's slack check does with it
----------------------------------------

The slack check cannot be pointed at this database: it extracts parasitics
afresh, and stops where no net is routed in detail. Its session was run
instead from a private copy of the early run's ``sta.tcl`` (outside the
repository), with the whole run's loading (propagated clocks) and its own
slack procedure, which lists every endpoint unfiltered. The copy serves
diagnosis only and gives no sign-off figure. Its SI rows at SS and FF, and
the worst hold:

.. code-block:: text

   SDC                         SS setup   SS hold    FF setup   FF hold   worst hold SS
   lockup exceptions removed   +114.7 ps  -114.2 ps  +62.0 ps   +5.1 ps   -114.2 ps (this path)
   cfc2e62 (-from clk_fab ...) +953.2 ps  (none)     +999.2 ps  (none)    -70.2 ps
   this commit                 +953.2 ps  (none)     +999.2 ps  (none)    -70.2 ps

   slack  max  setup  0  0.953234  u_fdec/product_save[20]$_DFFE_PP_/SI  scan_lockup/Q
   Path Group: path delay ... 1.0417 max_delay ... 0.9532 slack (MET)

Without the exceptions the slack check times the hold between the two
clocks, as in run r10 (-314.2 ps there, on the final layout's extracted
wires). With either form the set_max_delay bounds the path and its hold is
not timed. So on cfc2e62's SDC sign-off's two checks disagreed: the slack
check applied the exceptions that the exceptions check found matching no
path.

Decision
--------

The path exists with scan_en at 0, so the bound stays. The two exceptions
now name ``-through scan_lockup/Q -to clk_core`` without ``-from
[get_clocks clk_fab]``. They cover the same paths: every path through the
latch's output starts at clk_fab (the latch and ready_q, at its D, are both
clk_fab's), and the slack rows above are the same for both forms. With the
rewrite both checks agree, so no 'tool:' row is needed. The reason comments
stay, with a note on the form.

``signoff run signoff/moissanite_hpd.toml --early`` with this commit's SDC:

.. code-block:: text

   5_1_global_route.odb
   PASS  constrained  19 of 19 items passed, 221 s
   PASS  exceptions   3 of 3 items passed, 221 s
   PASS  sdc          21 of 21 items passed, 221 s
   figures: timed_endpoints=88996 exceptions=23 excepted_endpoints=16955 max_delays_ns=6.0417
   covers  set_max_delay   constraints/func.sdc:96  1
   between set_max_delay   constraints/func.sdc:96  max  0 0  clk_fab  clk_core  u_fdec/product_save[20]$_DFFE_PP_/SI
   covers  set_false_path  constraints/func.sdc:98  1
   between set_false_path  constraints/func.sdc:98  min  0 0  clk_fab  clk_core  u_fdec/product_save[20]$_DFFE_PP_/SI

   3_3_place.odb (no latch; CI's database)
   PASS  exceptions   3 of 3 items passed, 236 s
   PASS  constrained  19 of 19 items passed, 237 s
   PASS  sdc          21 of 21 items passed, 237 s
   figures: timed_endpoints=54780 exceptions=21 excepted_endpoints=16131 max_delays_ns=6.0417

Excepted endpoints rose from 16,953 to 16,955 on the global route: the SI
pin, now counted under both exceptions.
