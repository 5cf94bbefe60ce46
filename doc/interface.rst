Moissanite-HPD interface
========================

Moissanite-HPD takes configuration and tile payload as packets on a 64-bit
AXI4-Stream slave port clocked by ``clk_fab``. It returns the decoded latents of
each tile, eight INT8 values a beat, on a 64-bit valid/ready master port clocked
by ``clk_core``. Two status outputs report a tile in flight and a sticky error.
Everything you can observe at these ports is defined here. The order in which
the units do their work internally is free, as long as the port behaviour
described here holds.

Ports
-----

The top module is ``moissanite_hpd`` with one parameter, ``MAC_COUNT`` (32).
Any other value stops elaboration.
Pin edges and layers are given in the specification, section Floorplan.

.. list-table::
   :header-rows: 1
   :widths: 16 5 6 9 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - In core reset
     - Use
   * - ``clk_core``
     - in
     - 1
     -
     -
     - Core clock, 960 MHz in A0 and 1.0 GHz in B0
   * - ``clk_fab``
     - in
     - 1
     -
     -
     - Fabric clock, 800 MHz, drives only the ingress side of the FIFO
   * - ``rst_core_n``
     - in
     - 1
     - async
     -
     - Core-domain reset, active low
   * - ``rst_fab_n``
     - in
     - 1
     - async
     -
     - Fabric-domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - ``clk_fab``
     -
     - Packet beat, little-endian
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk_fab``
     -
     - Beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk_fab``
     -
     - Last beat of a packet
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk_fab``
     - 0
     - The block takes the beat
   * - ``m_lat_data``
     - out
     - 64
     - ``clk_core``
     - not specified
     - Eight INT8 latents, lowest channel in bits 7:0
   * - ``m_lat_valid``
     - out
     - 1
     - ``clk_core``
     - 0
     - Beat valid
   * - ``m_lat_last``
     - out
     - 1
     - ``clk_core``
     - 0
     - Last beat of a tile
   * - ``m_lat_ready``
     - in
     - 1
     - ``clk_core``
     -
     - The synthesis engine takes the beat
   * - ``stat_busy``
     - out
     - 1
     - ``clk_core``
     - 0
     - A tile is in flight
   * - ``stat_err``
     - out
     - 1
     - ``clk_core``
     - 0
     - Sticky error flag
   * - ``scan_en``
     - in
     - 1
     -
     -
     - Scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     -
     - Test mode, the reset pins bypass their synchronizers
   * - ``scan_in``
     - in
     - 12
     -
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 12
     -
     -
     - Scan chain outputs, tied low until the chains are stitched

Hold ``scan_en`` and ``scan_mode`` low in functional operation.

Transfers
---------

Both streams follow the AXI4-Stream handshake. A beat is transferred at a
rising clock edge at which valid and ready are both high. Once valid is high it
stays high, with data and last unchanged, until the beat is transferred. Ready
may rise and fall at any time and need not wait for valid.

``s_axis_tready`` depends only on the FIFO fill and on the reset state, never
on ``s_axis_tvalid``. There is no ``tkeep`` because packets are whole beats.

Each tile produces exactly ``Hz * Wz * 256`` beats on the egress, and
``m_lat_last`` is high on its last beat only. Beat ``k`` of a tile holds latents
``8k`` to ``8k+7`` in decode order, latent ``8k+j`` in bits ``8j+7:8j``. Decode
order is given in section Arithmetic. ``m_lat_valid`` can be low between beats
of one tile, so the engine must not count cycles. ``m_lat_valid`` never waits
for ``m_lat_ready``, and ``m_lat_ready`` reaches no output through logic alone.

Status
------

``stat_busy`` rises in the cycle after the parser takes the header of a tile's
first hyper-latent packet. It falls at the ``clk_core`` edge that transfers the
last beat of the last tile in flight. When a fabric reset drops every tile in
flight, ``stat_busy`` falls at the ``clk_core`` edge at which the core side acts
on the reset (section Resets).

``stat_err`` is sticky. Any of the events below sets it. It is cleared only when
an ERROR_CLEAR packet is applied and by a core reset. If an error and the clear
fall in the same cycle, the error wins and ``stat_err`` stays high.

