Interface of qce_top
====================

The block takes packet events on two channels, keeps the state of 2,048 connections in eight engines, and returns one
or more result beats for most events. Transmit results carry a protected header, so the block exchanges header samples
and masks with the chip's cipher block. Registers are reached over APB.

Every result is a function of the sequence of accepted events and of the masks returned for the samples. Timing moves
results in time but never changes their contents.

Ports
-----

All ports except the APB group are in the ``clk`` domain. The APB group is in the ``pclk`` domain, which is
asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, at least 48 ``clk`` cycles; may be asserted and released at any time
   * - ``ev0_valid``, ``ev1_valid``
     - in
     - 1
     - an event is offered on the channel, and an offer may change or be withdrawn before it is accepted
   * - ``ev0_ready``, ``ev1_ready``
     - out
     - 1
     - the channel can accept; an event is accepted in a cycle with valid and ready both high
   * - ``ev0_data``, ``ev1_data``
     - in
     - 128
     - the event, see `Events`_
   * - ``res0_valid``, ``res1_valid``
     - out
     - 1
     - a result beat is offered; it stays with the same data until accepted
   * - ``res0_ready``, ``res1_ready``
     - in
     - 1
     - the receiver accepts the beat; may be held low for any number of cycles
   * - ``res0_data``, ``res1_data``
     - out
     - 128
     - the beat, see `Results`_
   * - ``res0_kind``, ``res1_kind``
     - out
     - 3
     - the beat's kind, see `Results`_
   * - ``res0_last``, ``res1_last``
     - out
     - 1
     - the last beat of a result
   * - ``cph_sample_valid``
     - out
     - 1
     - a header sample is offered to the cipher block; it stays until accepted
   * - ``cph_sample_ready``
     - in
     - 1
     - the cipher block accepts the sample
   * - ``cph_sample_data``
     - out
     - 128
     - the sample
   * - ``cph_sample_tag``
     - out
     - 8
     - the sample's tag, ``{engine[2:0], entry[4:0]}``
   * - ``cph_mask_valid``
     - in
     - 1
     - a mask is returned; there is no ready
   * - ``cph_mask_data``
     - in
     - 40
     - the header-protection mask
   * - ``cph_mask_tag``
     - in
     - 8
     - the tag of the sample that the mask belongs to
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, at least 4 ``pclk`` cycles
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - APB controls
   * - ``paddr``
     - in
     - 12
     - byte address; bits 1 and 0 are ignored
   * - ``pwdata``
     - in
     - 32
     - write data
   * - ``prdata``
     - out
     - 32
     - read data, valid in the access phase
   * - ``pready``
     - out
     - 1
     - high in every access phase, low while the ``pclk`` domain is in reset (from the second ``pclk`` edge after
       ``presetn`` falls to the second edge after it rises)
   * - ``pslverr``
     - out
     - 1
     - error response, see `Registers`_
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``scan_in``
     - in
     - 60
     - scan chain inputs: chains 0 to 55 run through the engines (engine ``e`` holds chains ``7e`` to ``7e+6``),
       chains 56 to 58 through the top's ``clk`` registers and chain 59 through its ``pclk`` registers
   * - ``scan_out``
     - out
     - 60
     - scan chain outputs

Connections and engines
-----------------------

A connection is named by an 11-bit handle. The handle selects an engine and a slot inside it:

- ``slot = handle[10:3]``
- ``x = slot ^ HASH_SEED[7:0]``
- ``y = (x * 157) mod 256``
- ``engine = handle[2:0] ^ y[7:5] ^ HASH_SEED[10:8]``

For a fixed seed this is a bijection between handles and (engine, slot) pairs, so no two handles share a context.
Results of engines 0 to 3 leave on channel 0, results of engines 4 to 7 on channel 1, whatever channel their events
came in on.

Events are ordered by the cycle in which they are accepted, and channel 0 goes before channel 1 within a cycle. Every
engine processes its own events in that order. The two channels are independent. An event waits only behind older
events of its own channel and behind an older event for the same engine on the other channel. Each engine sustains one
event every two cycles while its results can leave. An ACK frame of r ranges holds the engine's encoder for
ceil(r/2) + 1 cycles, so RX events whose frames have more than two ranges are taken no faster than that.

