Diagnosis of the rtl check's unproved registers
================================================

What was run
------------

``signoff run signoff/moissanite_hpd.toml --only rtl -j 3`` (signoff 1.6d)
at commit cfc2e62. The RTL is that of the freeze commit 861e2e0. No final
database exists, so ``build/flow/6_final.odb`` pointed in turn at these
databases, each read only:

A. ``5_1_global_route.odb``: run r11's fifth tree and its global route, with
   scan, lockup latch, clock tree and hold cells.
B. ``3_4_scan.odb``: run r11's stitched placement, with no clock tree.
C. ``1_synth.odb`` of the synthesis that runs r10 and r11 used
   (``1_2_yosys.v``, 98,396 cells, 15,891 flip-flops). It has no scan and no
   clock tree.
D. ``1_synth.odb`` of a synthesis in scratch with a first version of the
   proposed hook (see "Proposal" below). No layout was made from it.

``files.synth`` was the netlist of runs r10 and r11. Each run took 683 to
809 s.

The check's own lines
---------------------

A (global route)::

   OPEN  rtl          4 of 6 items passed, 688 s
           fail registers: 1908 of 15847 registers' next states differ from the RTL: u_fdec.cfg_write, u_hsyn.cfg_held[0], ... and 1903 more
           fail macros: 47 of 3588 macro inputs differ from the RTL: u_sq.u_cdf_ram_2.u_mem/addr_in[0], ... and 42 more
           note: 31 registers of the RTL have no partner: u_ldec.loop_x[11], u_ldec.loop_x[10], ... and 26 more
           note: 32 registers of the final netlist have no partner: scan_lockup, u_gate_fdec.u_icg_clone_11, ... and 27 more

B (stitched placement)::

   OPEN  rtl          4 of 6 items passed, 736 s
           fail registers: 434 of 15848 registers' next states differ from the RTL: u_hsyn.row_load, u_parser.tile_hz, u_parser.tile_wz, u_hsyn.g_digit_group[0].held_digits[0], ... and 429 more
           fail macros: 6 of 3588 macro inputs differ from the RTL: u_hsyn.u_wgt_ram_5.u_mem/ce_in, ... and 1 more
           note: 27 registers of the RTL have no partner: u_ldec.loop_x[11], ... and 22 more
           note: 11 registers of the final netlist have no partner: scan_lockup, u_hsyn.row_load[0], ... and 6 more