.. list-table:: Events that set ``stat_err``
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Detail
   * - Final rANS state differs from ``0x0001_0000``
     - Checked at the end of every tile, for the hyper-latent state and each of
       the four latent states
   * - Latent saturation
     - ``r + rm`` outside -128 to 127 (section Arithmetic)
   * - Read past a tile's end mark
     - Either stream (section Damaged streams)
   * - Malformed packet
     - Every case of section Malformed packets
   * - Fabric reset seen by the core side
     - ``rst_fab_n`` asserted while ``rst_core_n`` is not. This includes
       ``rst_fab_n`` released after ``rst_core_n``, which can set ``stat_err``
   * - Packet cut by a core reset
     - Set once the rest of the cut packet has been discarded (section Resets)

An error in a tile's own streams (a final state, a saturation, a read past its
end mark, or a payload packet that ends short where the decoder reads into it)
sets ``stat_err`` by the transfer of the tile's last beat. Every other error
sets it by the first beat of the next tile, unless a rule below gives a bound of
its own.

Packets
-------

A packet is a sequence of 64-bit beats ending with ``s_axis_tlast``. Beat 0 is
the header, and bits 7:0 of the header give the type. Header bits not listed for
a type should be zero and are ignored. Multi-beat values are little-endian, so
the first beat carries bits 63:0.

.. list-table:: Packet types
   :header-rows: 1
   :widths: 8 20 72

   * - Type
     - Name
     - Use
   * - 0x01
     - WEIGHTS
     - Writes whole words of the weight memory
   * - 0x02
     - LATENT_CDF
     - Writes whole rows of the latent CDF table
   * - 0x03
     - HYPER_CDF
     - Writes whole words of the hyper-latent CDF table
   * - 0x04
     - THRESHOLDS
     - Writes the 63 scale-bin thresholds
   * - 0x05
     - GEOMETRY
     - Sets the geometry register
   * - 0x06
     - ERROR_CLEAR
     - Clears ``stat_err``
   * - 0x07
     - HYPER_PAYLOAD
     - Hyper-latent rANS words of one tile
   * - 0x08
     - LATENT_PAYLOAD
     - Latent rANS words of one tile, with the initial states in the first
       packet of the tile

Types 0x01 to 0x04 and 0x06 are configuration packets. Every other type value is
unknown (section Malformed packets).

WEIGHTS
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Beat
     - Bits
     - Content
   * - 0
     - 7:0
     - 0x01
   * - 0
     - 25:16
     - First word ``a0``, 0 to 767
   * - ``1 + 4w + b``
     - 63:0
     - Bits ``64b+63:64b`` of weight word ``a0 + w`` (``b`` = 0 to 3)

LATENT_CDF
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Beat
     - Bits
     - Content
   * - 0
     - 7:0
     - 0x02
   * - 0
     - 21:16
     - First row ``r0``, 0 to 63
   * - ``1 + 12w + b``
     - 63:0
     - Bits ``64b+63:64b`` of the 768-bit row ``r0 + w`` (``b`` = 0 to 11)

HYPER_CDF
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Beat
     - Bits
     - Content
   * - 0
     - 7:0
     - 0x03
   * - 0
     - 21:16
     - First word ``a0``, 0 to 63
   * - ``1 + 4w + b``
     - 63:0
     - Bits ``64b+63:64b`` of the 256-bit word ``a0 + w`` (``b`` = 0 to 3)

A WEIGHTS, LATENT_CDF or HYPER_CDF packet carries one or more whole words, and
its length is set by ``s_axis_tlast``.

THRESHOLDS
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Beat
     - Bits
     - Content
   * - 0
     - 7:0
     - 0x04
   * - ``1 + m`` (``m`` = 0 to 7)
     - ``8n+7:8n``
     - ``thr[8m + n]``, unsigned. Byte 63 (beat 8, bits 63:56) is ignored

The packet has exactly eight payload beats and its 63 thresholds replace all of
the previous ones at once.

GEOMETRY
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Beat
     - Bits
     - Content
   * - 0
     - 7:0
     - 0x05
   * - 0
     - 18:16
     - ``Hz``, 1 to 4
   * - 0
     - 27:24
     - ``Wz``, 1 to 8

The header is the only beat. GEOMETRY is not held for a drain. The parser writes
the geometry register as soon as it takes the header.