Events
------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[127:126]``
     - type: 0 received packet (RX), 1 transmit request (TX), 2 received ACK (ACKRX), 3 open connection (OPEN)
   * - ``[125:115]``
     - handle
   * - ``[114:113]``
     - packet-number space for TX and ACKRX: 0 Initial, 1 Handshake, 2 and 3 Application; ignored by RX and OPEN

.. list-table:: RX fields
   :header-rows: 1

   * - bits
     - field
   * - ``[112]``
     - ``ack_now``: an ACK frame is due after this packet
   * - ``[111:80]``
     - the packet number, already decoded to 32 bits

.. list-table:: TX fields
   :header-rows: 1

   * - bits
     - field
   * - ``[112]``
     - ``fin`` of the STREAM frame
   * - ``[111:96]``
     - payload length in bytes
   * - ``[95:82]``
     - stream ID (Application space only)
   * - ``[81]``
     - key phase (Application space only)

.. list-table:: ACKRX fields
   :header-rows: 1

   * - bits
     - field
   * - ``[112]``
     - ``ce``: a congestion event (ECN-CE or a declared loss)
   * - ``[111:80]``
     - Largest Acknowledged of the received ACK frame
   * - ``[79:64]``
     - bytes newly acknowledged
   * - ``[63:48]``
     - bytes declared lost

.. list-table:: OPEN fields
   :header-rows: 1

   * - bits
     - field
   * - ``[111:88]``
     - initial congestion window in bytes; 0 selects ``INIT_CWND``

All other bits are ignored.

Connection context
------------------

Each connection has a context of 256 bits in the two context SRAMs and a received window of 256 bits in the four window
banks. A slot that has not been written since the last core reset, or since the last write of ``HASH_SEED``, reads as
the initial context and an empty window.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - initial value
     - meaning
   * - ``next_pn[2]``
     - 32
     - 0
     - next Application packet number
   * - ``next_pn[0]``, ``next_pn[1]``
     - 8 each
     - 0
     - next Initial and Handshake packet numbers; they wrap at 256
   * - ``largest_acked[2]``
     - 32
     - 0
     - largest packet number acknowledged by the peer, Application space
   * - ``largest_acked[0]``, ``largest_acked[1]``
     - 8 each
     - 0
     - the same, Initial and Handshake spaces
   * - ``acked_valid[2:0]``
     - 3
     - 0
     - the space has received an ACK
   * - ``cwnd``
     - 24
     - ``INIT_CWND``
     - congestion window in bytes
   * - ``bytes_in_flight``
     - 24
     - 0
     - bytes sent and neither acknowledged nor lost
   * - ``stream_offset``
     - 32
     - 0
     - offset of the next STREAM byte (Application space)
   * - ``crypto_offset[0]``, ``crypto_offset[1]``
     - 16 each
     - 0
     - offset of the next CRYPTO byte in the Initial and Handshake spaces
   * - ``rx_largest``
     - 32
     - 0
     - largest packet number received
   * - ``rx_valid``
     - 1
     - 0
     - a packet has been received
   * - ``ack_count``
     - 4
     - 0
     - packets received since the last ACK frame, saturating at 15
   * - ``ack_pending``
     - 1
     - 0
     - an ACK frame is due but the window was empty

The received window holds one bit for each packet number ``q`` with ``rx_largest - 255 <= q <= rx_largest``. The bit is
set when ``q`` was received and not withheld by the impairment generator.

Arithmetic on packet numbers and offsets is unsigned and wraps at the field's width. Initial and Handshake packet
numbers are zero-extended to 32 bits wherever they are compared or reported.

Event processing
----------------

RX with packet number ``pn``:

1. The impairment generator gives the next bit of its word (see `Impairment`_). A set bit withholds the packet.
2. If ``rx_valid`` is 0, the window is cleared, ``rx_largest`` becomes ``pn`` and ``rx_valid`` becomes 1.
3. Else if ``pn > rx_largest``, the bits for ``rx_largest + 1`` to ``pn`` are cleared (the whole window when the
   difference is 256 or more) and ``rx_largest`` becomes ``pn``.
