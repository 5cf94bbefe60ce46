The rtl check on run r15's layout
=================================

Run r15 takes the registered-enable RTL of commit 5dd985a through the whole
flow (see the run record "Tap drivers held in place, routed and signed off").
Its sign-off run left the rtl check open with 1,645 of 15,882 registers and
50 of 3,588 macro inputs unproved, against 434 registers on run r13's final
layout and on the stitched placement. Read this record beside the record
"Diagnosis of the rtl check's unproved registers", whose section "How to
read points.txt" explains the verdicts (differs, unmatched, undecided, only
in) used below.

The result in short: the points added since run r13, 1,215 registers and 24
macro inputs, are the check's own failed guess. Every one of them reads the
parser's ``cfg_beat`` register, their logic is the same on every database
from the stitched placement to the final layout, and the check proves them
on some of those databases and not on others. On the final layout itself
they are proved when the check is run with ``--seed 2``. No register
differs from the RTL. The net rise is 1,211 registers, because
``u_parser.beat`` turns from four unmatched bits into one unmatched coding
and ``u_parser.tile_hz`` moves to undecided.

What was run
------------

The check was run alone, at commit 6bc2258 (the RTL and ``design.json`` are
those of 5dd985a, unchanged since), with signoff 1.6d, from a worktree of the
repository whose ``build`` pointed at a scratch folder. In that folder
``build/flow/6_final.odb`` was a link to one of run r15's databases at a
time, and ``files.synth`` and ``files.gds`` were links to run r15's own
``1_2_yosys.v`` and ``6_final.gds``. Every run had its own out folder:

.. code-block:: text

   signoff run signoff/moissanite_hpd.toml --only rtl -j 3 --out OUT

.. list-table::
   :header-rows: 1

   * - database
     - content
     - time (s)
   * - ``1_synth.odb``
     - run r15's synthesis, no scan and no tree
     - 497
   * - ``3_4_scan.odb``
     - stitched placement
     - 596
   * - ``4_1_cts.odb``
     - clock tree, before its repair
     - 576
   * - ``4_2_cts_repair.odb``
     - clock tree after its repair
     - 592
   * - ``5_2_detail_route.odb``
     - detailed route, before the ECO round
     - 598
   * - ``5_3_eco.odb``
     - after the ECO round
     - 600
   * - ``6_final.odb``
     - final layout, default seed
     - 564
   * - ``6_final.odb``
     - final layout, ``--seed 2``
     - 587

The link was moved to the next database once the running check had copied
its own, so the input hashes in some of these runs' ``report.json`` belong
to the next database. The copy that each run keeps in its ``layout`` folder
was checked against its source by SHA-256, and every one is the database
named in the table.

The final layout's figures in the class table are those of run r15's whole
sign-off run (``points.txt`` of 2,134 lines), together with that run's
equiv result. The check alone on the same database with the default seed
gives the same points line for line. A first try of the two final-layout
runs was stopped by the kernel for lack of memory while another job's
detailed route held about 45 GB, and both were run again afterwards.

The netlists were compared with a short Python script in the scratch folder
(not kept in the repository). It reads each run's exported ``final.v`` and
writes, for the data pin of every flip-flop and for every macro input, the
logic back to the flip-flops, macros and ports, with buffers, hold buffers,
inverter pairs, drive strength and threshold voltage set aside and like pins
sorted. A clock pin is followed through the tree to its gate, whose enable,
test enable and clock are written the same way. Two points compare equal
when these texts are the same.

The check's lines
-----------------