ERROR_CLEAR
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Beat
     - Bits
     - Content
   * - 0
     - 7:0
     - 0x06

The header is the only beat. The packet is held and applied like every other
configuration packet.

HYPER_PAYLOAD
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Beat
     - Bits
     - Content
   * - 0
     - 7:0
     - 0x07
   * - 0
     - 8
     - First packet of the tile's hyper-latent stream
   * - 0
     - 9
     - Last packet of the tile's hyper-latent stream
   * - 0
     - 21:16
     - Word count ``n``, 1 to 32
   * - ``1 + k/4``
     - ``16(k%4)+15:16(k%4)``
     - Word ``k`` of the packet (``k`` = 0 to ``n-1``)

The packet has ``ceil(n/4)`` payload beats, at most eight. Unused word slots of
the last beat are ignored.

LATENT_PAYLOAD
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Beat
     - Bits
     - Content
   * - 0
     - 7:0
     - 0x08
   * - 0
     - 8
     - First packet of the tile's latent stream (``F``)
   * - 0
     - 9
     - Last packet of the tile's latent stream
   * - 0
     - 31:16
     - Word count ``n``, 1 to 65,535
   * - 1, only if ``F``
     - 63:0
     - ``{state1, state0}``, state 0 in bits 31:0
   * - 2, only if ``F``
     - 63:0
     - ``{state3, state2}``
   * - ``1 + 2F + k/4``
     - ``16(k%4)+15:16(k%4)``
     - Word ``k`` of the packet (``k`` = 0 to ``n-1``)

The packet has ``2F + ceil(n/4)`` payload beats. The initial states do not
count as words. Unused word slots of the last beat are ignored.

Stream order
------------

Tiles
~~~~~

Each tile has a hyper-latent stream and a latent stream, and each stream is one
or more payload packets. Bit 8 marks the first packet of a tile's stream and
bit 9 its last. A packet can carry both. The last word of the packet with bit 9
is the tile's end mark. The block relies on bits 8 and 9 and checks their
sequence only as section Malformed packets describes.

For the first tile of a stream you send its hyper-latent packets first and then
its latent packets. For every later tile ``t+1`` you send its hyper-latent
packets among the latent packets of tile ``t``, all after the first latent
packet of tile ``t``. Every hyper-latent packet of a tile therefore comes before
its first latent packet. This lets the factorized decoder work one tile ahead
while the latent decoder keeps running. You may also send them all after the
last latent packet of tile ``t``, and you must do so at a drain. The latent
decoder then waits at that tile boundary. When you interleave, you must also
keep two rules for the sustained rate:

- Half point. Let ``N`` be the latent count of tile ``t``. When you send the
  last hyper-latent packet of tile ``t+1``, the latent words of tile ``t`` sent
  before it may be enough to complete at most the first ``N/2`` latents of
  tile ``t``.
- Spacing. Let ``n_j`` be the number of hyper-latent symbols of tile ``t+1``
  that become decodable once hyper-latent packet ``j`` has arrived, and not
  before. The latent payload sent between hyper-latent packets ``j+1`` and
  ``j+2`` of tile ``t+1`` must carry enough words to complete at least
  ``4 * n_j`` further latents of tile ``t``. The factorized decoder takes
  four cycles per symbol and starts a packet only when it has finished the one
  before, so packet ``j`` is then decoded before packet ``j+2`` arrives and the
  two-packet buffer never holds the parser back while the latent decoder needs
  words.

The tile order (hyper-latent packets of tile ``t+1`` only among or after the
latent packets of tile ``t``) is needed for progress, and a stream that breaks
it can stall the block until a reset. The half-point and spacing rules matter
only for the rate. A stream that breaks them decodes correctly, more slowly.
The reference encoder obeys both. It sends hyper-latent packets 0 and 1 of
tile ``t+1`` right after the first latent packet of tile ``t``, and every later
one at the exact minimum of the spacing rule. The sustained-rate test uses that
placement.

Configuration at a drain
~~~~~~~~~~~~~~~~~~~~~~~~

The parser holds a configuration packet, and everything behind it, until no
tile is in flight anywhere in the block. It then applies the packet. Packets
apply in arrival order, so when two of them write the same word, row or
threshold, the later one wins. No tile ever sees a memory or the thresholds
change while it is decoded.

