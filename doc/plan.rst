Plan of qce_top
===============

The block emulates the transport state of 2,048 QUIC connections for one 400G port pair of the load-tester ASIC. It
takes packet events on two 128-bit channels at the west edge and hashes each event's connection to one of eight
identical engines. Each engine keeps 256 connections in SRAM. An event reads its connection's context and received
window, updates them, writes them back and produces a result, which leaves on a 128-bit result channel at the west
edge. A transmit result carries a protected packet header, so its engine sends a 128-bit header sample east to the
chip's cipher block and applies the 40-bit mask that comes back. Registers are reached over APB at the south edge.

Every result is a function of the accepted event sequence and of the returned masks. Timing moves results in time and
never changes them, so the untimed reference model (``tb/qce_ref_pkg.sv``) predicts all result fields. The ports,
formats, registers and the rules that verification checks are in ``doc/interface.rst``. The engine's internal
interfaces are in ``doc/engine.rst`` and the crossing between the register file and the core is in ``doc/top.rst``.

Data flow
---------

An event takes this path through the block:

- ``qce_ev_dist`` takes the event into the west input register of its channel and hashes the handle to an engine and
  a slot. It keeps a credit count for each engine's input queue and issues an event only with a credit. Issue keeps
  acceptance order for each engine. Each skid entry carries its age, a younger event waits while the other channel
  holds an older one for the same engine, and a returned credit goes to the oldest waiter. The two event buses run
  along the spine and carry an age bit.
- The engine's input queue (``qce_eng_inq``) captures each bus in a port register with no logic ahead of it. Six
  entries behind the port registers take both events in the next cycle, the older of two same-cycle events first. An
  event can issue straight from its port register, so the queue remains a single stage. It returns one credit for
  each event that it pops. The round trip is at most three cycles.
- The context pipeline (``qce_eng_ctx``) registers the slot as the SRAM address, reads the two context SRAMs and the
  four window banks, selects the data in a select stage, updates context and window in the next stage and writes them
  back. Received packets pass through the
  impairment generator (``qce_eng_imp``) and the window update (``qce_eng_win``). An ACK frame is encoded from a
  snapshot of the new window in three stages (``qce_eng_ack``).
- Ordered results (all kinds but TX_PACKET) go from the encoder's last stage into the engine's result register
  (``qce_eng_out``), which is the partition port register. The row's result bus (``qce_res_merge``) carries them to the
  west output register of channel 0 (engines 0 to 3) or channel 1 (engines 4 to 7).
- An admitted transmit builds its TX_PACKET beat in the update stage. The transmit unit (``qce_eng_tx``) stores it in a
  pending entry and offers it as the sample. ``qce_cph_if`` arbitrates the sample bus, drives the east output register
  and tags the sample with ``{engine, entry}``. The mask comes back into the east input register, is broadcast to the
  engine that owns the tag, and is applied to the stored header. The masked beat then takes the row's result bus.
- ``qce_regs`` holds the register file in the ``pclk`` domain and pushes it to the core by a four-phase handshake. It
  also brings counter snapshots back.

The context and window SRAMs are single-port, so an event takes two SRAM cycles. The new context and window are written
three edges after their read. Back-to-back events alternate read and write edges, and an event that finds the engine
idle reads on any edge that is not a pending write, so it never waits for a phase. The next event reads two edges after
the previous one, one edge before that write, so it can see a stale context and a stale window of the same connection.
The select stage therefore compares the slot with the previous event's slot and selects the previous event's new
context and window (512 bits) instead of the SRAM data, or the initial values for a slot that is not valid. Only the
immediately preceding event can be in flight, so one forwarding register is enough.

The plan first had the select, the bytes-in-flight update and the congestion-window admission compare in the SRAM's
output cycle, after its clock-to-output (0.218 ns in the typical-only fakeram view, 0.24 ns with the 10% derate). At
placement that cycle came out 534 ps short (``runs/engine-first-placement.rst``). The schedule has a free cycle between
the update register and the write, so we use it: a select register captures the chosen context and window in the
SRAM's output cycle, together with short pieces of the long sums (byte carries, borrows and flags), and the update runs
from flops in the following cycle. The update register, which is also the forwarding register and the SRAM write data,
is captured one edge before the write, as before. Reads and writes keep their edges, the throughput is unchanged, and
every result leaves one cycle later (``runs/engine-update-stage.rst``).

A 256-bit valid vector in flops marks the slots whose SRAM words are live. The core reset and a transfer that carries a
seed write clear it. Nothing else initialises the SRAMs. A slot that is not valid reads as the initial context and an
empty window, and its first write-back sets the bit. The SRAM wrappers carry a simulation model that overwrites
on a write, because the kit's fakeram model ORs a write into the old word.

Levels, clocks, modes and names
-------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - top level, 4:3, routes M1 to M7
     - ``qce_top``
   * - partition, eight copies, routes M1 to M6
     - ``qce_engine``, instances ``u_engine0`` to ``u_engine7``
   * - core clock, 900 MHz (1.111 ns)
     - port and SDC clock ``clk``
   * - APB clock, 100 MHz, asynchronous to ``clk``
     - port and SDC clock ``pclk``
   * - core reset, active low
     - ``rst_n``
   * - APB reset, active low
     - ``presetn``
   * - internal resets, synchronous, active high
     - ``rst`` (from ``qce_rst_sync`` at the top, from the ``rst_n`` pin in an engine)
   * - modes
     - ``func``, and ``shift`` (scan shift, both clocks at 10 ns, ``scan_en`` = 1)
   * - scan
     - ``scan_en``, ``scan_in[N-1:0]``, ``scan_out[N-1:0]`` at both levels
   * - sizing parameter of the ACK encoder
     - ``ACK_RANGES_PER_CYCLE`` (2 to 6, set to 2), a ``localparam`` of ``qce_engine``
   * - signoff configurations
     - ``signoff/qce_top.toml``, ``signoff/qce_engine.toml``