4. Else if ``rx_largest - pn >= 256`` the packet is too old and the window does not change in step 5.
5. Unless the packet is withheld or too old, the bit of ``pn`` is set. A duplicate leaves a set bit set.
6. ``ack_count`` becomes ``min(ack_count + 1, 15)``. An ACK is due when ``ack_now`` is set, ``ack_pending`` is set, or
   ``ack_count >= ACK_EVERY``.
7. If an ACK is due and the window holds a set bit, an ACK frame is produced from the window (see `ACK frames`_),
   ``ack_count`` becomes 0 and ``ack_pending`` becomes 0. If an ACK is due and the window is empty, no frame is produced
   and ``ack_pending`` becomes 1. An RX event produces no other result.

TX in space ``s`` with length ``L``:

1. If ``bytes_in_flight + L > cwnd`` (compared in 25 bits), the request is blocked: the context keeps its values and a
   TX_BLOCKED result is produced.
2. Otherwise ``pn = next_pn[s]``. The packet-number length follows RFC 9000 appendix A.2 with
   ``num_unacked = acked_valid[s] ? pn - largest_acked[s] : pn + 1`` in 32-bit unsigned arithmetic: 1 byte up to 128,
   2 bytes up to 32,768, 3 bytes up to 8,388,608, else 4 bytes.
3. ``next_pn[s]`` increases by 1, ``bytes_in_flight`` by ``L`` (saturating at 2^24 - 1), and the space's offset
   (``stream_offset`` for Application, ``crypto_offset[s]`` otherwise) by ``L``.
4. The unprotected TX_PACKET beat is built and sent to the cipher block as the sample. When its mask returns, the masked
   beat is the result.

ACKRX in space ``s`` with Largest Acknowledged ``P``, acknowledged bytes ``A`` and lost bytes ``B``:

1. ``largest_acked[s]`` becomes ``P`` if ``acked_valid[s]`` is 0 or ``P`` is larger (for spaces 0 and 1 only
   ``P[7:0]`` is kept and compared); ``acked_valid[s]`` becomes 1.
2. ``bytes_in_flight`` becomes ``bytes_in_flight - min(bytes_in_flight, A + B)``.
3. If ``ce`` is set or ``B`` is not 0, ``cwnd`` becomes ``max(cwnd >> 1, 2400)``. Otherwise ``cwnd`` becomes
   ``min(cwnd + A, 2^24 - 1)``.
4. An ACK_RECEIVED result reports the new values.

OPEN sets the whole context and window to their initial values, with ``cwnd`` taken from the event (or ``INIT_CWND`` if
the event gives 0), and produces an OPENED result.

Every event writes its context and window back and marks its slot valid, a blocked TX included. A slot that was not
valid therefore keeps the ``INIT_CWND`` of its first event, whatever is written to ``INIT_CWND`` later.

ACK frames
----------

A frame is built from the window as it stands after its RX event, following RFC 9000 section 19.3. Bits below the
window and packet numbers below 0 count as not received.

- Largest Acknowledged is the highest packet number whose bit is set. It can be lower than ``rx_largest`` when the
  newest packets are withheld.
- The first ACK Range is the number of set bits directly below Largest Acknowledged, so the first range covers
  ``Largest Acknowledged - first`` to ``Largest Acknowledged``.
- Each further range gives Gap, the number of packets not received between it and the previous range minus 1, and ACK
  Range Length, its number of packets minus 1.
- A frame holds at most ``ACK_RANGE_LIMIT`` ranges counting the first. Older ranges are left out.

Gaps and range lengths are below 256. Each is sent as a QUIC variable-length integer: one byte when below 64, else two
bytes (``0x4000 | value``, most significant byte first). The integers of a frame form a byte stream, Gap then ACK Range
Length for each range after the first.

Results
-------

Every result is one or more beats on the engine's result channel. ``res*_kind`` tells the kind of each beat, and
``res*_last`` marks the last beat of a result. Once the first beat of a result is on a channel, the channel carries
only that result's beats until its last beat. Unused bits are 0.

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - event
     - beats
   * - 0
     - TX_PACKET
     - admitted TX
     - 1
   * - 1
     - TX_BLOCKED
     - blocked TX
     - 1
   * - 2
     - ACK_HEADER
     - RX with a frame
     - 1, followed by the ACK_RANGES beats
   * - 3
     - ACK_RANGES
     - RX with a frame
     - ``ceil(byte count / 16)``
   * - 4
     - ACK_RECEIVED
     - ACKRX
     - 1
   * - 5
     - OPENED
     - OPEN
     - 1