You must send a configuration packet only at a drain. That is after the latent
payload of every earlier tile, and before any hyper-latent payload of a later
tile. If a tile is in flight and part of its latent payload comes behind the
held packet, the block never drains and ``s_axis_tready`` stays low until a
reset. Each configuration change costs one refill of the pipeline, so the
sustained rate holds for a fixed configuration.

Geometry per tile
~~~~~~~~~~~~~~~~~

The geometry register is written when a GEOMETRY header is parsed. Each tile
copies the register when the parser takes the header of its first hyper-latent
packet, and keeps that geometry to its last beat. A GEOMETRY packet therefore
affects every tile whose first hyper-latent packet comes after it and no tile
before it. You send it ahead of the first hyper-latent packet of the tile it is
meant for, and after the first hyper-latent packet of the tile before, which can
place it among the latent packets of the tile before. When several come before a
tile, the last one counts. The register is 4 x 8 after a core reset and keeps
its value through a fabric reset.

Configuration map
-----------------

Reset leaves the contents of every memory unchanged, and the contents after
power-up are unknown. Load the weights, both CDF tables and the thresholds
before you send the first tile.

.. list-table:: Configuration state
   :header-rows: 1
   :widths: 22 22 22 34

   * - State
     - Size
     - After core reset
     - Written by
   * - Weight memory
     - 768 words of 256 bits
     - kept
     - WEIGHTS
   * - Latent CDF table
     - 64 rows of 768 bits
     - kept
     - LATENT_CDF
   * - Hyper-latent CDF table
     - 64 words of 256 bits
     - kept
     - HYPER_CDF
   * - Thresholds
     - 63 x 8 bits
     - all zero
     - THRESHOLDS
   * - Geometry register
     - ``Hz``, ``Wz``
     - 4 x 8
     - GEOMETRY

With all thresholds zero every scale code falls in bin 63.

Weight memory
~~~~~~~~~~~~~

Byte ``j`` of a word is bits ``8j+7:8j``. Weights are INT8, biases are 32-bit
two's complement, and a requantization pair is 32 bits (section
Requantization). In the table, ``ky`` and ``kx`` (0 to 2) index the kernel tap,
``i`` the input channel, ``o`` the output channel and ``p`` (0 to 7) the pass.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Words
     - Contents
     - Placement
   * - 0 to 431
     - Layer-1 weights ``w[ky][kx][i][o]``, ``i`` 0 to 31, ``o`` 0 to 47
     - Byte index ``n = ((3ky + kx) * 32 + i) * 48 + o`` at word ``n / 32``,
       byte ``n % 32``. Each tap fills exactly 48 words
   * - 432 to 647
     - Layer-2 weights
     - Word ``432 + 27p + 3(3ky + kx) + k`` for input ``k`` (0 to 2) of the
       group. Byte ``j < 16`` is the weight from layer-1 channel ``3p + k`` to
       output ``16p + j`` (a mean). Byte ``j >= 16`` is the weight from layer-1
       channel ``24 + 3p + k`` to output ``128 + 16p + (j - 16)`` (a scale)
   * - 648 to 653
     - Layer-1 biases
     - Output ``o`` at word ``648 + o/8``, bits ``32(o%8)+31:32(o%8)``
   * - 654 to 659
     - Layer-1 requantization pairs
     - Output ``o`` at word ``654 + o/8``, same bits
   * - ``660 + 8p`` to ``663 + 8p``
     - Layer-2 biases of pass ``p``
     - Lane ``j`` (0 to 31) at word ``660 + 8p + j/8``, bits
       ``32(j%8)+31:32(j%8)``. Lane ``j`` is output ``16p + j`` for ``j < 16``
       and output ``128 + 16p + (j - 16)`` otherwise
   * - ``664 + 8p`` to ``667 + 8p``
     - Layer-2 requantization pairs of pass ``p``
     - Lane ``j`` at word ``664 + 8p + j/8``, same bits and lanes
   * - 724 to 767
     - Unused
     -

Pass ``p`` covers the means and the scales of latent channels ``16p`` to
``16p+15``.

Latent CDF table
~~~~~~~~~~~~~~~~