Synthesis (``1_synth.odb``): the check fails only because the pending row
then has nothing under it::

   FAIL  rtl          7 of 8 items passed, 497 s
           fail pending/*: nothing fails under the pending row moissanite_hpd:rtl: remove the row
           note: not a full proof: 134 of 51475 compare points rest on 20000 random cycles
                 (u_hsyn.g_lane[14].u_lane.product[10], ... and 131 more)

Its items say "15832 of 15966 registers' next states proved", "3588 of 3588
macro inputs proved" and "0 differences from the RTL in 64 random runs of
20000 cycles". The 134 undecided points are 128 MAC lane product bits, 4 of
``u_sq.bin`` and 2 of ``u_fdec.product_carry``.

The layouts' registers and macros lines, shortened and with the pending
text left out::

   3_4_scan          fail registers: 434 of 15877 ... u_hsyn.row_load, u_parser.tile_hz, u_parser.tile_wz, ...
                     fail macros: 6 of 3588 ... u_hsyn.u_wgt_ram_5.u_mem/ce_in, ...
                     note: 27 registers of the RTL have no partner / 11 of the final netlist
   4_1_cts           fail registers: 434 of 15891 ... u_hsyn.row_load, u_parser.tile_hz, u_parser.tile_wz, ...
                     fail macros: 26 of 3588 ... u_sq.u_cdf_ram_2.u_mem/clk, ...
                     note: 27 registers of the RTL have no partner / 31 of the final netlist
   4_2_cts_repair    fail registers: 1645 of 15882 ... u_fdec.bus_beat[0], u_fdec.bus_beat[1], u_hsyn.bus_beat[0], ...
                     fail macros: 50 of 3588 ... u_sq.u_cdf_ram_2.u_mem/addr_in[0], ...
                     note: 31 registers of the RTL have no partner / 35 of the final netlist
   5_2_detail_route  fail registers: 432 of 15891 ... u_hsyn.row_load, u_hsyn.g_digit_group[0].held_digits[0], ...
                     fail macros: 26 of 3588 ... u_sq.u_cdf_ram_2.u_mem/clk, ...
                     note: 27 registers of the RTL have no partner / 31 of the final netlist
   5_3_eco           fail registers: 1645 of 15882 ... u_fdec.bus_beat[0], u_fdec.bus_beat[1], u_hsyn.bus_beat[0], ...
                     fail macros: 50 of 3588 ... u_sq.u_cdf_ram_2.u_mem/addr_in[0], ...
                     note: 31 registers of the RTL have no partner / 35 of the final netlist

Every layout run also notes "compared only with scan_en = 0, scan_mode = 0"
and that the twelve scan outputs are not compared. The points of
``5_3_eco.odb`` are line for line those of the final layout.

The final layout, default seed and ``--seed 2``::

   6_final           fail registers: 1645 of 15882 ... u_fdec.bus_beat[0], u_fdec.bus_beat[1], u_hsyn.bus_beat[0], ...
                     fail macros: 50 of 3588 ... u_sq.u_cdf_ram_2.u_mem/addr_in[0], ...
                     note: 31 registers of the RTL have no partner / 35 of the final netlist
   6_final --seed 2  fail registers: 434 of 15891 ... u_hsyn.row_load, u_parser.tile_hz, u_parser.tile_wz, ...
                     fail macros: 26 of 3588 ... u_sq.u_cdf_ram_2.u_mem/clk, ...
                     note: 27 registers of the RTL have no partner / 31 of the final netlist

Where the new points appear
---------------------------

.. list-table::
   :header-rows: 1

   * - database
     - registers
     - macro inputs
     - ``u_parser.beat``
     - cfg_beat class
     - macro clock pins
   * - synthesis
     - 0
     - 0
     - proved
     - no
     - proved
   * - stitched placement
     - 434
     - 6
     - 4 bits
     - no
     - proved
   * - tree
     - 434
     - 26
     - 4 bits
     - no
     - 20
   * - tree repaired
     - 1,645
     - 50
     - coding
     - 1,215 and 24
     - 20
   * - detailed route
     - 432
     - 26
     - 4 bits
     - no
     - 20
   * - after the ECO round
     - 1,645
     - 50
     - coding
     - 1,215 and 24
     - 20
   * - final (sign-off run)
     - 1,645
     - 50
     - coding
     - 1,215 and 24
     - 20
   * - final, ``--seed 2``
     - 434
     - 26
     - 4 bits
     - no
     - 20

Two things change after the stitched placement. From the tree on, the 20
macro clock pins are unmatched. The cfg_beat class (1,215 registers and 24
macro inputs) comes and goes: present after the tree's repair, absent after
the detailed route, present again after the ECO round. It is found exactly
on the databases where the check guesses a coding for ``u_parser.beat`` and
the guess clashes, so that ``beat`` is one unmatched point and its four bits
stand in both "only in" lists. Where ``beat`` stays four plain, unmatched
bits, the class is absent. Run r13's final layout had 434 registers, as the
stitched placement has.

The stages themselves do not make the class: the tree alone (4_1) and the
detailed route (5_2) are free of it, and so is the final layout under
another seed. With ``--seed 2`` the final layout's points are those of the
tree database but for four bits of ``u_fdec.frequency`` and ``offset``,
which are undecided in one run and proved in the other. The default seed
repeats its result on the same database, so the check's draw depends on the
netlist as well as on the seed.

Classes on the final layout
---------------------------

Registers: 1,217 differ and 428 are unmatched (1,645); 373 are undecided and
are not counted. Macro inputs: 24 differ and 26 are unmatched (50). New
against run r13's final layout (434 registers, 26 macro inputs) are the
first two rows and the ``beat`` coding.

.. list-table::
   :header-rows: 1

   * - class
     - verdict
     - count
     - cause
     - seen before on
   * - ``u_sq.row_inverted`` words 0 to 10 (704), ``u_sq.threshold_inverted`` (504), ``u_sq.threshold_loaded``, ``u_fdec.bus_beat`` (2), ``u_hsyn.bus_beat`` (4)
     - differs
     - 1,215
     - read ``u_parser.cfg_beat``, and fail only with the clashed ``beat`` coding
     - run r11's global route
   * - CDF macro inputs: ``addr_in`` 18, ``ce_in`` 3, ``we_in`` 3
     - differs
     - 24
     - ``cdf_write`` decodes ``cfg_beat``
     - run r11's global route
   * - guessed codings that clash: ``u_hsyn.row_load``, ``u_parser.tile_wz``
     - differs
     - 2
     - ``row_load`` reads the sequencer's merged registers, the tile registers as in the diagnosis record (``tile_hz`` is undecided here)
     - every layout
   * - ``u_parser.beat``, a coding
     - unmatched
     - 1
     - reads the merged ``last_beat[0]``; four unmatched bits on the stitched placement
     - run r11's global route
   * - requantizers' ``partial_sum`` 128, ``partial_carry`` 124
     - unmatched
     - 252
     - read the merged ``top_1``
     - every layout
   * - ``held_digits`` 96, ``row_q`` 48
     - unmatched
     - 144
     - read the ``row_load`` coding
     - every layout
   * - ``u_ldec.s2_x``
     - unmatched
     - 12
     - read the merged ``loop_x``
     - every layout
   * - parser: ``word_addr`` 10, ``settle`` 3, ``word_dropped``, ``err``, ``cfg_near_valid``
     - unmatched
     - 16
     - read the merged ``last_beat[0]`` and ``word_limit[9]``
     - every layout
   * - ``u_hsyn.stage1[3]``
     - unmatched
     - 1
     - reads the merged ``stage0[3]``
     - every layout
   * - ingress synchronizers' ``meta[6]``
     - unmatched
     - 2
     - read the merged Gray bit 6
     - every layout
   * - macro clock pins
     - unmatched
     - 20
     - clocked by gate copies without partner (below)
     - every layout with a tree (run r11: 17)
   * - weight RAM ``ce_in``
     - unmatched
     - 6
     - read the merged ``weight_read``
     - every layout (differs on run r11's global route)
   * - MAC lane products
     - undecided
     - 352
     - beyond the proof effort
     - every layout
   * - ``u_fdec.frequency`` 9, ``offset`` 6, ``u_sq.bin`` 5, ``u_parser.tile_hz``
     - undecided
     - 21
     - beyond the proof effort
     - every layout

Registers without partner: 31 of the RTL (``u_ldec.loop_x[11:0]``, the four
``top_1``, ``weight_read``, ``stage0[29]`` and ``stage0[3]``,
``last_beat[0]``, ``word_limit[9]``, ``read_gray[6]``,
``u_write_sync.d[6]``, ``row_load[3:0]``, ``beat[3:0]``) and 35 of the
netlist (``scan_lockup``, the 20 gate copies ``u_gate_*.u_icg_macro_0`` to
``_19``, ``row_load[3:0]``, ``beat[3:0]``, ``word_triplet[3:0]``,
``hyp_geom_hz[2]``, ``hyp_geom_wz[3]``).

Against the classes of the diagnosis record, the cfg_beat class is the
configuration path class of run r11's global route. There it ran one
register further, because ``bus_beat`` of the factorized decoder and of the
hyper-synthesis were themselves guessed as codings, so their readers
(``cfg_held``, ``write_last``, ``cfg_write`` and others) failed. In run r15
both ``bus_beat`` vectors are paired by name and fail as registers, and
their readers are proved. The macro clock pins are the class of the macros'
clock-gate feeds, now 20 pins (run r11: 17). All other classes are as
before, with the same counts as run r11's global route.

The cfg_beat class
------------------

In the RTL, ``cfg_beat`` is two stages behind the parser's ``beat`` counter
(``beat`` to ``cfg_near_beat`` to ``cfg_beat``, loaded on every parser
edge), and it is read in exactly these places:

- ``hpd_sq``: ``stage_take[k]`` (``cfg_beat == k``) loads row word k for k
  of 0 to 10 (704 bits), ``threshold_write`` (``cfg_beat == 7``) loads the 63
  thresholds (504 bits) and ``threshold_loaded``, and ``cdf_write``
  (``cfg_beat == 11``) drives the CDF macros' address, ``ce`` and ``we``.
- ``hpd_fdec`` and ``hpd_hsyn``: ``bus_beat`` copies ``cfg_beat[1:0]`` and
  ``cfg_beat``.

The class is exactly this set. Row word 11 (64 bits), which loads only from
the macros, is never listed. Neither ``cfg_near_beat`` nor ``cfg_beat``
themselves is listed.

The netlists give no cause for it:

- The data and clock logic of all 1,303 points of the set (the 768
  ``row_inverted`` bits with word 11, the thresholds, ``threshold_loaded``,
  both ``bus_beat`` vectors and the 24 CDF macro inputs) compares equal on
  the stitched placement, the tree, its repair, the detailed route and the
  final layout. The clocks of the ``hpd_sq`` registers and macros go
  through different clones, but each clone's enable, test enable and root
  are those of ``u_gate_sq`` on the stitched placement.
- The 15 flip-flops of the beat chain (``beat[3:0]``, ``last_beat[3:1]``,
  ``cfg_near_beat[3:0]``, ``cfg_beat[3:0]``) have the same data logic on
  every layout. From the tree on they sit behind the same three parser gate
  clones (``beat[0]`` and ``cfg_beat[0,2,3]`` on ``u_icg_clone_20``,
  ``beat[3:1]`` on ``u_icg_clone_18``, ``cfg_beat[1]`` on
  ``u_icg_clone_14``). The parser gate's enable logic was restructured by
  the tree's repair and again before the detailed route, and it is the same
  on the detailed route, after the ECO round and on the final layout.
- The detailed route (class absent) and the database after the ECO round
  (class present) therefore have the same beat chain and the same points,
  clocks included. Between the two, the ECO round changed the input logic
  of 279 flip-flops, none in the beat chain or in the class (the most in
  ``u_ldec.s2_entries``, 96, ``u_parser.u_rx_slice.out_data``, 66, and
  ``u_fdec.below``, 31). The difference that decides the guess lies outside
  these cones.

Two of the listed registers were read by hand on the final layout's
netlist, and both match the RTL:

- ``u_fdec/bus_beat[0]`` loads the output of ``u_parser/cfg_beat[0]``
  through two buffers and an inverter (the flip-flops have only QN). Its
  clone ``u_gate_fdec/u_icg_clone_37`` is enabled by
  ``fdec_en_q | rst_fdec | flush_fdec``, which is ``fdec_gate_en``.
- ``u_sq/threshold_loaded`` loads
  ``!rst_sq && (threshold_write || threshold_loaded)``, with
  ``threshold_write`` decoded as ``cfg_valid``, ``cfg_target == 4`` and
  ``cfg_beat == 7`` from the parser's flip-flops.

That these points equal the RTL follows from the sign-off tool's own proofs. The
sign-off run's equiv check proved the final netlist equal to run r15's
synthesized netlist ("15922 of 15922 registers' next states", "3588 of 3588
macro inputs"), and the rtl check proves that synthesized netlist equal to
the RTL, apart from 134 undecided points outside this class that pass the
random runs. The 1,215 registers and 24 macro inputs are thus equal to the
RTL on the final layout, and none of them is a fault.

The check's ``points.txt`` does not say how it paired ``cfg_beat``. The
likely course is that the coding guessed for ``beat`` is carried into its
plain copies ``cfg_near_beat`` and ``cfg_beat``, which are then not paired
bit for bit, so that every register that decodes ``cfg_beat`` fails. That is
inferred from the pattern above and was not shown.

Macro clock pins
----------------

``flow/cts.tcl`` gives each of the 20 macro clock pins its own copy of its
unit's gate (``u_gate_sq/u_icg_macro_17`` for ``u_sq.u_cdf_ram_0``), with
the enable and test enable of the nearest of the unit's gates and a clock
from a point of the tree. On the final layout every one of these copies
drives one macro clock pin and no flip-flop, while each of the 891
``u_icg_clone_*`` gates of the tree builder drives flip-flops and is paired.
Traced to their enables and roots, the copies are the same gate as on the
stitched placement. The check evidently finds no partner for a gate that
clocks no register (run r11's 17 unpaired clones were likewise the macro
feeds), so the macro clock pins are unmatched. The equiv check pairs and proves them.

What stays unexplained
----------------------

- How the check's draw is taken from the netlist, so that the default seed
  gives the clashing coding for ``u_parser.beat`` on the repaired tree,
  after the ECO round and on the final layout, and not on the tree, the
  detailed route or the stitched placement. The beat chain and every point
  of the class are the same on all of them. Only one other seed was tried.
- How the check pairs ``cfg_near_beat`` and ``cfg_beat`` once ``beat`` is a
  coding (above).
- Whether the check would prove the layout if synthesis kept every
  flip-flop, as the diagnosis record proposes. ``beat`` is doubted in the
  first place because it reads the merged ``last_beat[0]``. Not tried, since
  it needs the flow rebuilt from synthesis.

Not run: the rtl check on ``5_1_global_route.odb``, and a formal proof of
the whole class against the RTL with tools of the project's own. The result
rests on the sign-off tool's equiv and rtl proofs, the run with another
seed, and the comparison of the netlists above.