.. list-table:: TX_PACKET
   :header-rows: 1

   * - bits
     - field
   * - ``[127:117]``
     - handle
   * - ``[116:115]``
     - space (2 for space 3)
   * - ``[114:113]``
     - packet-number length minus 1
   * - ``[112:105]``
     - first header byte, protected
   * - ``[104:73]``
     - truncated packet number, most significant wire byte in ``[104:97]``, length bytes used from the top, rest 0;
       protected
   * - ``[72:65]``
     - frame type: ``0x0E | fin`` (STREAM with offset and length) in Application space, ``0x06`` (CRYPTO) otherwise
   * - ``[64:33]``
     - offset of the frame's first byte
   * - ``[32:17]``
     - length
   * - ``[16:3]``
     - stream ID, 0 for CRYPTO

The first header byte is ``0x40 | key_phase << 2 | (length - 1)`` (short header) in Application space,
``0xC0 | (length - 1)`` for Initial and ``0xE0 | (length - 1)`` for Handshake. The sample sent to the cipher block is
this beat before protection. Protection follows RFC 9001 section 5.4.1 with the 40-bit mask ``m``: the first byte is
XORed with ``m[39:32] & 0x1F`` for a short header and ``m[39:32] & 0x0F`` for a long one, and wire byte ``i`` of the
packet number (``i`` from 0) with mask byte ``m[31-8i:24-8i]``, for the packet number's length only.

.. list-table:: TX_BLOCKED
   :header-rows: 1

   * - bits
     - field
   * - ``[127:117]``
     - handle
   * - ``[116:115]``
     - space, as the event gives it
   * - ``[114:91]``
     - ``cwnd``
   * - ``[90:67]``
     - ``bytes_in_flight``
   * - ``[66:51]``
     - the requested length

.. list-table:: ACK_RECEIVED and OPENED
   :header-rows: 1

   * - bits
     - field
   * - ``[127:117]``
     - handle
   * - ``[116:115]``
     - space as the event gives it (0 for OPENED)
   * - ``[114:91]``
     - ``cwnd`` after the event
   * - ``[90:67]``
     - ``bytes_in_flight`` after the event
   * - ``[66:35]``
     - ``largest_acked`` of the space after the event (0 for OPENED)

.. list-table:: ACK_HEADER
   :header-rows: 1

   * - bits
     - field
   * - ``[127:117]``
     - handle
   * - ``[116:115]``
     - space, always 2
   * - ``[114:83]``
     - Largest Acknowledged
   * - ``[82:75]``
     - First ACK Range
   * - ``[74:69]``
     - ACK Range Count (ranges after the first)
   * - ``[68:61]``
     - byte count of the gap and range integers that follow
   * - ``[60:29]``
     - ``rx_largest``

ACK_RANGES beats carry the byte stream, 16 bytes a beat, the first byte in ``[127:120]``. The last beat is padded with
zero bytes. A frame with no range after the first is the header beat alone, with ``last`` set.

Order of results
----------------

An engine's TX_BLOCKED, ACK_HEADER, ACK_RANGES, ACK_RECEIVED and OPENED results leave in the order of their events.
TX_PACKET results leave after their masks return, so they can come in any order against the engine's other results.
Within an engine, masked results move into the engine's result queue oldest first, in the order in which their masks
arrived, and a mask never passes an older masked result of its engine. While masked results wait, the queue takes at
most one other result of the engine before the oldest of them. Results of different engines on one channel interleave
freely, but never inside a result.

Cipher interface
----------------