Engines hold no index parameter and are instantiated without parameter overrides. The top adds the engine index where
it is needed (sample tags, mask decode, counters). ``ACK_RANGES_PER_CYCLE`` is set once after the first synthesis to
bring the engine nearest 26,000 cells. The first synthesis gave 52,534 engine cells at 4 (ORFS, run ``engine-synth-1``
in ``runs/``), and the context pipeline alone mapped to 22,044, 25,759 and 30,349 cells at 2, 4 and 6 (Yosys and ABC
against the slow corner's Liberty). Every setting leaves the engine above 26,000, so we set 2, the nearest.

Formats and the context layout
------------------------------

The event format, the result beats and their kinds, the sample (the TX_PACKET beat before protection), the 40-bit mask
and its tag, and the context fields with their widths and initial values are specified in ``doc/interface.rst``. We
do not repeat them here.

The interface fixes the fields but not where they sit. The two context SRAMs are read together at the slot address and
give 256 bits, 249 of them used. Context SRAM 0 holds bits 127:0 and context SRAM 1 holds bits 255:128, so the context
is ``{word 1, word 0}``. The RTL (``qce_eng_ctx``) packs and unpacks the context by this table. The reference model
keeps fields and needs no layout.

.. list-table:: Context layout
   :header-rows: 1

   * - context bits
     - SRAM
     - word bits
     - field
   * - ``[255:249]``
     - 1
     - ``[127:121]``
     - unused, written as 0 and ignored on read
   * - ``[248]``
     - 1
     - ``[120]``
     - ``rx_valid``
   * - ``[247]``
     - 1
     - ``[119]``
     - ``ack_pending``
   * - ``[246:243]``
     - 1
     - ``[118:115]``
     - ``ack_count``
   * - ``[242:240]``
     - 1
     - ``[114:112]``
     - ``acked_valid[2:0]``
   * - ``[239:208]``
     - 1
     - ``[111:80]``
     - ``rx_largest``
   * - ``[207:184]``
     - 1
     - ``[79:56]``
     - ``cwnd``
   * - ``[183:160]``
     - 1
     - ``[55:32]``
     - ``bytes_in_flight``
   * - ``[159:128]``
     - 1
     - ``[31:0]``
     - ``next_pn[2]``
   * - ``[127:120]``
     - 0
     - ``[127:120]``
     - ``next_pn[1]``
   * - ``[119:112]``
     - 0
     - ``[119:112]``
     - ``next_pn[0]``
   * - ``[111:80]``
     - 0
     - ``[111:80]``
     - ``largest_acked[2]``
   * - ``[79:72]``
     - 0
     - ``[79:72]``
     - ``largest_acked[1]``
   * - ``[71:64]``
     - 0
     - ``[71:64]``
     - ``largest_acked[0]``
   * - ``[63:32]``
     - 0
     - ``[63:32]``
     - ``stream_offset``
   * - ``[31:16]``
     - 0
     - ``[31:16]``
     - ``crypto_offset[1]``
   * - ``[15:0]``
     - 0
     - ``[15:0]``
     - ``crypto_offset[0]``

The received window is a ring indexed by the packet number's low byte. Window bank ``b`` (0 to 3) holds the bits of
packet numbers ``q`` with ``q[7:6] = b``, bit ``q[5:0]`` of the bank's 64-bit word at the slot address. The window
never needs more than the 256 bits below ``rx_largest``, so the ring position of ``q`` is unique while ``q`` is inside
the window. A slide clears the ring positions between the old and the new ``rx_largest``.

Hash
----

The hash is a bijection between the 11-bit handle and the pair (engine, slot), given in ``doc/interface.rst``
(Connections and engines). The slot is ``handle[10:3]`` and does not depend on the seed. The engine is ``handle[2:0]``
XOR three bits that depend only on the slot and the seed. For a fixed slot this maps the eight values of
``handle[2:0]`` onto the eight engines, so no two handles share a context. The multiplication by 157 (odd, so
invertible modulo 256) spreads neighbouring slots over the engines. Only ``y[7:5]`` is needed, which is a small adder
tree that fits in the west input stage.

A new seed moves handles to other engines at the same slot, so a transfer that carries a seed write clears every valid
bit. Seed writes are accepted only while the block is stopped and drained (see `Resets and transfers`_).

ACK policy and range limit
--------------------------

The rules for when an ACK is due (``ack_now``, ``ACK_EVERY`` and a pending ACK) and for what a frame holds under
``ACK_RANGE_LIMIT`` are in ``doc/interface.rst`` (Event processing, ACK frames). The design points are:

- The encoder works on a 256-bit snapshot of the updated window, rotated so that ``rx_largest`` is on top. Largest
  Acknowledged and the first range start at the highest set bit, because the newest packets may be withheld. An empty
  snapshot gives no frame and sets ``ack_pending``.
- A 256-bit priority network finds ``2 x ACK_RANGES_PER_CYCLE`` transitions a cycle and packs gaps and range lengths as
  one- or two-byte variable-length integers. Window values stay below 256, so four ranges a cycle give at most 16
  bytes, which fits one 128-bit beat. With more ranges a cycle a byte packer carries the excess into the next beat.
- The header beat carries the range count and the byte count, so it leaves only after the last group of ranges is
  found. A frame of more than ``ACK_RANGES_PER_CYCLE`` ranges therefore misses the 12-cycle latency target (see
  `Targets`_), by the delay that ``doc/interface.rst`` (Latency) gives.
- A second snapshot register lets the next ACK wait while the encoder is busy. The update register, both snapshot
  registers and the scan register hold up to four ordered results in flight, which one event every two cycles needs
  while the result channel is stalled. Issue counts them and stalls when all four are taken.
- The encoder has three stages after the update register: rotation and edges into the snapshot register, octet
  counts and the first four doublings of their prefix sum into the scan register, then the scan stage. The scan
  stage finishes the prefix, chooses the octet of each edge of the next group into a select register, and in the
  cycle after that finds the edges, their values and the beat. Its first cycle only chooses, and the result queue
  uses that cycle to ask for the result bus ahead of the first beat (``doc/engine.rst``, ordered results).
- Each group is searched once. Its gaps and lengths go, in the cycle in which the group is sized, to the range register
  or, while beats wait ahead of them, to a store of 16 groups (a whole 32-range frame). A frame leaves the scan stage
  with its header, and its range beats are sent from the store while the next frame is searched.

Impairment generator
--------------------

Each engine withholds exactly ``IMPAIR_K`` of every 16 received packets from acknowledgment. We use the constant-weight
scheme of the thesis "Generator of pseudorandom binary sets of a given weight" (Kyiv Polytechnic Institute, 2019, in
Ukrainian). The register-level rules and the restart values are in ``doc/interface.rst`` (Impairment), and the
hardware maps onto the thesis as follows:

- The primary generator is a 16-bit LFSR on the polynomial x^16 + x^14 + x^13 + x^11 + 1 from table 2 (section 1.2),
  in the thesis's form of section 3.2.3: the XOR of the taps plus a constant 1, started from a one followed by zeros.
  All ones is the lock-up state and is never reached from that start. We number the thesis's positions 1 to 16 as bits
  0 to 15, so the start state is ``lfsr = 0x0001``.
- The intermediate control register (section 2.3 and the program of section 3.2.4) shifts in the LFSR's last bit, or a
  one after a run of M zeros at the end of the LFSR, by formula 2. We use M = 5.
- The former is a ring of 16 cells (sections 2.1 and 2.2). The control word marks the active cells, and the ones of the
  word rotate by one place among them, following the transition table (table 3). The thesis's cell chain closes the
  carry around the ring, which in logic would be a combinational loop. We compute each active bit as a select of the
  previous active cell instead, as the program of section 3.2.5 does when it swaps the first and the last active bit.
  A control word with one active bit or none leaves the word unchanged, so the weight stays k.

The generator steps once a word, after 16 received packets of its engine, and never on idle cycles. A withheld packet
is not set in the window, so it shows as a gap in later ACK frames. A transfer that carries a write of ``IMPAIR_K``
restarts all four parts of the generator (see `Cases settled after the second review`_).

Cipher contract and drain
-------------------------

The cipher block's contract and the handling of masks whose tag is not pending are specified in
``doc/interface.rst`` (Cipher interface). The drain that a register transfer waits for is specified in
``doc/interface.rst`` (Transfers to the core) and its handshake in ``doc/top.rst`` (Transfer).

The mask input has no ready because each outstanding sample owns a pending entry. Each engine has 22 entries and
stops issuing TX events while none is free. An entry is taken in the update stage and is free again when the result
queue takes its masked result, 35 to 37 cycles later with a turnaround of 32 cycles at the east port, so one transmit
every two cycles keeps 19 entries busy. Issue also counts the TX events in the address, select and update cycles as
holding an entry, which is two more at that rate. The last entry covers a masked result that waits for the result
queue, as one does when two masks arrive in consecutive cycles.

The core reports itself drained when the west skid buffers, the event buses, each engine's queue, pipeline, encoder,
snapshot registers, pending table and result register, the sample and mask registers at the east edge, the row buses
and the west output registers are all empty. A pending entry empties once its mask has returned and the engine's result
queue has taken the masked result. A transfer therefore depends on the cipher keeping its contract and on the result
channels draining. A stalled result channel holds a transfer, and ``STATUS.busy`` stays 1 until it drains.

Resets and transfers
--------------------

Both resets are synchronous inside the block. Each raw reset enters through a two-flop ``qce_rst_sync`` in its
domain, which samples it like data, so both assertion and release take two edges. Neither reset touches the other
domain's flops. A flop with a synchronous reset behind a clock gate must see an edge during reset, so the synchronized
reset is ORed into the enable of each such gate. The port behaviour and the delays before the first event are specified
in ``doc/interface.rst`` (Resets). Internally each reset does the following:

- ``rst_n`` alone. The core's flops go to their reset values: valid bits, queues, pipelines, pending entries, result
  registers, counters, impairment generators and the core's copy of the configuration. ``cfg_loaded`` drops, so no
  event is accepted. The east input register stays in reset for the whole reset and takes no mask. The ``pclk`` side
  sees the core's reset through a ``qce_sync`` and shows it in ``STATUS``. Once it sees the core out of reset it starts
  a transfer of the whole register file, which carries both a seed and a k write, and acceptance resumes when that
  transfer is applied.
- ``presetn`` alone. The register file returns to its reset values, ``pready`` is low and ``STATUS`` shows the core in
  reset until the ``pclk`` side has seen the core's state again. The core keeps running with the configuration that it
  has. After the release the ``pclk`` side starts a transfer, which stops acceptance, drains the events in flight
  under the old configuration and then applies the reset values with both effects (valid bits cleared, generators
  restarted).
- Both. Each domain resets its flops as above. The transfer starts after the later release, once the ``pclk`` side
  sees the core out of reset, and it finds the core already drained.

The four-phase handshake runs on levels, so a reset of either side alone returns both levels to 0 without a false
transfer, and the transfer after the reset then runs from the start.

The minimum length of ``rst_n`` is set by the masks. The cipher block is not reset, so every mask for a sample handed
over before the reset must reach the east edge while the east input register is still in reset. Otherwise an old mask
could land in a pending entry that a new transmit has taken again. We count the worst case from the ``clk`` edge after
``rst_n`` falls and take no credit for the two cycles that the synchronizer adds on release:

.. list-table:: Minimum length of ``rst_n``
   :header-rows: 1

   * - contribution
     - ``clk`` cycles
   * - the synchronizer's two flops, plus one cycle because the raw edge is asynchronous
     - 3
   * - at most one reset register stage on the way to the east end column
     - 1
   * - the east output register's last cycle with an old sample offered
     - 1
   * - longest mask turnaround at the east port
     - 32
   * - east register stages the mask passes before it could meet a pending entry (east input register, mask broadcast,
       engine mask register)
     - 3
   * - total
     - 40
   * - specified minimum
     - 48

The eight cycles of margin cover one more register stage on each reset or mask path, should timing closure need one.
48 ``clk`` cycles are 53 ns, more than five ``pclk`` cycles, so the ``pclk`` side's synchronizer always sees a core
reset and the handshake levels always return to 0.

The minimum length of ``presetn`` is four ``pclk`` cycles: two for the synchronizer, one because the raw edge is
asynchronous and one for the register file to take its reset values. Four ``pclk`` cycles are 36 ``clk`` cycles, so
the ``clk`` side always sees the request level fall.

Throughput
----------

Each engine accepts one event every two cycles, because an event takes a read and a write of its single-port SRAMs.
Eight engines give four events a cycle against the two that the event channels can offer (1.8 G events/s), which is
headroom for uneven hashing.

On ACK frames back to back an engine encodes ``ACK_RANGES_PER_CYCLE`` ranges a cycle, with a fixed cost of one cycle
for each frame, so a frame of 32 ranges takes 17 cycles when events arrive in time and the result channel keeps up.

The throughput figure is measured by the workload run (``+test=workload``), which prints
``FIGURE events_per_kcycle N``. Its workload is:

- both event channels valid in every cycle
- handles uniform over all 2,048 connections
- 40% received packets, 30% transmit requests and 30% received ACKs
- ``IMPAIR_K`` = 1
- an ACK frame every fourth received packet (``ACK_EVERY`` = 4)
- at most 8 ranges a frame (``ACK_RANGE_LIMIT`` = 8)
- masks returned 20 cycles after their samples
- result channels always ready

A cycle-level queue model of the distribution (both channels always valid, engines uniform, a one-entry skid buffer
a channel, six queue entries, one dequeue every two cycles, 400,000 cycles) gives 1,876 accepted events per 1,000
cycles when an engine queue takes one event a cycle. It gives 1,999 when the queue takes one from each bus in the same
cycle with a credit round trip of two cycles, and 1,998 with a round trip of three. Hence the two write ports. Keeping
acceptance order for each engine costs less than one event per 1,000 cycles in the same model. The goal in the locked
limits is at least 1,980.

At that mix the other shared resources stay below their limits:

.. list-table::
   :header-rows: 1

   * - resource
     - load
     - limit
   * - engine issue (2 events over 8 engines)
     - 0.25 events a cycle
     - 0.5
   * - sample bus and cipher port (30% of 2 events)
     - 0.6 samples a cycle
     - 1
   * - each result channel (1 event a cycle, 0.6 one-beat results and 0.1 ACK frames of at most 3 beats)
     - at most 0.9 beats a cycle
     - 1

With k of 3 or more, full windows and 32 ranges a frame, an ACK frame needs a header and four range beats, so a result
channel would need 0.6 + 0.1 x 5 = 1.1 beats a cycle. The result channels then limit the block, and acceptance slows
through back-pressure. This is a limit of the block and not a target.

Latency
-------

Latency is counted as ``doc/interface.rst`` (Latency) defines it, and the latency run (``+test=latency``) prints
``FIGURE latency_cycles N``. Each spine crossing is one cycle, at most about 450 um, or roughly 0.3 ns buffered at the
slow corner.

.. list-table::
   :header-rows: 1

   * - path
     - register stages
     - cycles
   * - transmit, before the cipher
     - west input register, engine queue, address register, SRAM read, select, update, sample register, east output
       register
     - 8
   * - transmit, after the cipher
     - east input register, engine mask register, masked result register, west output register
     - 4
   * - transmit, total (cipher turnaround excluded)
     -
     - 12 of 12
   * - ordered results (ACK frame of up to ``ACK_RANGES_PER_CYCLE`` ranges counting the first, ACK_RECEIVED, OPENED,
       TX_BLOCKED)
     - west input register, engine queue, address register, SRAM read, select, update, encoder stages 1 to 3 and
       result register, west output register
     - 9 planned, 12 measured

The measured figures come from the latency run. The select stage added one cycle to every result. The rest of the
ordered results' difference comes from the result bus, whose grants are decided two cycles ahead because an engine
learns of a grant only through its own port register, and from the encoder, which offers a status beat two cycles
after the update register. A frame's header is offered a cycle later than a status beat, because the scan stage first
chooses the octets of its edges, but the result queue asks for the bus in that cycle on the encoder's promise, so the
header leaves as early as a status beat. Every kind in the table measures the same, within the specification's 12
cycles and with no margin.

Nothing after the mask waits for a request and a grant across the spine. The east input register sends the mask's
engine index to ``qce_res_merge`` in the cycle in which it captures the mask, and the row bus is reserved for the cycle
in which that engine's masked result drives it. A grant register next to each engine's tap gates the result onto the
bus. Other results request a cycle ahead and take the free slots. The reservation is made only when the west output
stage has room (see `Cases settled after the second review`_). An idle engine reads on any edge that is not a pending
write, so the latency does not depend on the cycle parity of the event.

Partition floorplan
-------------------

The partition is a 3:2 rectangle standing on its short side (width to height 2:3). Its pin edge is the north edge in
its own frame, and that edge faces the spine in both rows. The outline comes from the 52% rule: cells and macros take
52% of the core at the start.

.. list-table:: Partition area
   :header-rows: 1

   * - item
     - count
     - area each (um2)
     - area (um2)
   * - 256x128 SRAM, 16.72 x 84.0 um (LEF outline)
     - 2
     - 1,404.5
     - 2,809.0
   * - 256x64 SRAM, 16.72 x 42.0 um (LEF outline)
     - 4
     - 702.2
     - 2,809.0
   * - scan flops, 1.35 x 0.27 um plus one site of padding each side (estimate)
     - 5,500
     - 0.394
     - 2,165
   * - other cells (estimate)
     - 20,500
     - 0.095
     - 1,948
   * - hold buffers on the SRAM inputs (estimate)
     - 572
     - 0.058
     - 33
   * - total
     -
     -
     - 9,764

The core area is ``A = (A_macro + A_cells) / 0.52``, here 18,777 um2, and with width ``w`` and height ``h = 1.5 w``
we get ``w = sqrt(A / 1.5)`` = 111.9 um. We round to 112 x 168 um (18,816 um2, 51.9%). The cell figures are an estimate
from the planned flop count and typical cell sizes, and the first synthesis replaces them. The 572 SRAM inputs are the
address, write data, write enable and chip enable of the six macros (2 x 138 + 4 x 74). The outline freezes at RTL
freeze.

The synthesized engine is much larger than this estimate. With ``ACK_RANGES_PER_CYCLE`` at 2 it placed at 46,981
cells with 8,446 flops (``engine-place-12``), so the outline was sized again by the same rule and froze at
129.384 x 194.130 um. The arrangement of macros and pins below is unchanged, and its distances are the plan's,
for the 112 x 168 um outline.

Placement of the macros and logic:

- Each side edge holds a column of one context SRAM next to the pin edge and one window bank south of it. The column is
  126 um of macros, about 130 um with halos, in a 168 um edge.
- The other two window banks stand back to back at the centre of the far (south) edge, 33.4 um wide. The channels
  between them and the side columns are about 20 um and carry their pins.
- All SRAM pins face the core. The west column and the west bank of the pair are MY, the east column and the east
  bank of the pair R0.
- The queue and the context pipeline sit in the centre near the pins, the window update and the ACK encoder in the
  middle among the window banks, and the result and transmit logic between the pipeline and the pins.

The partition ports all sit on the pin edge, grouped from west to east: events, results, samples and masks, with the
cipher pins toward the east. ``clk`` sits at the middle of the edge. Signal ports are registered next to their pins.

.. list-table:: Partition pins
   :header-rows: 1

   * - group
     - pins
   * - ``clk``, ``rst_n``
     - 2
   * - two event buses (valid, age, data)
     - 260
   * - event credit
     - 1
   * - result (request, grant, data, kind, last)
     - 134
   * - sample (request, grant, data, entry)
     - 135
   * - mask (valid, data, entry)
     - 46
   * - configuration (``cfg_*`` of ``doc/engine.rst``)
     - 41
   * - status (drained, mask dropped)
     - 2
   * - scan (``scan_en``, seven inputs, seven outputs)
     - 15
   * - total
     - 636

The pins share about 75 um of edge between the two context SRAMs (112 um less two 16.72 um columns and their halos),
one pin every 0.12 um. They alternate between M3 and M5, so pins on the same layer are 0.24 um apart: 6.6 M3 tracks
(0.036 um pitch) or 5 M5 tracks (0.048 um pitch). The RTL's port list sets the final count.

Top floorplan
-------------

The top is a 4:3 rectangle. The north row holds engines 0 to 3 and the south row engines 4 to 7, west to east.
North-row engines are mirrored (MX), so all pin edges face the spine between the rows. With partition width ``w``
and height ``h``, channel ``c``, end columns ``e`` and edge margin ``m``:

- the width is ``W = 4w + 3c + 2e``
- the height is ``H = 0.75 W``
- the spine is ``H - 2h - 2m`` high, which is ``0.75(3c + 2e) - 2m`` because ``3w = 2h``

.. list-table:: Top outline
   :header-rows: 1

   * - quantity
     - plan
     - frozen outline
   * - partition ``w x h``
     - 112 x 168 um
     - 129.384 x 194.130 um
   * - channel ``c`` (limit 12 um)
     - 10 um
     - 10 um
   * - end column ``e``
     - 25 um
     - 25 um
   * - edge margin ``m``
     - 5 um
     - 5 um, on the site and row grid
   * - ``W``
     - 528 um
     - 597.564 um
   * - ``H``
     - 396 um
     - 448.200 um
   * - spine height
     - 50 um
     - about 50 um

The spine's height does not depend on the partition's size, so a partition that grows after synthesis does not
narrow the spine. Only wider channels or end columns add to it. The outline freezes at RTL freeze.

- The west end column holds the event and result port registers, the east end column the cipher port registers.
  The 528 west pins are spread over 250 um of the west edge, centred on the spine, on M4 and M6 in turn, and each
  pin's registers stand in a line at its height. Packed into the 50 um beside the spine on M4 alone, they overflowed
  the global route there (runs/second-pass.rst).
- Each row's result arbiter sits in the spine at the middle of its four engines' request pins, so that no request,
  grant or reservation crosses more than about half a row (runs/top-third-pass.rst).
- ``clk``, the APB group and the scan pins sit at the centre of the south edge and reach the spine through the central
  channel between engines 5 and 6.
- The top's own logic (about 14,000 cells, about 2,500 um2 with about 4,000 flops at the sizes above, an estimate)
  sits in the spine and the end columns. The spine is 26,400 um2, so its size is set by its wires and not by its
  cells.

The channels between partitions carry power and, in the central one, the vertical wires from the south pins. These are
``clk``, ``rst_n``, ``pclk``, ``presetn``, 81 APB signals, ``scan_en`` and 120 scan wires, 206 in all. A 10 um channel
has 277 M3, 208 M5 and 117 free M7 tracks (a quarter of its 156 M7 tracks is reserved), 602 in all.

The central channel has no rows of its own except 24 short ones halfway up the south row, 5.9 um wide and 2 um clear
of the engines, and four at its foot for the clock's first buffer. Each wire from a south pin takes a repeater there and a second one where the channel meets the
spine, so that no part of it runs more than about 100 um. With the one repeater at the spine, the 205 um from the pin
had up to 0.74 ns of slew at the slow corner against 0.32 ns (``signoff-top-2``). Every other port of the top meets
a buffer of its own beside its pin, so that no gate takes an outside net directly.

The spine's densest point is just east or west of its centre. Counting the wires that cross it there:

.. list-table:: Spine wires at the centre
   :header-rows: 1

   * - group
     - wires
   * - two event buses (data, valid, engine index, age)
     - 266
   * - two row result buses (data, kind, last)
     - 264
   * - sample bus to the east edge (data, entry)
     - 133
   * - sample requests and grants of the four engines on the far side from the east edge
     - 8
   * - mask broadcast (data, entry, engine index, valid)
     - 49
   * - result requests and grants of the four engines on the far side from the west edge, and the reservation index
     - 12
   * - credits of those four engines
     - 4
   * - configuration, and the drained and mask-dropped flags of four engines
     - 49
   * - scan (28 chains in and out, ``scan_en``) and reset
     - 58
   * - total
     - 843

The spine runs horizontally on M4 (0.048 um pitch) and M6 (0.064 um pitch), which give 1,041 and 781 tracks across
50 um, 1,822 in all. The wires take 46% of them, before power stacks and the spine's own cells. This is the margin
that the 10 um channels and 25 um end columns buy. We keep M2 for local wiring.

Clocking
--------

The core clock enters at the centre of the south edge, rises on M7 through the central channel to the spine's centre
and splits there in a balanced tree on M6 and M7 to the eight partition clock pins and the top's register groups.
Inside a partition a trunk on M5 and M6 runs from the pin to the cluster buffers. Where the tree builder leaves
registers over 40 um from their cluster buffer, the tree stage gives them a cluster buffer of their own beside the
first, on the same trunk net, so they stay at the same depth. The top's register groups are
balanced against the partitions' mean leaf arrival, and the SRAM clock pins hang on the register tree.

At the top the partition trunk is an H-tree built by the clock stage itself: a buffer beside the clk pin in four short
rows at the foot of the central channel, one in the channel rows halfway up, a buffer where the central channel meets
the spine, a root between the outer pin columns, one branch buffer in the middle of each half and one buffer between
each north and south pin pair, so every partition pin sees the same buffers and wire lengths. These buffers are SLVT, because the pin alone
charged 100 um of channel wire and LVT buffers took the partition pins to about 312 ps, well over the top's budget
below. The top's registers
form four groups by x, one for each pin column. Each group's tap hangs from its half's branch, the tree builder makes
the tree below it, and delay buffers ahead of the tap bring the group's mean arrival to the partitions' mean leaf
arrival. The four room registers of the result rows take one more buffer each (about 30 ps at SS). Their input crosses
the spine from the west result port, while their output to the row arbiter has over 250 ps to spare, and they stay
within the 5% of the period that a port register may stand from the mean arrival.

.. list-table:: Clock budget (core clock, slow corner)
   :header-rows: 1

   * - item
     - budget
     - limit
   * - insertion, top (pin to partition clock pins and the top's leaves)
     - 250 ps
     -
   * - insertion, partition (clock pin to leaves)
     - 300 ps
     -
   * - insertion, total
     - 550 ps
     - 595 ps
   * - skew, flat over all registers of both levels
     - 100 ps
     - 100 ps
   * - setup and hold uncertainty
     - 33 ps and 8 ps
     -

Port delays are set against the clock's mean arrival at our registers, so insertion does not eat into them. A
partition keeps 30% of the period (333 ps) for pin to flop and flop to pin, and the top gets the other 70% (778 ps) for
the spine wire between the port registers. At the top's edges the pin-to-flop time left after the external delay and
the setup uncertainty is:

.. list-table::
   :header-rows: 1

   * - edge
     - external delay
     - left for the block
   * - west, events in
     - 445 ps
     - 633 ps
   * - west, results out
     - 500 ps
     - 578 ps
   * - east, samples out and masks in
     - 720 ps
     - 358 ps
   * - south, APB (100 MHz)
     - 4 ns
     - 5.97 ns

The east edge is the tight one, so the cipher port registers sit in the east end column at their pins. The ``pclk``
tree is small and stays at the top (the register file and its synchronizers). Values cross to ``clk`` only through
``qce_sync`` stages under a four-phase handshake and are held stable meanwhile, so the crossing is bounded only in wire
delay (one core period).

Power and IR drop
-----------------

The static IR drop limit is 3% a rail, split as 2.5% for the top and 0.5% for a partition, because the drops of the
levels add. At the typical corner that the IR check uses (0.7 V) this is 17.5 mV and 3.5 mV. The top routes power on M8
and M9. A partition takes its supply on thin M6 straps, which are its supply pins, and its own check feeds it over
them.

For IR analysis each 256x64 SRAM counts 3 mW and each 256x128 SRAM 5 mW, so the SRAMs alone draw 22 mW an engine and
176 mW in the block. Over the partitions' 0.15 mm2 that is about 1.2 W/mm2. All of that current reaches the
partitions through the top's grid, which is why the top takes the larger share.

A partition's own grid has M1 and M2 rails, M5 pairs of VDD and VSS every 4.32 um and the M6 pins. Rows that end
at the halo of a side SRAM column would lie up to 3.9 um from the nearest M5 pair, and the rails over that distance
gave the worst drop of the partition. Each such row end therefore gets a copy of its nearest M5 pair, with the vias
down to the rails, 0.3 um from the end.

The top is fed from bumps. We model them as follows, and the flow writes them as the check's source points:

- each rail has a bump grid at a 50 um pitch, and the VSS grid is offset from the VDD grid by 25 um in both
  directions
- each bump is a 16 um square pad
- a bump feeds the rail through source points across its pad, placed where the rail's M9 straps cross the pad, every
  4 um along each strap
- the M9 straps are laid so that each pad covers at least two straps of its rail

On the 528 x 396 um outline of the plan, with pads kept inside the die, this gives 80 VDD and 70 VSS bumps, and on
the 595.6 x 446.9 um outline of the design 108 and 88. ``scripts/bump_sources.tcl`` writes the points from the top's
grid database into ``signoff/qce_top.bumps.toml``, which the top's sign-off configuration includes. The design review
estimated about 2.2% at the top with a single source point a bump (R10 in ``doc/design_review.rst``), which is why the
pad is modelled by many points and the top takes 2.5%.

The top's M7 straps feed both its own rows and the engines' M6 supply pins. Over the spine and the end columns they
stand every 16th gap between reserved tracks (4.1 um), VDD and VSS in turn, because each strap drops a via stack to
every M2 rail that it crosses, and at every fourth gap the detailed route did not converge (``top-route-4``). That
density gave 4.87% of drop over the engines (``signoff-top-2``), which draw nearly all of the current. Over the
engines there are no rows and no stacks, so more straps stand there, every second gap, each joined to the M8 straps
of its net and to every engine strap of its net that it crosses. The same straps drawn into the routed ``top-final-1``
database gave 2.15% on VDD and 2.13% on VSS (the IR check alone, ``ir-engine-straps-1``), and the routed top of
release-1 the same. Both grids still had straps that overlapped core straps of the other net, which the grid stage
now leaves out (1,766 straps over the engines instead of 2,022).

The IR check feeds each engine supply pin's current in at the middle of the pin. All 187 pins of an engine have the
same extent in x, so the engine's 76.7 mA on each rail enters the top's grid along one line at the engine's centre.
From there it takes a thin M6 pin to the nearest VIA67, an M7 strap to the nearest M8 strap of its net, and M8 across
to the M9 straps of the nearest bump column. On the grid with 1.6 um M8 and M9 straps the engines read 10.1 to
15.5 mV (``signoff-top-6``). The drop grew with the distance from an engine's centre to the nearest bump column of the
rail (about 6 um for the middle engines on VDD, 19 um for the end engines), by about 0.35 mV for each um. The grid
therefore has:

- M8 and M9 straps 2.0 um wide, the widest wire of these layers. M8 stands at a 6 um pitch with the 1.0 um spacing
  that long edges need, so each net has a third of M8 instead of a fifth. The M9 straps keep their centres, so the
  bump model's points are unchanged.
- an M7 strap in every slot between reserved tracks within 2 um of an engine's supply pin centre, which gives each net
  a strap every 0.5 um there instead of every 1.0 um

.. list-table:: Static IR drop of the routed top (``signoff-top-6`` database, grid redrawn for measurement)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - release-2's grid (``ir-grid-1``)
     - 2.19%
     - 2.14%
   * - grid of ``signoff-top-6``
     - 2.21%
     - 2.16%
   * - 2.0 um M8 and M9, M7 in every slot at the pin centres (``ir-grid-2``)
     - 1.25%
     - 1.46%

Release-2's 0.93% VDD and 0.99% VSS (``signoff-top-5``) therefore did not come from its grid. The top's own rows
alone read 0.93% and 1.04% in ``signoff-top-6``, so that run most likely counted none of the engines' power.

Manufacturability rules
-----------------------

The rules are applied by script from the installed kit at build time and only restrict the flow:

- Cells with five or more signal pins (scan flops, wide complex gates) get one site (0.054 um) of padding on each side.
  The list is derived from the Liberty files at build time. The padding adds 0.029 um2 to a scan flop, which the
  area estimate above already counts.
- Every fourth M6 track over each partition and every fourth M7 track over the top is reserved for chip nets that
  cross the block. The track positions come from the kit's track definitions (M6 at 0.064 um, M7 at 0.064 um, so a
  reserved track every 0.256 um). No signal shape of the block may lie on a reserved track, and we keep supply straps
  and via landings off them as well.
- Clock nets above the leaf cluster buffers route on M5 and M6 in partitions and on M6 and M7 at the top. No clock
  trunk wire may run below these layers beyond 1 um of a pin. The global router holds only those clock nets to their
  layers whose loads include no clock pin, and a partition's clk pin and a clock gate's input count as clock pins.
  Before detailed routing, the route stage therefore moves every trunk guide that runs below these layers to the
  trunk layer of its direction (``flow/trunk_guides.tcl``). The detailed router takes guides only as a preference
  and moves a net to a lower layer where it rips it up, so the trunk nets are routed first and alone, with the
  layers below the trunk layers blocked outside 1 um windows around their pins. They are then held as fixed
  special wires while every other net is routed (``flow/trunk_routing.tcl``).

The reservation costs a partition a quarter of its M6, which the ACK encoder's priority network and the window slide
need most. This is why the window update and the encoder sit among the window banks, where their wires are short.

Scan
----

The design has full scan with ASAP7 scan flops and ICG cells whose test enable is ``scan_en``. The scan flop has only
a QN output, so each flop inverts and a chain inverts the data once for each flop. The shift simulation predicts the
output from the chain's length.

- Chains keep to one clock domain and are at most about 1,500 flops long. The plan gave an engine of about 5,500
  flops four chains. The engine has about 9,800 flops, so it has seven chains of about 1,400, and the top
  connects the 56 engine chains to top-level ports next to its three ``clk`` chains and its ``pclk`` chain. The chain
  numbering is in ``doc/interface.rst`` (Ports).
- In shift mode both clocks run at 10 ns and ``scan_en`` is 1. In functional mode ``scan_en`` is held at 0 by the
  constraints, so shift paths are timed only in shift mode.
- Scan ports are budgeted at 40% of the shift period.
- The partition's timing views for the top are written for both modes, and flat timing runs in both, so the hold of the
  stitches between partitions is checked in shift mode.
- The shift simulation flushes all chains.

Cases settled after the second review
-------------------------------------

A second review of the plan worked four cases through it. They are settled as follows.

- A masked result must not be lost when its result channel is stalled. The east input register reserves a row-bus
  slot for a masked result only when storage at the west edge is guaranteed for that slot. Otherwise the masked header
  stays in its pending entry and requests the row bus like any other result. The entry is freed once the engine's
  result queue has taken the masked result, so a stalled channel fills the result queue and the pending table and
  then stops transmit issue.
- A result channel carries one result at a time until its last beat. A masked result that meets an open multi-beat ACK
  frame on its channel waits in its pending entry until that frame's last beat. The latency target excludes this
  contention.
- An engine's result queue has one write port. An ordered beat takes it ahead of a masked beat in the same cycle, so
  that the ordered path's ready never waits for the pending table's lookup (a clock-gate enable after the tree missed
  setup by 133 ps through that lookup). The masked beat then waits in its pending entry and asks for the bus like any
  other result, so it loses its reserved slot and a few cycles, which the latency target's uncontended case never
  sees.
- Every transfer to the core stops acceptance, drains under the old configuration and then applies. A transfer after
  either reset counts as writing both the seed and k, so the valid bits are cleared and the impairment generators
  restart. Events in flight when ``presetn`` alone is asserted therefore complete under the configuration they were
  accepted with.
- A transfer that carries a k write restarts the whole generator: the LFSR, the intermediate register, the former (k
  ones in bits 0 to k-1) and the bit position (0). The next received packet starts a new word, so each word holds
  exactly k withheld packets.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - core clock
     - 900 MHz at SS, 0.63 V, 100 C, hold also at FF
     - signoff timing, both levels and flat
   * - SLVT share of cells
     - at most 35%
     - project script
   * - clock skew and insertion
     - 100 ps, 595 ps
     - project script, flat
   * - event-to-result latency
     - at most 12 cycles
     - ``+test=latency``
   * - sustained throughput
     - at least 1,980 events per 1,000 cycles
     - ``+test=workload``
   * - static IR drop
     - 2.5% top, 0.5% partition
     - signoff (check ir)
   * - clock trunk wire below the allowed layers beyond 1 um of a pin
     - 0 um
     - project script
   * - block signal shapes on reserved tracks
     - 0
     - project script
