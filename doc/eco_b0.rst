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
followed by its GDS, the SLVT, touched-instance and clock-wire checks and a
whole sign-off run in both modes, made with ``--record``. A round whose run
ends in SIGNOFF FAIL still feeds the next round. The last round's layout is
copied to ``build/b0/6_final.*``, and its run is B0's sign-off:
``make b0-signoff-run``, and with it ``make signoff``, fails unless that run's
verdict is PASS or OPEN.

.. list-table:: Files of a round
   :header-rows: 1

   * - File
     - Contents
   * - ``build/b0/roundN.odb``, ``.def``, ``.v``, ``.gds``
     - The round's layout, netlist and stream
   * - ``build/b0/logs/roundN.log``
     - The round's log, with the slack after each repair step
   * - ``build/b0/reports/roundN_drc.rpt``
     - The detailed router's violations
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
detailed placer with every other cell locked. The nets on new, resized,
reconnected or moved cells lose their wires and get new guides from the
incremental global route, and every other net keeps the guides it had.

The detailed router then routes the nets that lost their wires, and the signal
nets of every cell within 1 um of a repaired cell, which lose theirs too. Every
other net keeps its wires. The neighbours' nets go because a new or moved cell
can take the access point at which an untouched neighbour's wire meets its
pin: routing only the changed nets stopped so on run r15's layout, with a pin
without an access point (DRT-1231) on a net that the change had not touched.
The round then fills the rows and writes its database. The clock nets, all
nets of type CLOCK from the clock ports through the clock gates and clock
buffers to the register clock pins, keep A0's wires.

Leaving a clock net's wires in place does not keep them: the router rips up and
routes again any ordinary net next to a violation that it repairs, and on a
small test block it rewrote two of six clock nets so. While the router runs,
each clock net with wires is therefore held as a special net
(``eco/clock_wires.tcl``). Its wire is set aside whole, its segments, vias and
patches stand in as special wires, which the router takes as fixed metal, and
after the route the same wire is attached again. The router does not apply
every rule against special wires. On the test block, after a repair of 38
cells, the router's check in a session of its own found one corner spacing
between a signal net and a held clock net that the route had not reported.
Routing the nets of such violations again, with the clock nets held and a
blockage over each violation, was tried there in fresh sessions and did not
converge (1, then 6 and 6 violations against clock nets), so the round makes no
such repair and sign-off's DRC judges its layout.
The router does not see a held net's non-default rule (double spacing, on 22 of
run r21's 1,173 clock nets after its detailed route), so a signal wire may come
to the minimum spacing of a clock trunk.

A clock net keeps its wires while every cell on it stays where it was with the
same footprint, so a register that is only reconnected on its data side or
swapped to another Vt keeps its clock route. A register on a clock net that was
resized to another footprint or moved loses the wires of all its nets, and the
router routes that clock net again as an ordinary net. The clock-wire check
then fails after the round.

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

Three checks run after every round, ahead of its sign-off run. When one of
them fails, ``make`` stops there, and neither that sign-off run nor a later
round is made.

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
   * - Clock nets that differ from A0's
     - ``CLOCK_WIRES_ODB=build/b0/roundN.odb openroad -no_init -exit scripts/check_clock_wires.tcl``
     - 0

The clock-wire check reads A0's final database (``CLOCK_WIRES_START``, by
default ``build/flow/6_final.odb``) and the round's database. For every net of
type CLOCK in A0 it compares the net of the same name in the round: its
instance and port pins, and the layer and rectangle of every wire segment, via
and patch. It prints a PASS or FAIL line for each kind of difference and lists
the first five nets that differ. It also fails when a clock net is missing or
added, when a net with two or more pins has no wire in either database, and
when A0 holds no clock nets at all.