Each admitted TX sends one sample with tag ``{engine, entry}``, where the entry (0 to 21) is a pending-table slot of the
engine. The cipher block must return exactly one mask for each sample, from 1 to 32 cycles after the sample's
handshake cycle, in any order. A mask whose tag is not pending is dropped and counted in ``MASKS_DROPPED``. A tag is
pending from the cycle after its sample's handshake at the port until its mask arrives, so a mask in the handshake
cycle itself is dropped too. This covers a sample that is still waiting inside
the block, a second mask for one sample, and a sample sent before a core reset. A mask that arrives while the result
channel is stalled is kept in its pending entry, so no result is lost. An entry, and with it its tag, is free again
once its engine's result queue has taken the masked result, so a tag can be handed out again before the earlier
result is accepted at the west port. An engine with no free pending entry stops issuing TX events, and the other event
types behind them wait. ``cph_sample_ready`` may be held low for any number of cycles: samples then wait in their
pending entries, which fill and stop TX issue in the same way. While ``cph_sample_ready`` is high and samples wait in
the engines, the port offers a sample in every cycle, so the sample path carries one sample a cycle. Within an engine,
waiting samples are offered oldest first, in the order in which their transmits were accepted.

Latency
-------

Latency is counted from the cycle in which an event is accepted at the west port to the cycle in which the first beat of
its result is valid there, with the result channels ready and no other traffic. For TX_PACKET the cycles between the
sample's handshake and the mask's arrival are left out. The latency does not depend on the cycle parity of the event
or on the engine. It is at most 12 cycles for an ACK frame of at most ``ACK_RANGES_PER_CYCLE`` ranges (2) counting the
first, and for every other result. A frame with more ranges takes one more cycle for each further group of
``ACK_RANGES_PER_CYCLE`` ranges, so a frame of 32 ranges takes 27 cycles.

Registers
---------

The register file is in the ``pclk`` domain. Addresses not listed read 0 and answer with ``pslverr``. Bits outside
a register's fields read 0 and are ignored on writes, so the range of a value is checked on its field alone (an
``IMPAIR_K`` write of 0x21 writes 1). An access that answers with ``pslverr`` reads 0. ``STATUS`` reads 0x5 (core in
reset, busy) right after ``presetn`` ends, because the transfer that follows a reset is due.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x51434531
     - block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0x1
     - ``[0]`` run: events are accepted
   * - 0x008
     - ``STATUS``
     - RO
     - 0x1
     - ``[0]`` core in reset, ``[1]`` stopped (run is 0 in the core and the block is drained), ``[2]`` busy (a
       transfer to the core is under way)
   * - 0x00C
     - ``HASH_SEED``
     - RW
     - 0
     - ``[10:0]`` hash seed
   * - 0x010
     - ``IMPAIR_K``
     - RW
     - 0
     - ``[4:0]`` packets withheld in every 16, 0 to 16
   * - 0x014
     - ``ACK_EVERY``
     - RW
     - 2
     - ``[3:0]`` received packets per ACK frame, 1 to 15
   * - 0x018
     - ``ACK_RANGE_LIMIT``
     - RW
     - 32
     - ``[5:0]`` ranges per ACK frame, 1 to 32
   * - 0x01C
     - ``INIT_CWND``
     - RW
     - 12000
     - ``[23:0]`` initial congestion window in bytes, not 0
   * - 0x020
     - ``EVENTS_ACCEPTED``
     - RO
     - 0
     - events accepted on both channels, wrapping
   * - 0x024
     - ``RESULTS_SENT``
     - RO
     - 0
     - result beats accepted on both channels, wrapping
   * - 0x028
     - ``MASKS_DROPPED``
     - RO
     - 0
     - masks dropped, wrapping

Reads of RW registers return the register file's value. Counters count in the core and are copied to the ``pclk``
domain continuously, so a read returns a value at most 64 ``clk`` plus 8 ``pclk`` cycles old. They are cleared by the
core reset.

An access completes with ``pslverr`` and has no effect when:

- the address is not listed, or a RO register is written;
- it reaches any register but ``ID`` and ``STATUS`` while ``STATUS`` shows the core in reset;
- it writes a RW register while ``STATUS.busy`` is 1;
- it writes ``HASH_SEED``, ``IMPAIR_K``, ``ACK_EVERY``, ``ACK_RANGE_LIMIT`` or ``INIT_CWND`` while ``STATUS.stopped``
  is 0, or with a value out of its range.

Transfers to the core
---------------------

