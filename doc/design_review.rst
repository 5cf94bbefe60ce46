Moissanite-HPD design review
============================

The plan was reviewed twice before design work by reviewers who had no part in
it and were given only the statement of work and the plan. Each row below keeps
a fault that was shown with a concrete case, its severity, the fix now in the
specification and the interface (or the reason for none), and the test or run
that covers it. Test names are runs of the testbench (specification, section
Verification). Row R10a is no review finding but a deviation of the design from
the plan, kept next to the finding it touches.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - New weights W for tile 2 sent as H1 L0 W H2 L1. The parser holds W until
       tile 1 is done, but tile 1 needs L1, which sits behind W, so the FIFO
       fills and ``s_axis_tready`` stays low for good. Applying W at once would
       decode tile 1 with tile 2's weights. CDF rows and thresholds fail the
       same way, and a single geometry register hangs a frame whose last tile is
       narrower.
     - high
     - Each tile latches the geometry at its first hyper-latent packet. Every
       other configuration packet is sent only at a drain and held by the parser
       until no tile is in flight. The hyper-synthesis runs one bank ahead, not
       one tile.
     - config, smallest
   * - R2
     - With the next tile's hyper-latent packets sent whole ahead of the current
       tile's latents, the latent decoder waits 4,096 cycles at every tile
       boundary while 1,024 symbols are decoded, a rate of 0.94. Hiding it
       would need an 8 kbit stream buffer.
     - high
     - The host interleaves the next tile's hyper-latent packets, at most 8
       beats each, among the current tile's latent packets within its first
       half. The factorized decoder buffers two packets and the latent stream
       buffer holds at least 32 words.
     - workload (``bench_latents_per_cycle`` at least 0.99)
   * - R3
     - Per bank of 2,048 cycles the weight port must carry 1,296 weight words
       plus a bias and a requantization pair for each of 4,288 outputs, another
       1,072 words. That is 116% of the port, and the rate falls to 0.865.
     - high
     - The second convolution runs each pass of 32 outputs over the bank's 16
       positions, with the pass's biases and pairs in registers. The port then
       carries 1,408 words a bank (69%), and a pass fills whole parameter-map
       words.
     - workload (``bench_latents_per_cycle``), and the cycles per bank in
       the specification, section Measured results
   * - R4
     - The last step of a state in a tile decodes an escape without
       renormalization. S4 then needs the escape word and both words of the
       next tile's initial state, three words against a two-word pop.
     - high
     - The initial states lead the tile's first latent packet and go into a
       128-bit holding register apart from the stream buffer, so S4 loads a
       state without a pop.
     - escapes
   * - R5
     - ``rst_core_n`` is asserted while the hyper-synthesis waits for a free
       bank with its clock gate closed. Its synchronous reset sees no edge, and
       afterwards it resumes the aborted tile at its old position.
     - high
     - Each gate's enable is the unit's enable or the synchronized reset of its
       domain. The egress valid and ready registers use the ungated clock.
     - bank_reset, idle_reset, four-state power-up simulation
   * - R6
     - ``rst_fab_n`` is asserted at beat 3,000 of an 8,192-beat tile. If every
       tile is aborted, ``m_lat_last`` never comes and the engine loses its
       framing for every later tile.
     - high
     - The latent decoder completes the tile started at the egress with zero
       latents to its full count and ``m_lat_last``, reading no stream words,
       drops later tiles in flight and sets ``stat_err``.
     - fabric_reset (under random backpressure)
   * - R7
     - A core reset arrives 700 beats into a 2,048-beat latent packet. The NoC
       keeps beat 701 valid, and after the reset it is parsed as a header,
       which can write a memory or start a tile that does not exist.
     - high
     - The fabric side keeps an in-packet flag that only ``rst_fab_n`` clears.
       After a core reset that cut a packet it discards beats up to and
       including the next ``s_axis_tlast`` and reports it in ``stat_err``.
     - core_reset_packet, core_reset_boundary
   * - R8
     - A west-fed trunk with unbalanced gated taps makes the egress registers
       near x = 430 um arrive 60 to 150 ps after the mean at SS, against a
       window of 5% of the period (52 ps at A0, 50 ps at B0). The tree is frozen
       for B0, so B0 could not repair it.
     - high
     - The tree is balanced from the root with every gate output within 20 ps
       at every corner, built to B0's 50 ps, with 300 ps insertion delay
       budgeted.
     - first full pass clock report: not met in run r08 (gate outputs over
       325 ps, 9 port registers over 50 ps, 784 ps insertion at the slow
       corner); open
   * - R9
     - Every path that A0 leaves with less than 41.7 ps of slack fails at B0.
       The MAC lanes are identical, so an ECO that touches one lane touches 32,
       and 2,000 instances allow about 62 cells a lane.
     - high
     - Implementing A0 against 1.0 GHz is not taken, because B0 must be a real
       ECO on A0's routed database. Instead every replicated structure keeps at
       least 10% setup slack at 1.0 GHz after placement, A0 repairs setup to a
       20 ps margin, and A0's SLVT share is capped at 20%.
     - placement what-if report at 1.0 GHz: met in run r07 (114.7, 124.4
       and 248.0 ps)
   * - R10
     - The size rule counted 48,000 on synthesized logic while the growth to
       the final netlist was buffers, so it pushed ``MAC_COUNT`` to 40, where
       eight lanes would have no operand. The macros' 50 ps hold on their 3,568
       inputs at every corner could also need 7,000 to 18,000 buffers that no
       budget held.
     - medium
     - The 48,000 count the final netlist's standard cells without fill, tap
       and decap cells. Every lane must do useful work. The macros' clock pins
       are scheduled 40 ps early and the budget holds one hold buffer per macro
       input.
     - first synthesis cell count in the run records, first full pass clock
       report: run r08 inserted 7,589 hold buffers after the tree, and 15 of
       the 19 macro clocks lie outside 20 to 60 ps early; open
   * - R10a
     - Deviation from the plan, which accepts any ``MAC_COUNT`` from 24 to 40
       and sets it after the first synthesis and placement to come nearest
       48,000. The hyper-synthesis schedule is written for 32 lanes only, and
       any other value stops elaboration, so the lane count cannot bring the
       netlist to the target size.
     - medium
     - None yet. ``MAC_COUNT`` stays at 32, where every lane does useful work.
     - open

