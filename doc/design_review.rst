Design review
=============

Before design work the plan was read against the requirements in independent reviews, which worked concrete cases
through it and recomputed its budgets. The findings are listed below, each with the case that fails. The fixes are in
``doc/plan.rst`` and ``doc/interface.rst``. A second review of the fixed plan settled four more cases (S1 to S4).

Testbench runs are named by their plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Channel 0 accepts A for a congested engine and then B for engine 4. In the next cycle channel 1 accepts C for
       engine 4 on B's connection. C issues first and takes packet number n, B takes n+1, the reverse of the model.
       A fixed channel-0-first queue write swaps same-cycle events the same way.
     - high
     - Issue in acceptance order for each engine: skid entries carry their age, a younger event waits for an older one
       on the other channel bound for the same engine, credits go to the oldest waiter, and an age bit on the event
       bus orders same-cycle queue writes. Cost in the queue model: under one event per 1,000 cycles.
     - ``test=order`` (both channels on the same connections, one engine starved of credits), ``test=workload``
   * - R2
     - Packet 300 (withheld) slides the window and clears ring position 44. Packet 301 on the same connection reads the
       banks before 300's write, sees position 44 still set and writes the whole word back, so 300's update is lost.
     - high
     - Forward the 256-bit window with the context (512 bits) under the same slot compare.
     - ``test=window`` (back-to-back received packets on one connection, with and without slides and withheld bits),
       the Murphi model of the context pipeline (``make model``)
   * - R3
     - Masks return in any order, so the engine could only request the row bus after its mask arrived. Request, grant
       and the grant's return add two spine crossings (13 cycles), and a fixed read phase adds one more for half the
       events.
     - high
     - The east input register passes the mask's engine index to the result merge as it captures the mask, and the
       row-bus slot is reserved, with a grant register beside each engine's tap. An idle engine reads on any edge that
       is not a pending write. Transmit takes 11 of 12 cycles.
     - ``test=latency`` (both cycle parities, every engine)
   * - R4
     - The SRAMs were never initialised. From an all-ones start the first transmit on a slot reads all-ones packet
       numbers and windows. In Icarus the fakeram starts unknown and control outputs go unknown. A core reset in
       mid-traffic keeps old contexts.
     - high
     - A 256-bit valid vector per engine, cleared by the core reset and by a seed write. A slot that is not valid reads
       as the initial context and an empty window. The SRAM wrappers carry an overwriting model.
     - ``test=core_reset`` (traffic on the same connections after the reset), the bench on the netlist in the signoff
       run, the four-state Icarus run
   * - R5
     - A sample with tag {2, 0} leaves, the core is reset for 16 cycles and the first transmit after it takes entry 0
       again. The cipher block, which is not reset, returns the old mask 32 cycles after its sample, and it lands on the
       new header.
     - high
     - ``rst_n`` lasts at least 48 ``clk`` cycles, derived in the plan, and the mask input register stays in reset
       throughout. A mask whose entry is not pending is dropped and counted.
     - ``test=core_reset`` (reset at its minimum length with masks outstanding, returned at the maximum turnaround)
   * - R6
     - One engine transmits every two cycles with masks at 32 cycles. An entry lives about 36 cycles, so the 17th
       transmit finds none of 16 entries free. The engine either overwrites a live header or falls to 0.44 events a
       cycle.
     - medium
     - 22 pending entries, transmit issue stalls while none is free, and the tag grows to 8 bits.
     - ``test=cipher`` (transmits on one engine at full rate, masks at 32 cycles, one event every two cycles checked)
   * - R7
     - The seed changes while idle and handle 0x028 moves from engine 0, slot 5 to engine 1, slot 5, where it finds
       handle 0x029's context. A change of k under traffic takes effect at a word boundary that the crossing's timing
       chooses, which the model cannot predict.
     - medium
     - Registers that change results are written only while the block is stopped and drained. A seed write clears every
       valid bit.
     - ``test=registers`` (writes while running give an error and no effect, writes while stopped act from the next event,
       traffic on the same handles after a seed change)
   * - R8
     - Write k = 5 and reset only the APB domain: reads show the default k while the engines withhold 5 of 16. Reset
       only the core: the engines run with the default while reads show 5.
     - medium
     - After either reset the ``pclk`` side pushes the whole register file to the core, and no event is accepted until
       the core has taken it. The ``pclk`` copy of the core's reset status starts as "in reset".
     - ``test=core_reset``, ``test=apb_reset``, ``test=reset_sweep`` (each in mid-traffic, an access in the first cycle
       after the reset ends, every register read back against the engines' behaviour)
   * - R9
     - With k = 8 the first four packets of a connection are withheld, and an ACK is due with an empty window, for
       which QUIC has no frame. With probability k/16 the newest packet is withheld, and an encoder anchored on the
       largest received packet acknowledges it.
     - medium
     - Largest Acknowledged and the first range start at the highest set bit. An empty window gives no frame and the
       ACK stays due.
     - ``test=impairment`` (several k including 16, frames checked against the model)
   * - R10
     - The SRAM allowance alone is about 1.2 W/mm2 over the partitions. With one source point a bump on a 50 um grid
       the top's drop is about 2.2%, so a 2% share for the top fails, while a partition uses about 0.2% of its 1%.
     - medium
     - 2.5% for the top and 0.5% for a partition, with each bump modelled as points across its 16 um pad. The source
       model is in the plan (Power and IR drop).
     - signoff run (check ir), both levels
   * - R11
     - A side column of one 256x128 and two 256x64 SRAMs is 168 um without halos against a 161 um core. With 5,500
       padded scan flops at 0.39 um2 and 20,500 other cells at 0.095 um2 the cells need about 4,100 um2, not 3,400.
     - medium
     - One context SRAM and one window bank on each side edge, the other two banks back to back at the centre of the
       far edge. The core becomes about 18,800 um2 (112 x 168 um), and the first synthesis sets the outline.
     - first floorplan and placement (runs/), with macro placement and utilization held by the floorplan check in CI
   * - R12
     - Smaller items:

       - the LFSR form was not the thesis's (constant 1, start state, lock-up state), the former's wrap was a
         combinational loop, and a zero control word was undefined
       - a flop with a synchronous reset behind a clock gate saw no edge during reset
       - scan chain length and shift-mode hold between partitions were open
       - about 600 partition pins on one edge
       - more than four ranges a cycle overflow a beat
       - the throughput workload was not stated in full, and with k of 3 or more and 32 ranges a frame the result
         channels saturate
     - low
     - - the thesis's LFSR form, the wrap as a select of the previous active cell, a zero control word changes nothing
       - the synchronized reset is ORed into such gate enables
       - four chains of about 1,500 flops a partition, views in both modes and flat timing in shift mode
       - pins on M5 and M3 in alternate slots
       - a byte packer carries the excess into the next beat
       - the workload is stated in the plan, and the saturation is stated as a limit of the block
     - - ``test=impairment`` from the start state (LFSR and former)
       - the four-state Icarus run (gated flops in reset)
       - the scan shift simulation and flat timing in both modes (chains)
       - first floorplan and placement, runs/ (pins)
       - ``test=window`` at the chosen ``ACK_RANGES_PER_CYCLE`` (byte packer)
       - ``test=workload`` (throughput)
   * - S1
     - Masks keep returning (they have no ready) while ``res0_ready`` is low. A reserved bus slot meets a full west
       output register and the masked beat is lost.
     - high
     - The bus slot is reserved only when storage at the west edge is guaranteed. Otherwise the masked header stays in
       its pending entry and requests the bus like any other result, and the entry is freed once the engine's result
       queue has taken the masked result.
     - ``test=backpressure`` (masks returning while a result channel is stalled)
   * - S2
     - A masked transmit result is reserved a slot on a channel that is in the middle of a multi-beat ACK frame, and
       cuts into it.
     - high
     - A channel carries one result at a time until its last beat. A masked result that meets an open frame waits in
       its pending entry. The latency target excludes this contention.
     - ``test=backpressure`` (masked results meeting ACK frames of several beats on the same channel)
   * - S3
     - ``presetn`` alone returns the seed and k to their reset values. The core takes them while events are in flight,
       so those events see a configuration that they were not accepted under.
     - medium
     - Every transfer to the core stops acceptance, drains under the old configuration and then applies. A transfer
       after either reset counts as writing both the seed and k (valid bits cleared, generators restarted).
     - ``test=apb_reset`` (``presetn`` alone in mid-traffic, results checked against the model)
   * - S4
     - k is written after five packets of a 16-packet word. The rest of the word follows the new k, so that word does
       not hold exactly k withheld packets.
     - medium
     - A transfer that carries a k write restarts the generator: the LFSR, the intermediate register, the former (k
       ones in bits 0 to k-1) and the bit position (0). The next received packet starts a new word.
     - ``test=impairment`` (k written in the middle of a word)

Changes after the review
------------------------

The changes below alter the plan's pipeline. They are written in the same form, and none has yet had an independent
review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The select, the window compare and slide, the ACK-due decision and the admission compare all followed the
       SRAM's clock-to-output in one cycle. At placement with setup repair that cycle was 534 to 758 ps short.
     - high
     - A select register captures the chosen context and window in the SRAM's output cycle, and the update runs from
       flops in the next cycle, which was idle before the write. The SRAM's read and write edges and the throughput
       stay as they were; every result is one cycle later (12 cycles). The Murphi pipeline model still loads its
       forwarding register at the old stage and needs the extra stage.
     - ``test=latency``, ``test=order``, ``test=window``, the engine's placement (``runs/engine-update-stage.rst``)
   * - A2
     - The encoder's second stage chose an octet for each edge, found the edges, summed the frame's bytes and built
       the header beat in one cycle, 372 ps short at placement. A stage more made a frame 13 cycles late.
     - high
     - The octets are chosen a cycle ahead into a select register. In the scan stage's first cycle the encoder
       promises the header of a frame that fits one group, and the result queue asks for the row bus at once. The
       grant returns two cycles after the request at the earliest, so the header is queued in time and the latency
       stays 12. A promise is refused when a masked beat takes the head in that cycle, so requests keep the queue's
       order.
     - ``test=latency``, ``test=order``, ``test=window``, ``test=backpressure``, the engine's placement
       (``runs/engine-encoder-and-queues.rst``)
   * - A3
     - The result queue's ready for ordered beats waited for the pending table's lookup of an arriving mask. After
       the clock tree the encoder's scan-register clock gate, near the root, missed its enable by 133 ps through it.
     - high
     - An ordered beat takes the queue's single write port ahead of a masked beat. A masked beat that loses its
       reserved slot waits in its pending entry and asks for the bus like any other result (the path of S1). The
       uncontended latency is unchanged.
     - ``test=cipher``, ``test=backpressure``, ``test=latency``, the engine's clock tree
       (``runs/engine-encoder-and-queues.rst``)

Cipher port register and tap grant resets
-----------------------------------------

The cipher interface's ready reached about 670 registers in its own cycle, behind a 720 ps input delay, and missed
setup by 20 ps (``signoff-top-6``). Now only the port register and the registered handshake ``taken`` see it, the
store shifts and the handed-over bit is set an edge later, and each bus tap grant has a reset copy of its own. The
change was read independently against ``doc/interface.rst``, and each unit was proved against its previous version
by induction (``make formal``, ``tb/formal``).

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A mask that arrives in its sample's handshake cycle is dropped and counted, where the previous unit passed it
       on. Its pending entry then never frees.
     - low
     - None in the RTL. The interface now states that a mask comes 1 to 32 cycles after the handshake, and that a
       mask in the handshake cycle is dropped.
     - ``tb/formal`` ``zero_turnaround`` (fails by design), ``test=cipher``
   * - C2
     - ``idle`` rises one cycle later after the last handshake, while the handed-over sample still counts.
     - low
     - None. It is never early (proved), and the drain flag is registered behind the engines' own pending entries.
     - ``tb/formal`` ``equal`` and ``idle_exact`` (fails by design)
   * - C3
     - The tap grants' reset copies were not placed beside the taps, so the reset path to the tap grants was not
       shown to shorten.
     - low
     - The place stage moves each copy to its tap grant after global placement.
     - the top's placement (``runs/cipher-port-register.rst``)
   * - C4
     - ``room`` now subtracts ``taken`` from the count before its compare, on the arbiter's path to the tap grants.
     - low
     - None; judged by the top's timing.
     - the top's global route (``runs/cipher-port-register.rst``)

Registered room check
---------------------

The result arbiter read the west store's count through the adder ``stored + decided + granted`` and its compare
against ``STORE`` in one cycle, and that path from the west column to the arbiter was the top's worst at global route
(``top-route-13``, -34.4 ps). Now two registers, ``room_undecided`` and ``room_decided``, take the compare a cycle
ahead, and the arbiter selects one of them by its own ``decided``. At 0b2adc7 they stood beside the west store and
were loaded from the store's next count. They now stand at the arbiter and are loaded from
``after_pop + granted + decided``, because ``bus_valid`` reaches the west end of the row late and cannot cross back.
The beat of a granted slot is therefore counted whether or not its engine drives it. No run record under ``runs/``
has a top placed with this revision, so the timing gain is not measured.

We read the unit against 2d8ad09 and checked it under ``tb/formal`` (``make formal``). It equals 2d8ad09 at every port
while every granted slot carries a beat (``res_merge_room equal``), and with the engines, the channel and the tap
reset copies free it never gives a slot without room and never loses a beat (``res_merge_safe safe``). On
``signoff run --only bench,coverage,mutants`` the twelve runs pass with 1,994 events per 1,000 cycles and a latency
of 12 cycles, as at 0b2adc7. C5 and C11 are faults of the earlier proofs, not of the unit. C10 is the cost of the
change, and C12 a path that the top's timing must judge.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C5
     - ``make formal`` at 0b2adc7 ends ``res_merge equal`` UNKNOWN, because the miter bounds neither the room registers
       nor the count. The induction step starts from a state that no reset reaches, with 7 beats stored and one
       decided. The reference's 3-bit sum wraps to 0 and gives a slot, while the new unit compares 7 with 3 and gives
       none (the assertion on ``engine_grant``).
     - low
     - The miter holds both room registers to the reference's count of stored and granted beats, with the bound of C9.
     - ``tb/formal`` ``res_merge equal``
   * - C6
     - None found. With ``res_ready`` low and every engine requesting, slots are decided in four cycles in a row. In the
       fifth the arbiter reads ``room_decided``, taken from one stored beat, one granted and one decided (3, not below
       3), so no slot is given. While the stall lasts, ``room_undecided`` is taken from a count of 4 and stays low. It
       takes the count after a pop on the same edge as ``stored``, so the first slot after the stall is given in the
       cycle after the first pop, as before. While ``res_ready`` has stayed high since reset, at most one beat is
       stored, the count is at most 2 and no slot is refused, so the latency without contention does not change.
     - none
     - None
     - ``res_merge_safe safe``, ``res_merge_room equal``, ``test=backpressure``, ``test=latency``
   * - C7
     - None found. A mask reservation sets ``decided`` as a grant does, so a reservation in the cycle after a grant, or
       a grant after a reservation, reads ``room_decided`` with both beats counted. A reservation that finds no room
       leaves the masked beat to request like any other. The multi-beat lock does not enter the count, and a stalled
       frame keeps its lock and waits on room beat by beat. The engine's result queue hides its head in a reserved
       slot unless it takes the masked beat straight to its port register, so the slot comes empty when an ordered
       beat takes the queue in that cycle (A3) or the mask's entry is not pending. A slot after it may be refused
       (C10), and a refused reservation takes the path of S1.
     - none
     - None
     - ``res_merge_safe safe`` and ``reached``, ``test=backpressure``, ``test=cipher``
   * - C8
     - None found. ``rst`` sets both room registers, with ``stored``, ``decided`` and ``granted`` at zero, where the
       previous compare also reads room. In the reset cycle itself room reaches only registers that ``rst`` clears. In
       the first cycle after reset ``decided`` is low, and a slot decided there is followed by ``room_decided`` taken
       from a count of 0. With the tap reset copies on the same edge as ``rst``, as the top registers them,
       ``bus_valid`` implies ``granted`` in every reachable state. A copy that stayed low on an edge where ``rst`` was
       high leaves its tap grant set with ``granted`` clear, so in the next cycle ``bus_valid`` can be set without
       ``granted``. The store is empty then and the beat lands in entry 0. The sum loaded on that edge is 0 while one
       beat is stored, and the next edge loads the true count. A copy still high in the second cycle after ``rst`` has
       fallen can empty a granted slot, and the engine's beat is then lost at its tap, as in 2d8ad09. The top never drives
       its copies apart.
     - none
     - None
     - ``res_merge_safe safe``, ``top_reset`` and ``reached``, ``res_merge_room equal``, ``test=core_reset``,
       ``test=reset_sweep``
   * - C9
     - None found. The 3-bit sums would wrap only at 8 beats. In every reachable state ``stored + decided + granted``,
       plus a tap grant that the count did not expect, is at most 4, and the sum loaded into the room registers is at
       most 4 (both proved as state assertions with the engines free). Without the bound the induction
       step finds unreachable states with 7 stored and granted beats, where the previous unit reads 0 below 4 and the
       new one 7 below 3.
     - none
     - None
     - ``res_merge_safe safe``, ``res_merge_room equal``
   * - C10
     - The unit is no longer equal to 2d8ad09 when a granted slot comes empty. With ``res_ready`` low, one beat
       stored and one slot decided, the granted slot carries no beat. In the next cycle, with another slot decided,
       2d8ad09 counts 3 beats and gives a slot, while the unit counts 4 and refuses it, so ``engine_grant`` differs a
       cycle later. The count is one too high for that cycle only, and no slot is given without room.
     - low
     - None in the RTL. A slot can be refused only while beats wait in the store, which takes a stall of the
       channel.
     - ``tb/formal`` ``res_merge_room empty_slot`` (fails by design), ``res_merge_safe reached``
   * - C11
     - ``make formal`` at eaeeba8 ends ``res_merge equal`` and ``res_merge_room equal`` UNKNOWN. Both miters let an
       engine leave its granted slot empty, where the room registers no longer match the count of stored and granted
       beats that the induction asserts.
     - low
     - Both miters assume that an engine drives valid in every slot of its tap grant. The miter against 2d8ad09 also
       keeps a tap reset copy from being asserted alone after ``rst``. The old task without the rule on valid is kept
       as the must-fail case ``empty_slot``.
     - ``tb/formal`` ``res_merge equal`` and ``res_merge_room equal``
   * - C12
     - ``res_ready`` now reaches the room registers at the arbiter in its own cycle, through ``pop``, ``after_pop``
       and the adder and compare, behind its 445 ps input delay. The arbiter's registers are fixed at the middle of
       the row's request pins, so the path runs from the west edge to the middle of the row. At 0b2adc7 this
       path ended beside the west store, and at 2d8ad09 ``res_ready`` reached only the store.
     - low
     - None; judged by the top's timing.
     - the top's placement and route (not yet run with this revision)