Every accepted write, and the end of either reset, starts a transfer of the whole register file to the core. During a
transfer ``STATUS.busy`` is 1. The core stops accepting events, waits until it is drained (input buffers, queues,
pipelines, ACK encoders, pending entries and result registers empty), and then takes the new values in one cycle. A
transfer after a write of ``HASH_SEED`` clears the valid bit of every slot, and one after a write of ``IMPAIR_K``
restarts the impairment generators. A transfer after a reset of either domain has both effects. Events are accepted
again once the transfer is complete and ``CTRL.run`` is 1. Stopping the block is therefore a write of ``CTRL`` with run
0 followed by polling ``STATUS`` until ``stopped`` is 1 and ``busy`` is 0.

Because a transfer waits for the block to drain, a result channel held stalled also holds the transfer.

Impairment
----------

Each engine withholds exactly ``IMPAIR_K`` of every 16 received packets from acknowledgment, using the constant-weight
scheme of the thesis "Generator of pseudorandom binary sets of a given weight" (sections 2.2, 2.3 and 3.2.3 to 3.2.5).
The engine keeps a 16-bit word ``word`` of weight k, a bit position ``pos``, a primary LFSR ``lfsr`` and an intermediate
control register ``ctrl``. They restart with ``lfsr = 0x0001``, ``ctrl = 0x0001``, ``word`` with ones in bits 0 to
k-1, and ``pos = 0``.

For each RX event of the engine, in event order:

1. The packet is withheld when ``word[pos]`` is 1.
2. If ``pos`` is 15, the generator steps and ``pos`` becomes 0. Otherwise ``pos`` increases by 1.

A step computes all three registers from their old values:

- ``lfsr`` shifts up by one bit, and bit 0 takes ``1 ^ lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]``. This is the
  thesis's form of the polynomial x^16 + x^14 + x^13 + x^11 + 1 (its table 2), with the constant 1 of section 3.2.3,
  so the all-ones state locks up and is never reached from the start state.
- ``ctrl`` shifts up by one bit, and bit 0 takes ``lfsr[15] | ~|lfsr[15:11]``: the last bit, or 1 after five zeros
  (formula 2 of section 2.3, with M = 5).
- ``word`` keeps every bit whose ``ctrl`` bit is 0. The bits whose ``ctrl`` bit is 1 rotate up by one place among
  themselves: each takes the value of the next lower active bit, and the lowest active bit takes the value of the
  highest (table 3 of section 2.2 and the program of section 3.2.5). With one active bit or none the word does not
  change, so the weight stays k.

Resets
------

The core reset ``rst_n`` enters through a two-flop synchronizer and is then used synchronously, so the core enters
reset within four ``clk`` edges after ``rst_n`` falls and leaves it within four edges after ``rst_n`` rises. While the core is in
reset ``ev0_ready``, ``ev1_ready``, ``res0_valid``, ``res1_valid`` and ``cph_sample_valid`` are 0 and masks are
ignored. ``STATUS`` shows the core in reset at most 4 ``clk`` plus 3 ``pclk`` cycles after ``rst_n`` falls. The reset
clears every valid bit, pending entry, queue, counter and impairment generator and returns the core's copy of the
configuration to the reset values. It must last at least 48 ``clk`` cycles, so that no mask for a sample sent before it
can arrive after it.

The APB reset ``presetn`` enters through its own two-flop synchronizer. It returns the register file to its reset
values, and ``STATUS`` to "core in reset" until the ``pclk`` side has seen the core's state again. It must last at least
4 ``pclk`` cycles. ``pready`` is 0 while it is asserted.

Neither reset touches the other domain's registers. After either reset ends, a transfer to the core follows, so the
core always runs with the register file's values. During that transfer no event is accepted.

- After ``rst_n`` alone ends, the first event is accepted at most 16 ``pclk`` cycles later.
- After ``presetn`` alone ends, registers other than ``ID`` and ``STATUS`` answer with ``pslverr`` for at most 8
  ``pclk`` cycles, then normally. The transfer that follows first drains the core like any transfer, so events
  already accepted complete under the old configuration. From a drained core the first event is accepted at most 16
  ``pclk`` cycles after ``presetn`` ends.
- After both, the first event is accepted at most 16 ``pclk`` cycles after the later one ends.

Either clock may stop for any time outside its own reset, and the other domain keeps working meanwhile. A transfer or
a counter copy waits until both clocks run.
