B0 timing ECO
=============

Revision B0 is A0's final layout with ``clk_core`` raised from 960 MHz to
1.0 GHz. It is built by timing ECO rounds on A0's routed database, from the
same frozen netlist. RTL, macros, pins, the power grid and the clock tree stay
as they are. A round may swap Vt, resize cells, insert buffers and move cells,
and all rounds together may touch at most 2,000 instances.

Building B0
-----------

You build B0 with ``make b0``. It starts from ``build/flow/6_final.odb``, so
it first builds A0 if A0 is out of date, and then applies the rounds
``eco/round1.tcl``, ``eco/round2.tcl`` and so on in order. Each round is
followed by its GDS, the SLVT and touched-instance checks and a whole sign-off
run in both modes, made with ``--record``. A round whose run ends in SIGNOFF
FAIL still feeds the next round. The last round's layout is copied to
``build/b0/6_final.*``, and its run is B0's sign-off: ``make b0-signoff-run``,
and with it ``make signoff``, fails unless that run's verdict is PASS or OPEN.

.. list-table:: Files of a round
   :header-rows: 1

   * - File
     - Contents
   * - ``build/b0/roundN.odb``, ``.def``, ``.v``, ``.gds``
     - The round's layout, netlist and stream
   * - ``build/b0/logs/roundN.log``
     - The round's log, with the slack after each repair step
   * - ``build/signoff/moissanite_hpd_b0_roundN/``
     - The round's sign-off run, whose parasitics the next round reads

``make b0-dry-run-roundN`` runs a round's repairs and legalization and stops
before routing, so that you can see what the round would touch before the
detailed router runs. It needs the round's start and leaves no database.

What a round does
-----------------

A round reads its start database at the slow and the fast corner with B0's
functional constraints (``constraints/func_b0.sdc``) and the SLVT cells added.
It takes the start's parasitics from the sign-off run on that start, or, where
no finished run is newer than the database, extracts them with
``flow/extract.tcl``. The repairs then run in this order:

Every buffer, inverter and clock gate from the clock ports to the clock pins is
held (dont_touch) through the repairs, and the round stops before routing if
any of them changed master or place, since B0 keeps A0's clock tree.

#. Vt swaps on the failing setup paths, SLVT included, to a 10 ps margin. A
   swap keeps the footprint, the place and the wires of the cell. The repair
   judges a swap with placement estimates on the swapped cell's nets, which
   can be far shorter than the routed ones, so the swaps go in passes of
   their own, up to six, each judged again on the extraction.
#. Slew and capacitance repair (with the clock tree freed for it alone and
   checked unchanged after it), then, only where setup still fails, upsizing,
   pin swaps and buffering.
#. Hold repair to a 10 ps margin, with the HB delay cells allowed.

The new and resized cells are legalized in their own rows. Each goes to the
free sites of its row that are nearest to where the repair left it, and no
other cell moves. A cell that finds no room within 10 um is left to the
detailed placer with every other cell locked. Only the nets on new, resized,
reconnected or moved cells are routed again. The round then fills the rows and
writes its database.

A round stops before routing when the rounds together would touch more than
2,000 instances, counted against A0's final layout as sign-off counts them.

Checks
------

Sign-off judges B0 with ``signoff/moissanite_hpd_b0.toml``, which holds the
same locked limits as A0 and B0's own targets (``period_ns`` at most 1.0 and
at most 2,000 instances added, removed, resized or moved). Its ``[frozen]``
table compares the layout with A0's final database.

``make b0-early`` holds B0's constraints to the limits on A0's placed database,
as the early run does for A0.

Two targets are measured by ``scripts/check_eco.py`` after every round:

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Limit
   * - SLVT share of the standard cells, fill and taps aside
     - ``python3 scripts/check_eco.py slvt --odb build/b0/roundN.odb``
     - 25%
   * - Instances touched since A0
     - ``python3 scripts/check_eco.py touched --odb build/b0/roundN.odb``
     - 2,000