Row ``b`` (0 to 63) is the CDF used for scale bin ``b``. Entry ``k`` (0 to 63)
is ``c[k]``, 12 bits unsigned, at bits ``12k+11:12k`` of the row. A row must
have ``c[0] = 0`` and strictly increasing entries, and ``c[64] = 4096`` is
implied.

Hyper-latent CDF table
~~~~~~~~~~~~~~~~~~~~~~

Hyper-latent channel ``c`` (0 to 31) has 32 entries. Word ``2c`` holds entries
0 to 15 and word ``2c+1`` entries 16 to 31. Entry ``e`` lies at bits
``16(e%16)+15:16(e%16)``. Bits 15:12 of each entry are ignored. The same rules
as for a latent row apply, with ``c[32] = 4096`` implied.

The block does not check either table. The outcome of a table that breaks these
rules is not specified, so you must not load one (section Malformed packets).

Internal memory layouts
~~~~~~~~~~~~~~~~~~~~~~~

These two layouts cannot be seen at the ports. They are fixed so that a
testbench may inspect the memories directly.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Memory
     - Layout
   * - Parameter maps
     - Two banks, each one hyper-latent position of 16 latent positions ``q``
       (0 to 15) by 128 channels. Word ``8(q%8) + g`` holds channel group
       ``g`` (channels ``16g`` to ``16g+15``), in the bank's first macro for
       ``q`` below 8 and in its second macro otherwise. Channel ``c`` is entry
       ``c%16`` at bits ``16(c%16)+15:16(c%16)``, holding
       ``{scale[7:0], mean[7:0]}``
   * - Hyper-latent tiles
     - Two halves. Position ``p = hy * Wz + hx`` of half ``h`` is at address
       ``32h + p``, channel ``c`` at bits ``8c+7:8c`` as INT8 ``z``

Arithmetic
----------

Everything below is bit exact.

rANS decode step
~~~~~~~~~~~~~~~~

Both streams use 32-bit states normalized to ``[2^16, 2^32)`` and 12-bit
precision. With a CDF ``c[0..N-1]`` and ``c[N] = 4096``, one step is::

    slot  = x & 0xFFF
    s     = largest k with c[k] <= slot
    start = c[s]
    freq  = c[s+1] - c[s]
    x     = freq * (x >> 12) + slot - start
    if x < 2^16:
        x = (x << 16) | next_word()

A step therefore reads at most one renormalization word. Every state starts at
``0x0001_0000`` in the encoder and must end at that value after the tile's last
step in the decoder.