D (proposed synthesis)::

   FAIL  rtl          7 of 8 items passed, 683 s
           fail pending/*: nothing fails under the pending row moissanite_hpd:rtl: remove the row
           note: not a full proof: 162 of 51262 compare points rest on 20000 random cycles (u_hsyn.g_lane[14].u_lane.product[10], ... and 159 more)

C (synthesis of runs r10 and r11, as it is)::

   FAIL  rtl          7 of 8 items passed, 809 s
           fail pending/*: nothing fails under the pending row moissanite_hpd:rtl: remove the row
           note: not a full proof: 143 of 51391 compare points rest on 20000 random cycles (u_hsyn.g_lane[0].u_lane.product[10], ... and 140 more)

E (scan flip-flops, no chains)::

   FAIL  rtl          7 of 8 items passed, 683 s
           fail pending/*: nothing fails under the pending row moissanite_hpd:rtl: remove the row
           note: not a full proof: 191 of 51391 compare points rest on 20000 random cycles (u_hsyn.g_lane[0].u_lane.product[10], ... and 188 more)

F (placement, before the chains)::

   FAIL  rtl          7 of 8 items passed, 786 s
           fail pending/*: nothing fails under the pending row moissanite_hpd:rtl: remove the row
           note: not a full proof: 180 of 51391 compare points rest on 20000 random cycles (u_hsyn.g_lane[0].u_lane.product[10], ... and 177 more)

So the synthesized netlist matches the RTL: every register and macro input
is proved but 143 points (137 MAC lane product bits, 4 of u_sq.bin, 2 of
u_fdec.product_carry), and those show no difference in 64 random runs of
20,000 cycles. So do the scan-swapped floorplan (E) and the placement (F).
The failures start with scan stitching (F passes, B fails) and grow with the
clock tree (A). They come through the check's guessing, not from synthesis
and not from the RTL.

B repeats the figures of the probe in run r10's record (434 registers and 6
macro inputs on the stitched placement). Run r10's sign-off figures are B's
plus what its clock tree added: 17 macro clock pins behind cloned clock
gates (6 + 17 = 23 macro inputs) and 17 clones without partner (11 + 17 =
28). A has the same additions and, besides, about 1,500 failures in the
configuration path (below).

How to read points.txt
----------------------

Every line of ``points.txt`` is ``verdict item name``. A name with a bit
index is a register that the check paired by name. A name without one
(``u_hsyn.row_load``, ``u_parser.tile_hz``, ``u_parser.tile_wz``,
``u_fdec.bus_beat``, ``u_hsyn.write_pair``, ``u_parser.beat``) is not a
register: it is the check's guess that synthesis recoded that vector like
a state machine (``induction.py``, ``_state_registers`` and ``_coding``).
The guess is made only for vectors whose pairs could not be proved at
first; rows are learnt by random runs, and when one RTL value maps to two
netlist values the guess is "clashed", its point "differs", and its
members on both sides are then listed as having no partner. "differs"
then means that the guess failed, not that a next state was found to
differ. "unmatched" means that a register differs only through registers
without a partner; "undecided" that the solver gave up.

The three registers that "differ outright"
-------------------------------------------

All three are guessed codings (no bit index), and none is a difference of
the netlist.

- ``u_parser.tile_hz`` and ``u_parser.tile_wz``. Sequential proof on the
  parser module alone: the RTL (``hpd_parser.sv``, ``hpd_parser_slice.sv``,
  read with read_slang) against the module ``hpd_parser$moissanite_hpd.u_parser``
  of ``1_2_yosys.v`` with the ASAP7 Liberty functions, one miter, free start
  state, a property checked from the cycle after any ``rst``: tile_hz and
  tile_wz equal (the netlist's QN inverted), every control output equal,
  and the data of the configuration, hyper and latent outputs equal while
  their valid is high. ABC ``pdr`` proved it (1,455 latches, 9 s). Swapping
  two tile_hz bits in the property gives a counterexample in frame 4, so
  the property is not vacuous. The init_* outputs were left out: init_geom
  can be read from a geom_queue word that was never written, an X of the
  RTL.
- ``u_hsyn.row_load``. The netlist's row_load[0..3] and row_keep next states
  were proved, for all 32 values of the five inputs, equal to the RTL's
  ``stage0.word && !stage0.layer1 && stage0.tap_first && stage0.slot == s``
  in terms of u_seq's output ports (yosys ``sat`` on the hsyn module, with
  its submodules as black boxes; a wrong expected value fails). Inside
  u_seq, synthesis merged word_slot[1] into position_pass[1] and
  position_pass[0] into word_slot[0] (both load ``pass`` in the same
  branch, ``hpd_hsyn_seq.sv`` lines 492 and 497): the RTL registers named
  ``u_hsyn.stage0[29]`` and ``u_hsyn.stage0[3]`` have no partner, the
  check doubts row_load, guesses a coding, and the guess clashes.

Neither the tile registers nor row_load reset or load differently. It is
a check artefact: no real difference, no initial-value difference, no
don't-care.

Each class, database A
----------------------

Registers: 1,480 differ, 428 unmatched, 372 undecided (15,847 in all).
Macro inputs: 30 differ, 17 unmatched (3,588).

.. code-block:: text

   class                                      count  cause
   guessed codings that clashed (differs)        5   tile_hz, tile_wz, row_load (above);
                                                     u_fdec.bus_beat, u_hsyn.write_pair
   configuration path (differs)               1475   u_sq.row_inverted 704, u_sq.threshold_inverted 504,
                                                     u_hsyn.cfg_held 192, u_hsyn.write_last 64, u_hsyn.write_row 8,
                                                     u_hsyn.write_valid, u_fdec.cfg_write, u_sq.threshold_loaded;
                                                     only on the clock tree (see below)
   cdf and weight macro inputs (differs)        30   u_sq.u_cdf_ram_0..2 addr_in, ce_in, we_in (24), from the same
                                                     path; u_hsyn.u_wgt_ram_0..5 ce_in (6), from weight_read
   macro clock pins (unmatched)                 17   clk of 17 macros, each fed by an early-feed buffer from a
                                                     clock-gate clone that has no partner (u_sq.u_cdf_ram_0:
                                                     clkmacro_17 from u_gate_sq/u_icg_clone_57); A only
   requantizers' partial sums (unmatched)      252   partial_sum 128, partial_carry 124: read top_1, merged
   held digits, row_q (unmatched)              144   read row_load (clashed coding, from the u_seq merge)
   u_ldec.s2_x[11:0] (unmatched)                12   read loop_x[11:0], merged
   parser (unmatched)                           17   word_addr 10, settle 3, word_dropped, err, cfg_near_valid,
                                                     beat (a coding on A, four plain bits on B): read
                                                     last_beat[0] and word_limit[9], merged
   u_hsyn.stage1[3] (unmatched)                  1   reads stage0[3], merged
   ingress synchronizers' meta[6] (unmatched)    2   read read_gray[6] and write_gray[6], merged
   MAC lane products (undecided)               352   32 lanes x 11 bits; Booth-recoded multipliers, beyond
                                                     the proof effort
   u_fdec offset/frequency, u_sq.bin (undecided) 20  beyond the proof effort

Undecided points alone would rest on the random runs, which the check
skips while anything differs or is unmatched. The pending row's "most in
the MAC lanes' products" is not right: the lane products are undecided and
outside the 434; the 431 unmatched are those of the table.

Merged registers: synthesis (yosys ``opt_merge``) keeps one flip-flop for
two that load the same value under the same enable. The RTL registers
without partner, 31 on A and 27 on B:

.. code-block:: text

   u_ldec.loop_x[11:0]                 12  = slot (which carries (* keep *)); hpd_ldec.sv 213 and 228
   u_hsyn.g_requant[0..3].top_1         4  = negative_1[7] (both multiplier[15]); hpd_hsyn_requant.sv 52-59
   u_hsyn.u_seq.weight_read             1  = issue_any (set in the same four branches)
   u_hsyn.stage0[29], u_hsyn.stage0[3]  2  word_slot[1], position_pass[0] (above)
   u_parser.last_beat[0]                1  = last_beat[1] (loaded only with 0, 3, 7, 11)
   u_parser.word_limit[9]               1  = word_limit[8] (loaded only with 0, 1, 64, 768)
   u_ingress.read_gray[6],
   u_ingress.u_write_sync.d[6]          2  the Gray code's top bit = the binary count's (as the
                                           configuration's crossing entry says)
   u_hsyn.row_load[0..3]                4  clashed coding (above)
   u_parser.beat[0..3]                  4  clashed coding, A only

Final registers without partner, 32 on A and 11 on B: scan_lockup (the
lockup latch of scan chain 0, not in the RTL); 17 clock gates cloned by
the clock tree for the macros' early feeds (A only; 511 clones exist, the
check paired the others);
row_load[0..3] and beat[0..3] (clashed codings); u_hsyn.u_seq.word_triplet[0..3],
u_parser.hyp_geom_hz[2] and u_parser.hyp_geom_wz[3].

Not explained
-------------

- Why the check counts word_triplet[0..3], hyp_geom_hz[2] and hyp_geom_wz[3]
  as live in the netlist. The RTL reads none of them (stage0.triplet goes
  nowhere in hpd_hsyn.sv; hpd_fdec.sv reads only hyp_geom_hz[1:0] and
  hyp_geom_wz[2:0]); the kept hierarchy leaves them in the netlist behind
  module ports.
- Why the clock tree turns the configuration path (1,475 registers, 24
  macro inputs) into differences, and which doubted pair started the
  u_fdec.bus_beat and u_hsyn.write_pair guesses. The registers that differ
  are not only those behind the 17 unpaired clones (u_sq.row_inverted[5]
  is clocked by clone 30, which is paired). The parser's configuration
  outputs are proved equal above, and the receivers' configuration
  registers load them directly; that these differences are the check's
  is inferred, not proved. equiv (final against synthesis) was not run on
  this database.
- Why the guesses that clash differ between databases (beat is a coding on
  A and plain bits on B); the guesses come from random runs.

Why the layout fails where the synthesis passes
-----------------------------------------------

On the synthesized netlist (C), the scan-swapped floorplan (E) and the
placement (F) the check's search pairs each merged RTL register with its
twin, so nothing is left without a partner. On the stitched placement (B:
the chains and the lockup latch added) the same search leaves the merged
registers of the table above without partner, every register that reads
them is unmatched, and row_load and the tile registers are guessed as
codings that clash. What in the stitching upsets the search was not traced
(with scan_en and scan_mode held at 0 the chains carry no data); the search
starts from random runs whose outcome depends on the netlist, so the same
logic can be judged differently. Proved equal in this study, with
tools of their own: the parser module (all outputs, tile_hz, tile_wz) and
row_load's next states, both on the synthesized netlist; equiv (final
netlist against synthesis) passed in run r10's sign-off run and was not run
here.

Proposal
--------

Stop synthesis from merging flip-flops, so that no RTL register depends on
the search to find its partner: ``flow/synth_canonicalize.tcl`` runs
``proc`` and ``opt_clean`` and then sets ``keep`` on every flip-flop cell
(a patch kept outside the repository, since it changes the
netlist). Tested in scratch: a first version without
the ``opt_clean`` (D) gave 15,984 flip-flops and 97,765 cells (now 15,891 and
98,396): the 23 merged registers of the table came back as flip-flops of
their own, but so did 64 that nothing reads (u_seq's bank_count,
bank_cycle_count, bank_cycles_max), which the ``opt_clean`` removes first;
in D, keep also changed how u_seq's state machine was coded. The check on D
proves every register and macro input but 162 points, which pass the random
runs. The patch as proposed (with ``opt_clean``) gave 15,926 flip-flops and
97,336 cells: the 23 merged registers and 12 unnamed ones come back, no
flip-flop of the present netlist is missing, and the 1,060 fewer cells were
not traced (timing was not looked at). The check on its synthesis database
(776 s) proves every register and macro input but 155 of 51,172 points,
which pass 64 random runs of 20,000 cycles. Since the present
synthesis already passes (C), the patch can only help on a layout. Not
shown: that the check then passes on a layout (B or A), which needs the
flow rebuilt from synthesis;
the 17 clock-gate clones made for the macros' early feeds are the clock
tree's and stay without partner either way.
