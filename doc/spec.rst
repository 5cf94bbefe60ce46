Moissanite-HPD specification
============================

Moissanite-HPD decodes the hyperprior side of a learned-image bitstream for the
synthesis-transform engine that abuts it on the south. Configuration and tile
payload arrive as packets on a 64-bit AXI4-Stream port clocked by ``clk_fab``.
For each tile the block decodes the 32-channel hyper-latent, runs two stride-2
transposed convolutions to get a mean and a scale for each of the 128 latent
channels, and decodes the latents with four interleaved rANS states. It sustains
one latent per ``clk_core`` cycle and sends eight INT8 latents a beat on a 64-bit
valid/ready port. Its ports, packets, arithmetic and port rules are defined in
the interface.

The block is built in ASAP7 as one flat level. The top module and sign-off level
are both ``moissanite_hpd``. It ships in two revisions from one frozen netlist.
A0 runs at 960 MHz, and B0 runs at 1.0 GHz and is made by timing ECO rounds on
A0's routed database, signed off with its own configuration
``moissanite_hpd_b0``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Kind
     - Names
   * - Clocks
     - ``clk_core`` (960 MHz in A0, 1.0 GHz in B0), ``clk_fab`` (800 MHz), both
       200 MHz in shift
   * - Modes
     - ``func``, ``shift``
   * - Resets
     - ``rst_core_n``, ``rst_fab_n``, active low, asserted asynchronously
   * - Port prefixes
     - ``s_axis_`` ingress, ``m_lat_`` egress, ``stat_`` status, ``scan_`` test,
       ``clk_``, ``rst_``
   * - Parameter
     - ``MAC_COUNT``, 32, the only value the hyper-synthesis schedule
       supports

Data flow
---------

A tile covers up to 4 x 8 hyper-latent positions (``Hz x Wz``). The first
transposed convolution turns it into 8 x 16 positions of 48 channels, and the
second into 16 x 32 latent positions of 256 outputs, which are 128 means and
128 scales. A full tile therefore holds 65,536 latents and leaves as 8,192
beats. The smallest tile (1 x 1) holds 2,048 latents. Tiles are independent and
zero padded at their edges.

Latents are decoded in block order. Each hyper-latent position is one parameter
bank of 16 latent positions by 128 channels, which is 2,048 latents. The latent
decoder spends 2,048 cycles on a bank, and every rate budget below is counted
against that figure.

The units form a pipeline from west to east:

#. The ingress takes beats into a two-clock FIFO of 64 entries.
#. The parser takes each beat from the FIFO through a register slice, reads
   packet headers, drives the configuration bus, sends hyper-latent words to
   the factorized decoder and latent words and initial states to the latent
   decoder.
#. The factorized decoder keeps up to two payload packets, decodes one symbol
   every four cycles with its single rANS state, and writes the tile's
   hyper-latent into one half of its tile memory. It works one tile ahead.
#. The hyper-synthesis engine reads that tile, keeps the layer-1 result in the
   row memories, and writes means and scales one bank at a time into the
   parameter maps. It runs at most one bank ahead of the latent decoder.
#. The scale quantizer maps each scale code to one of 64 bins and fetches that
   bin's CDF row in step with the latent decoder.
#. The latent decoder runs the four states, adds the rounded mean and packs
   eight latents a beat into the egress buffer.

The host interleaves the hyper-latent packets of tile ``t+1`` with the latent
packets of tile ``t``, so the factorized decoder finishes the next tile in the
background and the latent decoder never waits at a tile boundary. Configuration
other than geometry is applied only at a drain, when no tile is in flight, so
each change of weights, tables or thresholds costs one pipeline refill and the
sustained rate holds for a fixed configuration. The exact stream rules are in
the interface, section Stream order.

Units
-----

The cell counts in this table are the plan's estimates for the synthesized
netlist at ``MAC_COUNT`` = 32. The frozen netlist's counts, which set the
planned size, are given in section Size below.

.. list-table::
   :header-rows: 1
   :widths: 17 11 12 45 15

   * - Unit
     - Instance
     - Clock
     - Work
     - Cells (estimate)
   * - Ingress
     - ``u_ingress``
     - ``clk_fab``, ``clk_core``
     - AXI4-Stream slave, two-clock FIFO with Gray pointers, reset handshake,
       in-packet flag
     - 700
   * - Parser
     - ``u_parser``
     - ``clk_core``
     - Input register slice, packet headers, configuration bus, payload
       routing, geometry register
     - 2,000
   * - Factorized decoder
     - ``u_fdec``
     - ``clk_core``
     - Two-packet input buffer of 16 clock-gated beat registers, one rANS
       state, 32-entry CDF per channel, hyper-latent tiles
     - 3,500
   * - Hyper-synthesis
     - ``u_hsyn``
     - ``clk_core``
     - 32 INT8 MAC lanes, 16 accumulator rings, four requantizers, both
       convolutions, bias and requantization registers of one pass
     - 24,500
   * - Parameter maps
     - ``u_pmap``
     - ``clk_core``
     - Two banks between hyper-synthesis and scale quantizer
     - 500
   * - Scale quantizer
     - ``u_sq``
     - ``clk_core``
     - 63 threshold comparators, thresholds, CDF row fetch
     - 2,500
   * - Latent decoder
     - ``u_ldec``
     - ``clk_core``
     - Four interleaved rANS states, escape, mean add, packing, stream buffer,
       initial-state register, egress buffer
     - 9,500
   * - Test and clocks
     - top
     - both
     - Clock gates, reset synchronizers, scan multiplexers
     - 300

The estimates add up to 43,500 cells. The target of about 48,000 instances
counts the standard cells of the final netlist without fill, tap and decap
cells. Hold buffers, the clock tree and timing repair therefore count too. The
macros have 3,568 data and control inputs, and the budget holds one hold buffer
for each, which with the clock tree and repair brings the estimate to about
50,000.

Size
~~~~