The encoder works through the symbols in reverse and pushes words onto a stack,
which is reversed at the end to give the word stream. For each symbol::

    while x >= 2^20 * freq:
        push(x & 0xFFFF)
        x = x >> 16
    x = ((x // freq) << 12) + (x % freq) + start

Hyper-latent stream
~~~~~~~~~~~~~~~~~~~

One state decodes the whole hyper-latent of a tile. Words 0 and 1 of the stream
are bits 15:0 and 31:16 of the initial state. The renormalization words follow in
decode order. Positions are decoded in raster order (``hy`` = 0 to ``Hz-1``,
then ``hx`` = 0 to ``Wz-1``), and channels 0 to 31 at each position, each with
its own CDF. Symbol ``s`` (0 to 31) is the value ``z = s - 16``.

Latent stream
~~~~~~~~~~~~~

Latent ``i`` of a tile is decoded by state ``i mod 4``, with decode order::

    i = bank * 2048 + q * 128 + c
    bank = hy * Wz + hx         (hyper-latent position, raster order)
    q    = 4 * ry + rx          (latent row 4hy+ry, column 4hx+rx)
    c    = latent channel, 0 to 127

The CDF row has 64 entries. Symbols 0 to 62 are residuals ``r = s - 31`` and
symbol 63 is the escape. Words are consumed in latent order. For each latent the
decoder first does the decode step with its renormalization word if any. If
``s = 63`` it then reads one raw word and takes it as a 16-bit two's complement
residual. A latent therefore reads zero, one or two words. The four initial
states travel in the first latent packet of the tile, apart from the words.

The encoder codes a residual in -31 to 31 as ``s = r + 31`` and any other as
``s = 63`` with the raw word. Working in reverse, it pushes the raw word before
it encodes the escape. If a tile's word stream would be empty, the encoder
appends one zero word, so every tile carries at least one word.

Latent value
~~~~~~~~~~~~

The mean ``m`` is INT8 in quarter units. The latent is::

    rm     = (m + 2) >>> 2                 (arithmetic shift, -32 to 32)
    latent = saturate_int8(r + rm)

A latent that saturates sets ``stat_err``. Only an escape can saturate.

Scale bins
~~~~~~~~~~

The scale code (0 to 255) falls in bin ``b``, the number of ``k`` in 0 to 62
with ``code >= thr[k]``. The thresholds need not be sorted. The latent uses row
``b`` of the latent CDF table.

Hyper-synthesis
~~~~~~~~~~~~~~~

Both layers are transposed convolutions of stride 2 with a 3 x 3 kernel,
padding 1 and output padding 1, so an ``H x W`` input gives a ``2H x 2W``
output::

    out[y][x][o] = bias[o] + sum over ky, kx in 0..2 and inputs i of
                   w[ky][kx][i][o] * in[iy][ix][i]
    where y = 2*iy + ky - 1 and x = 2*ix + kx - 1

The sum takes only the terms whose ``iy`` and ``ix`` are integers inside the
input. The tile edge is zero padded, and each tile is computed on its own. The
accumulator is 32-bit two's complement and wraps.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Layer
     - Inputs
     - Outputs
     - Result
   * - 1
     - 32 channels of ``z``
     - 48
     - ``clamp(requant(acc), 0, 127)``
   * - 2
     - 48 layer-1 channels, 16 groups
     - 256
     - Outputs 0 to 127 give ``mean[c] = clamp(requant(acc), -128, 127)``.
       Outputs 128 to 255 give ``scale[c] = clamp(requant(acc), 0, 255)`` for
       ``c = o - 128``

In layer 2, group ``g`` (0 to 15) takes layer-1 channels ``3g`` to ``3g+2`` and
produces outputs ``16g`` to ``16g+15``.

Requantization
~~~~~~~~~~~~~~

A pair ``P`` holds ``mult = P[15:0]`` (unsigned) and ``shift = P[20:16]``.
``P[31:21]`` should be zero and is ignored::

    p = acc * mult                              (signed 48-bit result, exact)
    r = p                                       if shift = 0
    r = (p + (1 << (shift - 1))) >>> shift      otherwise

The clamp of the layer is taken on the full width of ``r``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Configuration packet while a tile is in flight
     - Held with everything behind it until no tile is in flight, then applied
       (section Configuration at a drain)
   * - Configuration write against a read of the same memory
     - Cannot happen, because packets apply only at a drain
   * - Two writes to one word, row or threshold
     - Applied in arrival order, the later one wins
   * - GEOMETRY against a tile
     - Stream order decides. A tile takes the register value at its first
       hyper-latent packet
   * - Hyper-latent packets of tile ``t+1`` among latent packets of tile ``t``
     - Both pass the parser in stream order. The rules of section Tiles keep
       either from holding the other back
   * - Initial states of the next tile while the current one decodes
     - Kept in a holding register until the tile starts. If the register is
       still full, the parser waits, which shows only as backpressure
   * - ``m_lat_ready`` low
     - The egress holds its beat, and decoding stops once the beats already in
       flight are buffered. No latent is lost or repeated. The stall spreads
       back until ``s_axis_tready`` falls
   * - FIFO full
     - ``s_axis_tready`` is low. Because full is judged on a synchronized read
       pointer, it can stay low for a few ``clk_fab`` cycles after space frees
   * - FIFO empty
     - The parser waits. The latent decoder waits for a word that has not yet
       arrived, which shows as gaps in ``m_lat_valid``. Waiting is never an
       error
   * - An error and ERROR_CLEAR in the same cycle
     - The error wins and ``stat_err`` stays high
   * - A reset and a transfer at the same edge
     - The reset wins. No beat is transferred on either port while the logic
       behind it is in reset (section Resets)

Malformed packets
-----------------

Every case in the table sets ``stat_err``. Nonzero header bits outside the
listed fields are ignored and are not an error. Wherever a packet or its tail
is discarded, the parser drops beats up to and including the packet's
``s_axis_tlast``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Unknown type
     - Whole packet discarded
   * - WEIGHTS, LATENT_CDF or HYPER_CDF ends inside a word, or has no payload
     - Every whole word is written, the partial word is dropped
   * - WEIGHTS, LATENT_CDF or HYPER_CDF runs past the last address, or
       WEIGHTS starts past it (``a0`` of 768 to 1023)
     - Words up to the last address are written, the rest are discarded
   * - THRESHOLDS with fewer than 8 payload beats
     - No threshold changes
   * - THRESHOLDS with more than 8 payload beats
     - The first 8 are applied, the rest discarded
   * - GEOMETRY with ``Hz`` of 0 or 5 to 7, or ``Wz`` of 0 or 9 to 15
     - Packet discarded, geometry unchanged
   * - GEOMETRY or ERROR_CLEAR with payload beats
     - The header is applied as usual, the payload beats are discarded. An
       ERROR_CLEAR clears first and the long packet then sets ``stat_err``
       again
   * - Payload packet ends before its word count
     - The words received are the tile's words, all four of every beat
       received. If bit 9 is set, the last word received in the tile's
       stream, in this packet or an earlier one, is the end mark, and a stream
       that has received no word reads every word past its end
   * - Payload packet longer than its word count
     - Beats past the count are discarded
   * - HYPER_PAYLOAD without bit 8 while no hyper-latent stream is open, that
       is before the first tile or after the end mark of the last
     - Its words belong to no tile and are discarded. ``stat_err`` is set
       before the factorized decoder starts the next tile, so before the first
       beat of that tile, which decodes correctly
   * - First LATENT_PAYLOAD packet of a tile that ends inside its initial
       states, with its header alone or one payload beat
     - The states it carries are taken and the missing ones are zero. With
       bit 9 the tile's latent stream is one zero word, its end mark, and
       without it the following packets carry the words. The tile decodes on
       these states to its full count of beats. ``stat_err`` is set as
       described below the table

The parser takes a first latent packet that ends inside its initial states
only when the states can go into the holding register (section Where requests
meet), and it sets ``stat_err`` then. The parser and the holding register keep
the states of at most two tiles that the latent decoder has not started, so
``stat_err`` never rises before the latent decoder starts the tile two before
the damaged one. It is still low when the fourth-last beat of the tile three
before the damaged one is first presented, because at most three beats of a
tile remain to be presented when the latent decoder starts the next tile.

The outcome of the following is not specified, so you must not send them. A
core reset brings the block back to a known state.

- A payload word count of zero, or above 32 for HYPER_PAYLOAD.
- Payload flags out of sequence other than the HYPER_PAYLOAD case above, such
  as a LATENT_PAYLOAD packet without bit 8 when no latent stream is open, or a
  new tile's first packet before the end mark of the last.
- A tile's first latent packet before the end mark of its hyper-latent stream.
- A latent or hyper-latent CDF that does not start at 0 or is not strictly
  increasing (section Configuration map).

Damaged streams
---------------

A damaged stream, such as one with a flipped payload bit, can make a decoder ask
for more words than the tile carries, or fewer. The end mark bounds the damage
to its own tile. A decoder that needs a word past the end mark gets a zero word
and sets ``stat_err``. At the end of a tile the decoder discards the tile's
unread words up to and including the end mark, even if they arrive later.
Unread words are not an error by themselves, although the final-state check
usually catches the damage. Both streams follow this rule. The damaged tile
yields its full count of beats. Past the end mark the decoder goes on with zero
words and the same arithmetic, including the saturation of section Latent
value, so every value stays bit exact to section Arithmetic. The next tile
decodes correctly.

A decoder that needs a word before the end mark has arrived simply waits.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in
each clock domain (specification, section Clocks and resets). ``s_axis_tready``
and ``m_lat_valid`` are gated by the synchronizer outputs, so they fall as soon
as the reset that stops the logic behind them is asserted. A reset acts in full
at any pulse width, because each synchronizer asserts at once and releases two
edges of its clock after the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - While asserted
     - Afterwards
   * - Both (power-up)
     - ``s_axis_tready`` and ``m_lat_valid`` are low at once, and
       ``stat_busy`` and ``stat_err`` from the first ``clk_core`` edge
     - FIFO empty, thresholds zero, geometry 4 x 8, no tile in flight. Memory
       contents are unknown
   * - ``rst_fab_n`` alone
     - ``s_axis_tready`` is low. The core side acts on the reset at the third
       ``clk_core`` edge after ``rst_fab_n`` falls, counted as the
       specification gives in section Clocks and resets. From that edge the
       FIFO is empty and the packet in progress is dropped, including
       configuration packets waiting in the FIFO or held by the parser. Every
       tile in flight is dropped except the one already started at the egress,
       meaning ``m_lat_valid`` has been high for one of its beats before that
       edge.
       That tile is completed to its full count with zero latents and
       ``m_lat_last``, reading no stream words. A beat first presented before
       that edge keeps its data, and every later beat of the tile is all zero.
       ``stat_err`` rises at that edge, before any zero-filled beat is
       presented. Backpressure still applies during the fill
     - Memory contents and configuration registers are kept. ``stat_err``
       stays high until an ERROR_CLEAR is applied. A configuration packet that
       was being applied can leave its memory partly written
   * - ``rst_core_n`` alone
     - ``s_axis_tready`` and ``m_lat_valid`` are low at once, and
       ``stat_busy`` and ``stat_err`` from the first ``clk_core`` edge. The
       fabric side is held in reset too, and the FIFO is emptied. Every
       tile in flight is lost, and the tile at the egress ends without
       ``m_lat_last``
     - Thresholds are zero and geometry is 4 x 8. Memory contents are kept,
       except that a configuration packet that was being applied can leave its
       memory partly written. If the reset cut a packet, its remaining beats are
       taken and discarded up to and including the next ``s_axis_tlast``, and
       ``stat_err`` is set after that. A reset at a packet boundary leaves
       ``stat_err`` low

The fabric side keeps an in-packet flag that only ``rst_fab_n`` clears. This is
how it knows, after a core reset, that a packet was cut.

Because a core reset ends the tile at the egress without ``m_lat_last``, the
synthesis engine must drop its partial tile when ``rst_core_n`` is asserted.

First transfer after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s_axis_tready`` rises only after both sides of the FIFO have left reset and
the fabric side has seen, through a synchronizer, that the core side is out of
reset. The number of cycles this takes is not specified. A beat you present
from the first cycle after a reset ends is taken when ``s_axis_tready`` rises.
A beat that ``s_axis_tready`` has not taken when a reset is asserted may be
withdrawn. If it is still presented when ``s_axis_tready`` rises, it is taken,
so it must then be the first beat that you send after the reset.

The first beat taken after a reset is parsed as a header. The one exception is
a core reset alone that cut a packet. There the beats up to and including the
next ``s_axis_tlast`` are taken and discarded, and the beat after them is parsed
as a header.

On the egress, ``m_lat_valid`` stays low after a core reset until the first beat
of a new tile is ready.

Host resend rules
~~~~~~~~~~~~~~~~~

A tile counts as received only if its last beat arrived with ``stat_err`` low.
After a fabric reset or a core reset, resend every tile that did not count as
received. Before the first resent tile, send the whole configuration that
applies to that tile, including an ERROR_CLEAR, its GEOMETRY and the
THRESHOLDS. After that, send the later configuration and GEOMETRY packets in
their original order. Without the ERROR_CLEAR no later tile could count as
received after a fabric reset. The first resent tile starts a new stream, so you
send its hyper-latent packets before its latent packets.

Integration timing
------------------

When you integrate the block, the synthesis engine and this block share each
``clk_core`` period on the ``m_lat_`` and ``stat_`` ports. The engine must
deliver ``m_lat_ready`` within
40% of the period after the clock edge, and this block keeps the other 60%,
including its setup time and the clock uncertainty. In the other direction this
block delivers ``m_lat_valid``, ``m_lat_data``, ``m_lat_last``, ``stat_busy``
and ``stat_err`` within 60% of the period, and the engine has the remaining 40%.
The constraints express both as 40% input and output delays.

On the ingress the NoC port is far away, so each side has half the ``clk_fab``
period. ``s_axis_tdata``, ``s_axis_tvalid`` and ``s_axis_tlast`` arrive 625 ps
after the edge, and ``s_axis_tready`` must reach the NoC within 625 ps.