The first review also recomputed the following and found them sound: the macro
area (24,773 um2) and the planning outline at 52.2%, the macro positions of the
zones with the 26 um and 36 um channels, the pin counts of 97 on the west edge
and 69 on the south, the capacities of every memory, the rANS bounds (one
renormalization word a step and a 12 x 20 bit multiply), the ingress rate, the
SRAM timing figures, and the lockup latch between the chains of the two clock
domains.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - One flipped payload bit makes the latent decoder ask for more words than
       the tile carries. Without an end mark it takes the next tile's words, or
       waits for ever while the parser holds a configuration packet until the
       block is idle. If it asks for fewer, the leftover words are read as the
       start of the next tile.
     - high
     - The last word of each tile's stream is its end mark. A decoder that needs
       a word past it gets a zero word and sets ``stat_err``, and at the end of
       the tile it discards unread words up to and including the mark. The rule
       holds for both streams.
     - malformed (a damaged stream followed by a valid tile)
   * - S2
     - After a fabric reset the zero-filled tile ends with ``m_lat_last``, so
       the host takes it as received and never resends it.
     - high
     - ``stat_err`` is set no later than the first zero-filled beat, and a tile
       counts as received only if its last beat arrives with ``stat_err`` low.
     - fabric_reset
   * - S3
     - A fabric reset loses the configuration packets waiting in the FIFO or
       leaves one half applied, and a resent tile can latch geometry that was
       meant for a later tile.
     - high
     - After a fabric reset the host first resends the whole configuration for
       the first resent tile, then the later configuration and geometry packets
       in their original order.
     - fabric_reset
   * - S4
     - Hyper-latent packets placed within the rules but back to back early in a
       tile fill the factorized decoder's two-packet buffer. The parser then
       waits while the latent decoder runs out of words, and the rate falls to
       0.966 latents per cycle.
     - high
     - A minimum spacing between hyper-latent packets, counted in decoded
       latents (interface, section Tiles). The reference encoder obeys it and
       the workload run interleaves its packets under it.
     - workload
   * - S5
     - The plan gives ``m_lat_ready`` a 40% input delay but says the engine
       keeps the other 60% for itself, so both blocks would plan on 60% of the
       period for one signal. Each could meet its own constraints and the path
       still fail after integration.
     - medium
     - The interface and the integration notes state that the engine delivers
       ``m_lat_ready`` within 40% of the period and this block has the
       remaining 60%.
     - timing run: the 40% input delay of the constraints with sign-off's port
       budget check