The planned size is that of the frozen netlist: 98,396 standard cells at
synthesis, 98,409 placed and 108,291 after the clock tree and its repair
(run r10). This is about twice the target of about 48,000, which the block
does not meet. The table counts the standard cells under each top-level
instance of the synthesized netlist of the frozen RTL (commit 861e2e0,
``build/flow/results/asap7/moissanite_hpd/base/1_2_yosys.v``, with the
98,396 cells of run r10's synthesis), without the 19 macros. It is generated
by ``scripts/cells_by_unit.py``.

The registered clock-gate enables (commit 5dd985a) bring synthesis to 97,974
cells: 60,961 in ``u_hsyn``, 8,800 in ``u_fdec``, 7,630 in ``u_sq``, 12,636 in
``u_ldec``, 3,952 in ``u_parser`` and 166 at the top level; the other units
were not recounted. The table below has not been regenerated for that netlist.

.. list-table:: Standard cells by unit, frozen netlist at synthesis
   :header-rows: 1
   :widths: 12 8 8 72

   * - Instance
     - Estimate
     - Netlist
     - Main cause of the difference
   * - ``u_ingress``
     - 700
     - 2,259
     - A queue of three 64-bit beats ahead of the FIFO, the registered FIFO
       write word and the 64-entry ``tlast`` and cut-marker flop arrays with
       their write decode and read selection (443 flops)
   * - ``u_parser``
     - 2,000
     - 3,965
     - Three 64-bit register slices (1,723 cells), the input slice and the
       near and far slices of the latent path, and the 128-bit
       initial-state register
   * - ``u_fdec``
     - 3,500
     - 8,670
     - 2,360 flops: the 16 buffer entries hold 1,184, the registered tile
       word 256, the two registered CDF halves 384 and the collect register
       192. The 12 x 20 bit rANS product adds 1,174 cells
   * - ``u_hsyn``
     - 24,500
     - 61,186
     - The 16 accumulator rings take 17,760 cells (three 23-bit sums with
       their adders, 1,110 a ring), the four requantizers 12,684 (a
       five-stage product with 310 flops each) and the 32 lanes 12,603 (392
       a lane, with the 16-bit product register and the lane's own copies of
       the digits and weight byte). The unit's own 16,589 cells hold 4,992
       flops: the 48-sum hold register (1,104), the pass's biases and pairs
       (1,696), the weight-word pipeline (640), the result shift register
       (384) and the hyper-latent word (256), each with its load selection
   * - ``u_pmap``
     - 500
     - 1,570
     - The registered 256-bit read word, selected from four macros
   * - ``u_sq``
     - 2,500
     - 7,918
     - 1,525 flops: the CDF row held next to the macros (768) and the 63
       thresholds (504), each loaded from the macros or the configuration
       bus, ahead of the 63 comparators
   * - ``u_ldec``
     - 9,500
     - 12,687
     - The 32-word stream buffer with its two-word read (3,655 cells, 512
       flops) and the 12 x 20 bit product (1,174)
   * - top
     - 300
     - 141
     - Clock gates, reset synchronizers and some glue logic. The scan
       multiplexers come with the scan flop swap after synthesis
   * - Total
     - 43,500
     - 98,396
     -

Most of the growth is in registers and the selection in front of them. The
netlist has 15,920 flops. In the hyper-synthesis the hold register and the
pass's biases and pairs alone take 2,800 flops, and the copies added for the
1.0 GHz margin (each lane's own digits and weight byte, one recoded activation
a group of four lanes, six control flops a ring) about 830. A register with a
load enable needs a multiplexer at each flop, because the ASAP7 library has no
enable flop.

The plan sets ``MAC_COUNT`` after the first synthesis and placement to the
value from 24 to 40 that comes nearest 48,000. The hyper-synthesis schedule is
written for 32 lanes only, and any other value stops elaboration, so the lane
count cannot be used to adjust the size. This is a deviation from the plan and
is listed in the design review. Every lane does useful work at 32.

Lane count and rate
~~~~~~~~~~~~~~~~~~~

What 24 or 28 lanes would take is derived from the measured 32-lane schedule
(``make hsyn-rate``: full 4 x 8 tiles, 63 banks after the refill, 1,956 cycles
per bank at most and 1,599 on average). ``scripts/hsyn_lanes.py`` binds a probe
into the same testbench, splits each bank's cycles by sequencer state, checks
that the split gives back every measured bank and generates the table below. A
cycle either issues one weight word, which is 32 MACs on the 32 lanes, or does
work that does not depend on the lane count: the cycle that picks each layer-1
position and the 2 spare cycles and 12 parameter words after it, the 8
parameter words and the 9-cycle gap of each layer-2 pass, the drain before the
passes, and the waits that keep the layer-2 positions at least 8 cycles apart,
so that the hold register drains through the four requantizers. The worst bank
issues 1,488 words in its 1,956 cycles: 624 in layer 1 (13 taps of 48 words,
since the layer-1 rows run ahead of the passes and are not spread evenly over
the banks) and 864 in layer 2 (8 passes of 108 words). Its other 468 cycles do
not scale, and 248 of them are spacing waits. The mean bank issues 1,125 words
(315 and 810) in its 1,599 cycles.

With L lanes a layer-1 triplet (two input channels by 48 outputs) and a
layer-2 tap (three inputs by the pass's 32 outputs) are each 96 MACs, so they
take 96/L cycles instead of 3: 4 at 24 lanes, and 3.43 at 28 lanes if the
weight words could be repacked without loss or 4 if each group of 96 MACs
takes whole cycles. A layer-2 position of one or two taps still fits its 8
spaced cycles, so in layer 2 only the four-tap positions (12 cycles, 16 at 24
lanes) and the first position of each pass grow. Each bank keeps the layer-1
work that the 32-lane schedule gives it.

.. list-table:: Hyper-synthesis cycles per bank by lane count, full 4 x 8 tiles
   :header-rows: 1
   :widths: 10 16 16 16 16 26

   * - Lanes
     - Cycles per layer-1 tap
     - Cycles per layer-2 tap
     - Cycles per bank, max
     - Cycles per bank, mean
     - Against 2,048
   * - 32
     - 48
     - 3
     - 1,956
     - 1,599
     - holds (measured)
   * - 28
     - 54.9 (64)
     - 3.43 (4)
     - 2,103 (2,300)
     - 1,692 (1,817)
     - max over by 55 (252)
   * - 24
     - 64
     - 4
     - 2,300
     - 1,817
     - max over by 252

Figures in parentheses take whole cycles per group of 96 MACs. For the worst
bank at 24 lanes: 1,956 + 624 x 16/48 (layer 1, +208) + 32 four-tap
positions x 4 (+128) + 8 first positions x 1 (+8) = 2,300. At 28 lanes without
packing loss: 1,956 + 624 x 4/28 (+89.1) + 32 x 1.71 (+54.9) + 8 x 0.43 (+3.4)
= 2,103. Over a stream of full tiles, where each tile's last row works ahead on
the next tile's layer-1 rows as the first tile's does in the bench, the means
are 1,674 (32 lanes), 1,777 (1,914) at 28 and 1,914 at 24 lanes.

Neither 24 nor 28 lanes holds the rate: the worst bank exceeds the 2,048
cycles by 55 to 252 cycles, and the hyper-synthesis runs at most one bank
ahead of the latent decoder. Only the mean would fit, which would take a
schedule that spreads the layer-1 work evenly over the banks, not the frozen
one. 32 is therefore the value from 24 to 40 nearest the planned size at the
same rate. Fewer lanes would not bring the size near 48,000 anyway: a lane has
392 cells in the frozen netlist, so 24 lanes would save about 3,100 cells
(3%); the accumulator rings and requantizers do not depend on the lane count.

Memories
--------

Each macro sits behind a wrapper module of its own, named as in the table, with
the macro inside it as ``u_mem`` (for example ``u_hsyn/u_wgt_ram_0/u_mem``). The
simulation models are the project's own, written from the macros' pin lists and
Liberty, because the kit ships only an empty stub for ``fakeram7_64x256`` and a
model with the wrong ports for ``fakeregfile_64x64``. Every macro output is
registered before it is used. A read of the address being written in the same
cycle returns the old data.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Instance
     - Macro
     - Holds
     - Use of the macros
   * - ``u_ingress/u_fifo_ram``
     - ``fakeregfile_64x64``
     - Ingress beats
     - One beat a word. ``tlast`` and the cut marker sit in a 64-entry flop
       array beside it
   * - ``u_fdec/u_hcdf_ram``
     - ``fakeram7_64x256``
     - Hyper-latent CDFs
     - Two words per channel
   * - ``u_fdec/u_ztile_ram``
     - ``fakeram7_64x256``
     - Hyper-latent tiles
     - Two halves of 32 positions, 32 channels a word
   * - ``u_hsyn/u_wgt_ram_0`` to ``_5``
     - ``fakeram_256x128``
     - Weights, biases, requantization pairs
     - Word ``a`` lies in macros ``2p`` (bits 127:0) and ``2p+1`` (bits
       255:128) with ``p = a / 256``, at row ``a % 256``
   * - ``u_hsyn/u_row_ram_0`` to ``_2``
     - ``fakeram_256x64``
     - Layer-1 rows, 8 rows of 16 positions by 48 channels
     - Three side by side give 24 channels a word. The layout is the unit's own
   * - ``u_pmap/u_pmap_ram_0`` to ``_3``
     - ``fakeram7_64x256``
     - Two parameter banks
     - Bank ``b`` in macros ``2b`` and ``2b+1``
   * - ``u_sq/u_cdf_ram_0`` to ``_2``
     - ``fakeram7_64x256``
     - Latent CDF table
     - Row ``b`` at address ``b`` of all three, macro 0 holding bits 255:0

The logical layouts are given in the interface, section Configuration map. Each
memory is sized for its contents:

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Memory
     - Contents
     - Capacity
   * - Weights
     - 20,736 weight bytes (13,824 and 6,912), 304 biases and 304 pairs of
       4 bytes, in 724 words
     - 24,576 bytes in 768 words
   * - Latent CDF table
     - 64 rows of 64 entries of 12 bits
     - 3 x 64 x 256 bits
   * - Hyper-latent CDFs
     - 32 channels of 32 entries of 16 bits
     - 64 x 256 bits
   * - Parameter bank
     - 16 positions x 128 channels x 16 bits, 128 words
     - 2 x 64 x 256 bits
   * - Layer-1 rows
     - 8 x 16 positions x 48 channels x 8 bits, 49,152 bits
     - 3 x 256 x 64 bits

The weights leave 1,408 bytes free, so a layout that pads each word to a lane
group would not fit. The macros have no write mask, so a hyper-synthesis pass
always writes whole parameter-map words.

The macros' Liberty is typical only, with a 218 ps clock-to-output and a 50 ps
setup and hold. Sign-off derates them by 10%, and the 50 ps constraints hold at
every corner. Treat every figure in this document that rests on the macro views
as an estimate.

Latent decoder loop
-------------------

Each state's update takes exactly four cycles. The four states are interleaved,
so one latent leaves the loop every cycle. Each stage is a full cycle at
1.0 GHz.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - S1
     - Compares ``slot = x mod 4096`` with every entry of the CDF row and keeps
       only the group of eight entries that holds the slot, with the entry
       that bounds the group
   * - S2
     - Picks the symbol, its start and its frequency within the group, and
       detects the escape
   * - S3
     - Forms frequency times ``x / 4096`` (12 x 20 bits) plus ``slot - start``
       in carry-save form, and adds only the lower 16 bits
   * - S4
     - Adds the upper half, renormalizes from the stream, reads the escape word
       and hands the state back to S1, or the next tile's initial state at the
       first step of a tile

Because a row is strictly increasing from zero, the compares of S1 form a
thermometer, and the group whose first entry is the last one at or below the
slot holds the symbol. S4 tests for ``x < 2^16`` on the carry-save pair of the
upper half, so the renormalization decision and the final-state check do not
wait for the add. Two stages after S4 add the rounded mean, saturate and pack
eight latents a beat.

The scale quantizer fetches the CDF row in step with the loop, and the row is
registered next to the CDF macros before S1. The stream buffer holds 32 words
and pops up to two in one cycle. The next tile's four initial states wait in a
128-bit register outside the stream buffer, so S4 takes a new state without a
pop and never needs more than two words. The loop, the scale quantizer and the
row pipeline freeze together when the egress buffer is full or the stream
buffer may lack the words of a step, and the egress buffer keeps every latent
already in flight.

Rate budgets
------------

Hyper-synthesis
~~~~~~~~~~~~~~~

The second convolution runs with the pass of 32 output channels outside and the
bank's 16 latent positions inside. The pass's 32 biases and the used 21 bits of
its 32 requantization pairs stay in registers while it runs.

.. list-table:: Hyper-synthesis work per bank at ``MAC_COUNT`` = 32
   :header-rows: 1
   :widths: 55 25 20

   * - Item
     - Derivation
     - Per bank
   * - Layer-1 MACs
     - 9 x 32 x 48
     - 13,824
   * - Layer-2 MACs (four layer-1 positions)
     - 4 x 9 x 3 x 256
     - 27,648
   * - All MACs
     -
     - 41,472
   * - Cycles available (latent decoder)
     - 16 x 128
     - 2,048
   * - MACs needed per cycle
     - 41,472 / 2,048
     - 20.25
   * - Weight words
     - 432 + 4 x 216
     - 1,296
   * - Bias and pair words
     - 4 x 12 + 8 x 8
     - 112
   * - Weight port cycles
     - 1,296 + 112
     - 1,408
   * - Cycles per bank allowed
     -
     - 2,048

20.25 MACs a cycle is 63% of the 32 lanes. One weight word feeds every lane for
one cycle, so the MAC work and the weight reads both take 1,296 cycles. The port
is busy 1,408 of the 2,048 cycles (69%), and the remaining 640 cycles cover
pipeline fill, pass changes and the first layer-1 rows of the next tile, which
run in the spare cycles of the last hyper-latent row of the current one. The
layer-1 bias and pair words (12) are read once for each of the four layer-1
positions of a bank, and the layer-2 words (8) once a pass.

Each lane multiplies a weight byte by an activation in radix-4 Booth digits. The
recoding is done once for each half of 16 lanes, which share one activation.
Sixteen accumulator rings of three sums hold the 48 layer-1 outputs (ring ``k``
holds outputs ``k``, ``16 + k`` and ``32 + k``), and in layer 2 two sums of each
ring hold the pass's 32 outputs. A sum has 23 bits, enough for any sum of
products. The bias is added in the requantizer with a 32-bit wrap, so the result
is bit-identical to the 32-bit accumulator of the interface.

Four requantizers take the finished sums four at a time, and each takes five
cycles (``REQUANT_DELAY`` = 5):

#. It adds the bias and recodes the multiplier of the pair in radix 4.
#. It reduces the Booth rows of the product to carry-save form.
#. It adds the lower half of the two words.
#. It adds the upper half.
#. It keeps only the 9-bit window of the shifted product that can survive the
   clamp, with the rounding bit below it and a flag for a product beyond the
   window.

The rounded and clamped byte goes straight into the result shift register.

The cycles per bank measured on full 4 x 8 tiles are given in section Measured
results. They hold for every tile after the first. The first bank after a reset
or a drain takes longer, because no layer-1 rows have been computed ahead
(refill). A tile much wider than the one before it can also exceed 2,048 cycles
for its first bank, because the spare cycles of the earlier tile's last
hyper-latent row cover fewer of its layer-1 rows. This is a known weakness, and
the sustained rate is stated for full tiles only.

Factorized decoder
~~~~~~~~~~~~~~~~~~

The factorized decoder spends four cycles on a symbol:

#. It takes the previous symbol's renormalization word, if any, and compares
   the slot with the channel's CDF entries. The fetch of the next channel's
   CDF starts in this cycle.
#. It selects the symbol, its start and its frequency.
#. It forms the product and the slot offset in carry-save form.
#. It adds them into ``x``.

Two cycles take the initial state at the start of a tile, and one more state
after the last symbol takes that symbol's renormalization word. The 1,024
symbols of a 4 x 8 tile therefore take about 4,100 cycles. The hyper-latent
packets of the next tile must arrive within the first half of the current tile,
which lasts 32,768 cycles, so the factorized decoder finishes long before the
hyper-synthesis needs its result.

Each of the 16 entries of the input buffer is a register with a clock gate of
its own, so its flops need no hold multiplexer.

Ingress and stream buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

A latent reads at most two words, so the latent decoder needs at most half a
beat a cycle. At B0 that is 500 million beats a second, 62.5% of what
``clk_fab`` can deliver. The parser spends up to nine cycles on one
hyper-latent packet (a header and eight beats), in which the latent decoder can
pop 18 words. The 32-word stream buffer covers that with 14 words left for the
latency of the parser and the FIFO read.

rANS bounds
~~~~~~~~~~~

A state lies in ``[2^16, 2^32)``. A row of 64 strictly increasing entries gives
a frequency of at most 4,096 - 63 = 4,033, which fits 12 bits, and ``x >> 12``
has 20 bits. The product is below ``2^32``, so S3 is a 12 x 20 bit multiply and
the state stays 32 bits. After a step ``x`` is at least 16, because
``x >> 12`` is at least 16 and the frequency at least 1. One 16-bit
renormalization word then lifts it to at least ``2^20``, inside the interval, so
a step reads at most one renormalization word, and with the escape at most two
words. A full tile reads at most 131,072 latent words. The same bounds hold for
the hyper-latent stream, where the frequency is at most 4,065.

Clocks and resets
-----------------

``clk_core`` and ``clk_fab`` are asynchronous. They meet only in the FIFO's
Gray-coded pointers and data and in the reset handshake, each through the
two-flop synchronizer wrapper ``hpd_sync2``. The Gray pointers are bounded by
``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period with
``set_false_path -hold``. The bound keeps the bits of one pointer value within
a period of each other, so the synchronizer never sees more than one bit change
at a time. Assertions in the ingress check the Gray coding in simulation.

Each reset is asserted asynchronously and released synchronously by the wrapper
``hpd_reset_sync``. Every other flop has a synchronous reset, because the ASAP7
scan flops have no asynchronous reset. There are four synchronizers:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Synchronizer
     - Clock
     - Input
   * - Core
     - ``clk_core``
     - ``rst_core_n``
   * - Core side of the FIFO
     - ``clk_core``
     - ``rst_fab_n``, with the core synchronizer's output added after it
   * - Fabric side of the FIFO
     - ``clk_fab``
     - ``rst_fab_n & rst_core_n``
   * - In-packet flag
     - ``clk_fab``
     - ``rst_fab_n``

The core side sees a fabric reset alone at the third ``clk_core`` edge after
``rst_fab_n`` falls, when its FIFO synchronizer has asserted while the core
synchronizer has not. If ``rst_fab_n`` falls within the reset path's delay
(at most one ``clk_core`` period) before an edge, that edge is not counted.
The core reset is added after the FIFO synchronizer, not at its input, because
two synchronizers that took the rise of ``rst_core_n`` could release an edge
apart and show a fabric reset alone for one cycle at the end of a core reset. The in-packet flag survives a core reset, so after a core reset
the fabric side can discard the rest of a cut packet. What each reset does at
the ports is defined in the interface, section Resets.

Each core unit takes its reset from a register of its own that copies the output
of the core synchronizer. The core side of the ingress copies the synchronizer
of its FIFO side instead. Every copy lies one edge behind its synchronizer, so
all units leave reset in the same cycle. The ingress copy is the only register
that takes the FIFO synchronizer's output, which asserts at any time. A fabric
reset seen alone is registered once more behind that copy and the top's copy of
the core reset, and everything that acts on it follows from that register by
timed paths. Its flush therefore reaches every unit and the tile count, and
sets ``stat_err``, at the edge at which the core side sees the reset.
``stat_err`` is set for as long as the reset is seen alone. Each unit also takes
a registered copy of the flush, which repeats it at the next edge. In the flush
cycle the parser drops a GEOMETRY, ERROR_CLEAR or configuration beat that it
takes, so nothing held behind the reset is applied. The top's status
registers reset on the synchronizer output as well as on their copy, so
``stat_busy`` and ``stat_err`` are low from the first edge of a core reset.
``m_lat_valid`` is masked with the synchronizer output while the core reset is
asserted, because the latent decoder's copy asserts one edge later. The fabric
side of the ingress takes its two synchronizers directly, because
``s_axis_tready`` must fall as soon as a reset asserts.

Only control state has a reset: state machines, counters, pointers, valid bits,
flags, the configuration registers that the interface resets, and the sticky
status. Data registers (operands, products, sums, pipeline data and buffer
entries) have none, and the valid bits that qualify them are reset. A core reset
clears only a loaded flag of the thresholds, and until the next THRESHOLDS
packet every scale code counts as at or above every threshold, which gives the
bins of cleared thresholds.

Every unit's clock comes from its own gate, the wrapper ``hpd_clock_gate``
around ``ICGx1_ASAP7_75t_R``. The ingress has two, one per clock domain. A gate's
enable is the unit's ``clk_en`` or the unit's copy of the reset (and of the
flush), so a synchronous reset always reaches a unit whose gate was closed.
``clk_en`` is high in any cycle after which one of the unit's registers may
change, and the gate latches it, so the enable of cycle ``n`` governs the edge
that ends cycle ``n``. The egress registers for ``m_lat_valid``, ``m_lat_data``
and ``m_lat_last`` sit on the ungated ``clk_core``.

The gates of the factorized decoder, the hyper-synthesis, the parameter maps,
the scale quantizer and the latent decoder take a registered enable in place of
``clk_en``, so that the enable's path to the gate's clones starts at a flop. The
flop loads the unit's ``clk_en``, its reset and flush copies, and a wake term:
for each input of ``clk_en`` from another unit or from the latent decoder's
ungated egress, that input's value at the next edge, taken from the D side of
the sender's register, or a term of the sender's that is high before every edge
at which the input may rise. The flop is high in every cycle in which ``clk_en``
is: if ``clk_en`` was low in cycle ``n - 1``, the unit's registers kept their
values at the edge that ended it, so only an input can raise ``clk_en`` in cycle
``n``, and the wake term covers each input. The latent decoder's ``lat_ready``
follows its stream's count a cycle late and may rise on an edge whose ``clk_en``
was low, so its wake term covers that flag too. An assertion in the top checks
in every cycle that no such ``clk_en`` is high while its gate's enable is low.
The extra cycles of clock cost only power. The ingress and the parser keep
``clk_en``, which on the fabric side depends on ``s_axis_tvalid`` and in the
parser on the units' idle flags.

The configuration bus leaves the parser through two register stages, and the
factorized decoder and the hyper-synthesis register it once more at their
inputs before they write a macro.

Test
----

The block has full scan with 12 chains, balanced to within 5%. The chains are
stitched after global placement and shifted at 200 MHz on both clock pins. The
``clk_fab`` flops take the first chain, and a lockup latch joins them to the
``clk_core`` flops that follow. The RTL carries the scan ports and ties
``scan_out`` low until stitching. The reset synchronizers' flops are on no
chain, and in ``scan_mode`` each synchronizer passes its reset pin through. Each
clock gate takes ``scan_en`` as its test enable, so every gate is open while
shifting.

Besides sign-off, the test scheme needs two short simulations of the project's
own: a scan shift through every chain, and a four-state simulation from
power-up in which no control output is unknown after reset.

Timing budgets
--------------

.. list-table:: Constraints
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - A0
     - B0
   * - ``clk_core`` period
     - 1,041.7 ps
     - 1,000 ps
   * - Setup uncertainty (3%, locked at A0's value)
     - 31.25 ps
     - 31.25 ps
   * - Hold uncertainty
     - 8 ps
     - 8 ps
   * - OCV
     - 5% early and late
     - 5% early and late
   * - Corners
     - SS 0.63 V 100 C setup, FF hold, TT power
     - same
   * - ``clk_fab`` period and setup uncertainty
     - 1,250 ps, 37.5 ps
     - same

Register-to-register budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget below assumes the RVT scan flop ``SDFHx1_ASAP7_75t_R`` in the SS
Liberty at 20 ps slew and about 3 fF. Its clock-to-output is about 100 ps and
its setup about 35 ps. Two flops of one unit share the tree down to their gate,
so about 50 ps of clock path differ between them, and 5% early and late on that
costs 5 ps. For flops in different units the whole 300 ps insertion delay
differs and the cost is 30 ps. The data path carries the 5% late derate.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - A0 (ps)
     - B0 (ps)
   * - Period
     - 1,041.7
     - 1,000
   * - Less setup uncertainty, setup and clock OCV in a unit
     - 970
     - 929
   * - Divided by 1.05 for the data-path derate
     - 924
     - 885
   * - Less clock-to-output, left for logic and wire in a unit
     - 824
     - 785
   * - Left for logic and wire between units
     - 800
     - 761
   * - Left in a unit with A0's 20 ps repair margin
     - 805
     -
   * - Left in a unit with the 10% slack kept by replicated structures
     -
     - 689

The 41.7 ps between the two periods shrinks every path by about 40 ps of
logic. Every replicated structure (the MAC lanes, the 64 CDF comparators and the
63 threshold comparators) must keep at least 10% setup slack at 1.0 GHz after
placement, because an ECO that touches one lane touches all of them. An LVT
flop gives back about 35 ps on a critical loop stage.

The flow keeps that margin: its repair stages hold the endpoints of the three
structures to 900 ps, 1.0 GHz less 10%, with a flow-only ``set_max_delay``
(``flow/replicated.tcl``) on top of their usual 20 ps margin. The sign-off
constraints never read it. The what-if report (``make whatif_1ghz``) times the
placed database at 1.0 GHz with the same structure list.

Macro paths
~~~~~~~~~~~

The macros' clock pins are scheduled 40 ps ahead of the registers around them.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - A0 (ps)
     - B0 (ps)
   * - Macro read to register, left for logic and wire (clock 40 ps early,
       240 ps derated read)
     - 734
     - 694
   * - Register to macro input, left for logic and wire (40 ps early clock,
       50 ps setup)
     - 772
     - 732

At a macro input the data may change no earlier than 50 + 8 - 40 = 18 ps after
the launching edge. The FF clock-to-output of the scan flop is about 47 ps, so
the budget of one hold buffer a macro input covers clock skew between the flop
and the macro.

Ports
~~~~~

The port delays and the split of each period between this block and its
neighbours are given in the interface, section Integration timing. With the
300 ps insertion delay on the launching clock, an egress output has 60% of the
period less the insertion delay, the clock-to-output, the uncertainty and the
derate on the launching path. That leaves about 150 ps at B0 (about 175 ps at
A0) for the wire from the egress register to its pin, so the egress registers
are placed next to the south pins. ``m_lat_ready`` gains the insertion delay on
the capturing clock and has about 780 ps at B0 for its wire and fan-out. On the
ingress, before derate, ``s_axis_tdata`` has about 550 ps plus the ``clk_fab``
insertion delay, and ``s_axis_tready`` about 490 ps less it. No budget is set for
the ``clk_fab`` insertion delay, because its tree serves only zone A and stays
short. Port registers must see their clock within 5% of the period
(52 ps at A0, 50 ps at B0) of the mean arrival.

SLVT
~~~~

A0 keeps SLVT to at most 20% of cells. The limit is 25% in both revisions, and
B0 may touch 2,000 instances, which is 2.0% of the frozen netlist's 98,396
cells, so Vt swaps can add at most 2.0 points.

Floorplan
---------

Outline
~~~~~~~

The outline is a 4:1 strip, with the display pipe to the north and the
synthesis engine to the south. Utilization is the area of the standard cells of
the scan-inserted netlist plus the macros, over the core area, and must be 52%.

.. list-table::
   :header-rows: 1
   :widths: 30 14 26 30

   * - Macro
     - Count
     - Size (um)
     - Area (um2)
   * - ``fakeram7_64x256``
     - 9
     - 33.25 x 46.8
     - 14,004.9
   * - ``fakeram_256x64``
     - 3
     - 16.72 x 42
     - 2,106.7
   * - ``fakeram_256x128``
     - 6
     - 16.72 x 84
     - 8,426.9
   * - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28
     - 234.1
   * - All macros
     - 19
     -
     - 24,772.6

With the standard cells estimated at 5,300 um2, 52% needs a core area of
(24,773 + 5,300) / 0.52 = 57,833 um2, or about 481 x 120.2 um at 4:1. The
planning outline is 480 x 120 um (57,600 um2, 52.2%). The outline is set from
the standard-cell area of the first placed netlist and fixed at RTL freeze.
Until then every position below is a planning figure and scales with the
outline. The real outline and utilization go in section Measured results.

Zones
~~~~~

Macros line the north and south edges, flush with the core edge, and the data
flow runs from west to east through four zones. The weight reads and the CDF
row reads therefore never cross.

.. list-table::
   :header-rows: 1
   :widths: 14 28 30 28

   * - Zone (x, um)
     - North edge
     - Middle
     - South edge
   * - A, 0 to 55
     - ``u_hcdf_ram``
     - Ingress, parser, factorized decoder
     - ``u_fifo_ram`` at the corner, ``u_ztile_ram``
   * - B, 55 to 205
     - Six weight macros in three pairs (58 to 200)
     - MAC array below the weights
     -
   * - C, 205 to 295
     - Three row macros (208 to 277)
     - Hyper-synthesis control, parameter-map writes
     - First parameter-map pair (210 to 289)
   * - D, 295 to 480
     - Three CDF macros (296 to 415)
     - Scale quantizer, latent decoder, egress buffer
     - Second parameter-map pair (296 to 375), then the egress and status pins
       (385 to 470)

Every macro pin lies on M4 along the macro's left side, which is its long side.
Each pair is mirrored (MY and R0) so that its pin sides face a shared channel of
12 um. A lone macro gets a 6 um channel on its pin side, and the other sides get
a 2 um halo. Macros stay in R0, MY, MX or R180, because a turned macro would put
its M4 pins across the M4 track direction. Signals may cross the macros on M5 to
M7, since the macros block only M1 to M4.

.. list-table:: Channels and spans
   :header-rows: 1
   :widths: 46 34 20

   * - Item
     - Derivation
     - Size (um)
   * - Middle channel between two 64x256 macros (zones A and D)
     - 120 - 2 x 46.8
     - 26.4
   * - Room for the MAC array below the weights (zone B)
     - 120 - 84
     - 36
   * - Middle of zone C
     - 120 - 42 - 46.8
     - 31.2
   * - Pair of 64x256 macros
     - 2 x 33.25 + 12
     - 78.5
   * - Pair of 256x128 or 256x64 macros
     - 2 x 16.72 + 12
     - 45.44
   * - Three weight pairs in 142 um
     - 142 - 3 x 45.44, over two gaps
     - 2.84 each
   * - Row macros (a pair and a lone macro)
     - 45.44 + 6 + 16.72
     - 68.2 of 69
   * - CDF macros (a pair and a lone macro)
     - 78.5 + 6 + 33.25
     - 117.8 of 119

The 26 um channels hold the logic that reads the macros on both sides. The gaps
between weight pairs exceed the 2 um halo.

Pins and layers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 58

   * - Edge
     - Pins
     - Layers
     - Ports
   * - West
     - 97
     - M4, M6
     - Clocks and resets (4), ``s_axis_`` (67), scan (26)
   * - South
     - 69
     - M5, M7
     - ``m_lat_`` (67) and ``stat_`` (2), between x = 385 and 470 um

The pins stand at least 1 um apart. The south pins are placed in bit order
(``m_lat_data[0]`` at the west end) about 1 um apart on M7. Signals route on
M2 to M7, and M8 and M9 carry only power.

Power grid
~~~~~~~~~~

The grid has M1 and M2 followpins, M5 straps that also cross the macros' M4
supply pins, M6 and M7 straps, and wide M8 and M9 straps. The block takes its
supply from the SoC's bumps. Each rail's bumps lie on a 50 um pitch in x and y
with a 16 um pad, and these feed points are the power sources for sign-off.
VDD bumps stand at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i,
50 + 50j) um from the die's lower left corner, where the pad lies wholly on the
die: 33 VDD and 20 VSS bumps on the 557.28 x 142.56 um die. The M8 and M9
straps, 1.6 um wide, repeat every 10.8 um, so that every pad covers at least one
strap of its rail. Under each pad, each M9 strap of the pad's rail takes three
feed points along its centre line, at the pad's centre and 7 um to either side
(``scripts/power_sources.tcl`` writes them into the sign-off configuration).

.. list-table:: Static IR budget (planning outline)
   :header-rows: 1
   :widths: 50 30 20

   * - Item
     - Derivation
     - Value
   * - Macro power
     - 18 x 2 mW + 1 x 1 mW
     - 37 mW
   * - Logic power (estimate)
     -
     - 40 mW
   * - Power density
     - 77 mW / 0.0576 mm2
     - 1.34 W/mm2
   * - Current per rail
     - 77 mW / 0.7 V
     - 110 mA
   * - Feed points per rail
     - (480 / 50) x (120 / 50)
     - about 23
   * - Current per feed point
     - 110 mA / 23
     - about 4.8 mA
   * - Current per single-port macro
     - 2 mW / 0.7 V
     - 2.9 mA
   * - Farthest distance to a feed point of the same rail
     - half the diagonal of 50 x 50 um
     - 35 um
   * - Static drop limit per rail
     - 3% of 0.7 V
     - 21 mV

The macro figures are the statement of work's assumption, and the logic figure
is an estimate. The block is one level with no hardened partition, so the whole
21 mV belongs to it.

Clock tree
~~~~~~~~~~

``clk_core`` enters at the middle of the west edge. The plan balances the tree
from the root, so that the output of every unit's clock gate sees the same
arrival within 20 ps at every corner, with the insertion delay budgeted at
300 ps, because a trunk with unbalanced taps would put the egress registers,
about 400 um from the root, outside the 5% port window. The tree is frozen for
B0 and is built to B0's 50 ps window.

The tree stage (``flow/cts.tcl``) builds it as follows.

- Every unit clock gate takes the ICGx4 size of the wrapper's cell, since it
  drives a tree.
- Every clock gate that clocks more than 40 pins is cloned into gates of at most
  32 pins, each at the centre of its pins, with the enable and the test enable
  fanned out to the clones through buffer trees. A single gate at the top of a
  unit's tree would take the tree's insertion delay, about 400 ps in the
  hyper-synthesis unit, off its enable path, which is a register-to-gate path of
  one period. The clones share the gate's enable, so the function is unchanged.
- The macros' clock pins are taken off the tree before it is built, and the
  tree builder then balances the registers of every unit, gated or not, from
  the root.
- Each macro clock pin then gets a buffer of its own beside the pin, fed from
  the point of its unit's tree whose arrival puts the pin about 40 ps ahead of
  the mean of the unit's registers. Three further passes measure each pin and
  move its buffer's input by the error.

The project's clock report (``scripts/clock_report.tcl``, one corner a
session) measures every register clock pin across all levels of gating, the
gate outputs, the registers on port paths against the 50 ps window of B0, and
the macros' schedule. The figures are in the measured results. The items
that the layout of record misses are listed, each with its corner, its
figure and its open item, in ``flow/clock_misses.tsv``: the gate-output
spread at every corner, one port-path register at SS, the clock-pin slew at
TT and the macro clock pins outside their window (8 at SS, 7 at TT, 8 at
FF). A listed miss is still reported as a failure, and a corner passes only
when its failing items are exactly the listed ones, none worse than its
listed figure (``scripts/clock_misses.py``).

B0 late change
--------------

B0 is built from A0's routed database by scripted ECO rounds. The RTL, macros,
pins, power grid and clock tree are frozen. Resizing, Vt swaps, buffer insertion
and cell moves are allowed, up to 2,000 touched instances over all rounds. ECO
cells are legalized within their row with the least displacement, and unchanged
cells are locked. Each round is proved equivalent to the frozen netlist and
signed off again with ``moissanite_hpd_b0``, whose goals bound the period to
1.0 ns and the touched instances to 2,000. A0 is implemented and signed off
against its own 960 MHz constraints, so that B0 remains a real ECO on A0's
database.

Verification
------------

The self-checking testbench is written from this specification and the
interface. It sends the test cases that the reference model generates and
checks, in every run:

- every output beat and its ``m_lat_last`` against the model,
- ``stat_err`` at the last beat of each tile where the model fixes it, in the
  runs that send a case unchanged (the first seven below), and its value at the
  end of the run,
- the transfer rules on the egress, ``stat_busy`` while beats are due and its
  fall after the last one, the outputs held low in a core reset and
  ``s_axis_tready`` low in either reset,
- that ``s_axis_tready`` rises within 64 ``clk_fab`` cycles after a reset
  and takes the beat presented since its end, and that no control output is
  unknown.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it checks
   * - ``workload``
     - Three full 4 x 8 tiles, the hyper-latent packets of 32 words placed at
       the spacing rule's exact minimum among latent packets of four to eight
       words. Reports ``bench_latents_per_cycle``, measured from the
       first beat of the second tile to the last beat of the last tile, and
       fails below 0.99
   * - ``config``
     - A new geometry on every tile, and weights, thresholds out of order,
       latent CDF rows, hyper-latent CDFs and bias words changed at drains,
       ending with 1 x 1 tiles back to back
   * - ``escapes``
     - Escapes on the first and last latent of every state of a tile, some at
       127 and -128, each tile directly followed by the next
   * - ``smallest``
     - 1 x 1 tiles: the first on the thresholds of reset, one with unread words
       directly followed by the next, and tiles whose stream is the one word
       the encoder appends
   * - ``malformed``
     - An unknown type, WEIGHTS cut inside a word, HYPER_CDF past the last
       address, THRESHOLDS with a ninth beat, GEOMETRY out of range and with a
       payload beat, a last latent packet cut short so that the decoder reads
       past the end mark, a flipped word followed by a valid tile, and a
       hyper-latent stream with a wrong final state and one short of its last
       words, with ERROR_CLEAR packets between them. Then two one-word tiles
       whose states wait while a larger tile decodes, followed by a tile whose
       first latent packet is its header alone with bit 9. ``stat_err`` must
       still be low at the fourth-last beat of the larger tile. Last, a
       hyper-latent packet without bit 8 after the last end mark, which must
       set ``stat_err`` before the next tile's last beat
   * - ``stalls``, seed 1
     - The ``config`` case with ``m_lat_ready`` low at random and random gaps
       between ingress beats
   * - ``stalls``, seed 2, ``malformed`` case
     - The same on the ``malformed`` case
   * - ``fabric_reset``, seed 3
     - ``rst_fab_n`` at beat 3,000 of a full tile under random backpressure and
       gaps, then the resend with ERROR_CLEAR and the whole configuration.
       Then 32 resets on 1 x 1 tiles with ``m_lat_ready`` high, each held for
       4 to 40 cycles, at ``clk_core`` phases and with a ``clk_fab`` start
       phase drawn from the seed. Twelve fall between beats 10 and 240 of a
       tile. Twelve fall two to five cycles before the next tile's first beat
       is due, so that they settle in the cycles just before it, half of them
       while the last beat of the tile before is stalled until the cycle after
       the third edge. Eight fall 1.0 to 4.0 cycles after the last beat of a
       damaged tile and settle around the cycle in which the ERROR_CLEAR
       behind it applies without a reset (5 cycles), so the early ones meet
       the clear still held by the parser. Their resends carry ERROR_CLEAR and
       GEOMETRY only, because the configuration is kept. From the third
       ``clk_core`` edge after ``rst_fab_n`` falls, ``stat_err`` must be high,
       and every beat first presented until the kept tile ends must be zero.
       No beat may come from a tile that had shown none before that edge, and
       with no tile kept ``stat_busy`` must be low at it. ``stat_err`` must
       then stay high until the resend's ERROR_CLEAR is sent, and
       ``stat_busy`` must not rise until its first hyper-latent packet is
       sent. The fabric resets of ``idle_reset`` and ``bank_reset`` are
       checked in the same way. Every resend must decode
   * - ``core_reset_packet``
     - ``rst_core_n`` 700 beats into a long latent packet whose next beat looks
       like a hyper-latent header. The rest of the packet must be discarded and
       reported in ``stat_err``, then the resend must decode
   * - ``core_reset_boundary``
     - ``rst_core_n`` at a packet boundary, after the last hyper-latent packet
       of the third tile, with ``stat_err`` staying low through the resend
   * - ``idle_reset``
     - Each reset alone while every unit is idle. After the core reset the
       first tile is sent again and must see the cleared thresholds
   * - ``bank_reset``, seed 4
     - Each reset alone while ``m_lat_ready`` is held low and the
       hyper-synthesis waits for a free bank with its clock gate closed
   * - ``reset_skew``, seed 5
     - Runs outside the sign-off bench, through ``scripts/reset_skew.sh``,
       which builds the testbench with the path-delay model of
       ``tb/reset_paths.sv`` bound into the ingress. Without the model the run
       fails. 48 fabric resets on 1 x 1 tiles with ``m_lat_ready`` high, at
       ``clk_core`` phases and with a ``clk_fab`` start phase drawn from the
       seed. Each reset draws seven path delays of 0 to 0.9 ``clk_core``
       periods in whole picoseconds: the FIFO reset into the ingress copy, and
       the flush into each of the six units (parser, fdec, hsyn, pmap, sq,
       ldec) and its copy. The reset's arrival at the ingress copy is kept
       10 ps off a ``clk_core`` edge. Sixteen fall between beats 88 and 104 of
       a tile, sixteen before the next tile's first beat as in
       ``fabric_reset``, and sixteen 0.0 to 3.0 cycles after the last beat of
       a damaged tile. The reset settles at the third ``clk_core`` edge,
       counted from the first edge that it reaches at the ingress copy. Every
       unit must have taken the flush by that edge, all at the same edge, and
       the checks of ``fabric_reset`` apply from it. Every resend must decode

Test cases
~~~~~~~~~~

The reference model writes each case as three files of hexadecimal lines. Their
first line is a comment that names the generator.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - File
     - Content
   * - ``.in.hex``
     - One input beat a line, 17 digits: ``s_axis_tlast``, then the 64-bit
       beat
   * - ``.out.hex``
     - One expected output beat a line, 17 digits: ``m_lat_last``, then
       ``m_lat_data``
   * - ``.meta.hex``
     - One 8-digit value a line, listed below

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Entry
     - Value
   * - 0
     - Input beats
   * - 1
     - Output beats
   * - 2
     - ``stat_err`` at the end (0 or 1)
   * - 3
     - Tiles
   * - 4
     - Output beat index of the second tile's first beat, 0 with one tile
   * - 5
     - Input beat where a part starts that holds the whole configuration and
       can be resent alone, 0 if none
   * - 6
     - Output beats of the first tile
   * - ``7 + t``
     - ``stat_err`` at the last beat of tile ``t``: 0 or 1, or 2 where the
       stream does not fix it. 3 means that ``stat_err`` must be low when the
       tile's fourth-last beat is first presented and is not fixed at its last

Known limits
~~~~~~~~~~~~

Two mutations of the RTL survive the testbench, both among the 30 that the
mutants check draws over all modules in its default draw, where it catches 28
of 30 and 20 of 20 in control logic. Neither changes anything at the ports for any input with
``scan_en`` low, so no test can catch them:

- The ingress FIFO's write enable held high. The FIFO's write clock is gated,
  and runs only for a push, a change of ``s_axis_tready``, the cut-packet
  marker or a reset. For the first three the entry under the write pointer is
  free, since ``s_axis_tready`` and the marker need room, and it is written
  again before it is read. A full FIFO, which every run holds for thousands of
  cycles, has its oldest unread beat under the write pointer, but the gate is
  then closed. With the FIFO full it opens only for a reset, as in
  ``fabric_reset`` and ``bank_reset``, and the reset empties the FIFO before
  that beat can reach the parser. Only ``scan_en`` could open the gate
  otherwise, and it stays low in functional operation.
- A constant bit inverted in the parser's test for its padding state, which
  turns ``state != PAD`` into ``state != CONFIG``. It differs only when the
  cut-packet marker meets the parser in its padding or configuration state. The
  marker is always the first beat that the FIFO takes after the core reset that
  cut the packet, and that reset has already put the parser in its header
  state.

The mutation that lets the parser leave its wait for the initial-state
register is caught by a narrow margin. With it, ``stat_err`` rises only 25 to
33 cycles, three to four beats, before it does in the RTL, and the check at the
fourth-last beat of the tile three before sees it at exactly that beat, in
both runs that send the ``malformed`` case.

Six cases of the interface's section Malformed packets are not sent by any
run: a configuration packet with no payload, THRESHOLDS with fewer than eight
payload beats, ERROR_CLEAR with payload beats, a payload packet longer than
its word count, a first latent packet that ends after one state beat, and a
hyper-latent packet without bit 8 before the first tile.

Measured results
----------------

Each figure names the run that made it, as recorded in the runs table.
"Open" means that nothing has been measured yet.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 15 15

   * - Figure
     - Target
     - Planning figure
     - Measured
     - Run
   * - Standard cells, first synthesis
     -
     - 43,500
     - 174,124
     - run r01
   * - ``MAC_COUNT``
     - 32
     - 32
     - 32, the only value the schedule supports
     - design
   * - Standard-cell instances, final netlist
     - about 48,000, not met
     - 98,396 at synthesis (frozen netlist, section Size)
     - 98,396 at synthesis, 98,409 placed, 108,291 after the clock tree and
       its repair
     - run r10
   * - Outline (um)
     - 4:1
     - 480 x 120
     - core 552.96 x 138.24, die 557.28 x 142.56
     - run r07
   * - Utilization
     - 52%
     - 52.2%
     - 51.7% placed
     - run r07
   * - Sustained rate (``bench_latents_per_cycle``)
     - at least 0.99
     - 1.0
     - 1.0
     - bench, workload run
   * - Hyper-synthesis cycles per bank, full 4 x 8 tiles after the first tile
     - at most 2,048
     - 1,408 port cycles
     - at most 1,956, mean about 1,600
     - hyper-synthesis unit testbench
   * - Worst setup slack of a replicated structure at 1.0 GHz after placement
     - at least 100 ps
     -
     - MAC lanes 114.7 ps, CDF comparators 124.4 ps, thresholds 248.0 ps
     - run r07, what-if
   * - A0 setup WNS, SS, 960 MHz
     - 0 ps or more
     -
     - +20.6 ps at placement; -303.7 ps after the clock tree and its repair,
       placement wires
     - runs r07, r08
   * - A0 hold WNS, FF
     - 0 ps or more
     -
     - +7.0 ps after hold repair, placement wires, both corners
     - run r08
   * - B0 setup WNS, SS, 1.0 GHz
     - 0 ps or more
     -
     - open
     - open
   * - B0 touched instances
     - at most 2,000
     -
     - open
     - open
   * - SLVT share, A0 and B0
     - at most 25%
     - A0 at most 20%
     - 0% in A0 (RVT and LVT only)
     - run r07
   * - Clock insertion delay
     -
     - 300 ps
     - 689.2 ps mean at SS, 521.4 ps at TT, 422.0 ps at FF, extracted
       wires of the final layout (open)
     - run r22
   * - Arrival spread at the clock gate outputs
     -
     - 20 ps
     - 207.3 ps at SS, 162.6 ps at TT, 137.4 ps at FF over 907 gates,
       extracted wires of the final layout (listed misses, open)
     - run r22
   * - Port register skew to the mean arrival
     - 5% of the period
     -
     - sign-off 48.5 ps at SS against 52.1 ps; the project's clock report
       54.2 ps at SS at ``u_rst_core/sync``, 1 of 326 registers over its
       50 ps (listed miss, open)
     - run r22
   * - Macro clock pins 20 to 60 ps ahead of their registers' mean
     - all 20
     - 40 ps ahead
     - 12 of 20 at SS, 13 at TT, 12 at FF, extracted wires of the final
       layout (listed misses, open)
     - run r22
   * - Hold buffers after the clock tree
     -
     - 3,568
     - 7,589
     - run r08
   * - Static IR drop, VDD and VSS
     - at most 21 mV
     -
     - open
     - open
   * - Power, TT
     -
     - 77 mW
     - open
     - open
   * - Scan chain balance
     - within 5%
     -
     - 12 chains of 1,323 or 1,324 flops (0.08%)
     - scan check on the r07 database, CI of b6ba99e
