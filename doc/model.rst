Protocol models
===============

Two Murphi models check the ordering and hand-off rules of the block before their RTL is written. The event model
(``model/qce_events.m``) follows events, credits, samples, masks, the core reset and the configuration transfer across
the top and two engines. The pipeline model (``model/qce_pipeline.m``) follows one engine's context pipeline cycle by
cycle, with its SRAM words, valid bits and forwarding register, against a sequential reference. Both are checked with
Rumur. ``make -C model`` generates each verifier, compiles it with ``-O2 -mcx16``, runs it on 4 threads and fails on any
error or on a run longer than five minutes. ``make -C model mutants`` runs the checks against broken copies of the
models (see `Mutants`_).

Both models step in whole ``clk`` cycles. One rule computes every register of the next cycle from the current one, and
its parameters are the inputs of that cycle, so every combination of inputs is explored. Fields of an empty register
are undefined, which keeps idle state out of the state count and makes the verifier report any read of them.

Event model
-----------

The model holds two event channels, two handles, two engines and a one-bit hash seed. Handle ``h`` goes to engine
``h xor seed``, which keeps the mapping a bijection, as in the block.

.. list-table::
   :header-rows: 1

   * - part
     - modeled as
   * - west input
     - a 2-entry skid buffer per channel; an entry carries its age, kept as its rank among all buffered events
   * - issue
     - per-engine credit counters (2 credits), a credit returned one cycle after each dequeue, the age rule below
   * - event buses
     - one register per channel with the target engine and the age bit
   * - engine queue
     - 2 entries, two write ports, the older of two same-cycle events written first
   * - engine pipeline
     - one stage; an event is taken every two cycles at most, and a TX only while a pending entry is free
   * - pending table
     - 1 entry per engine: free, waiting for the sample grant, sent, masked
   * - cipher side
     - the east sample register with ``cph_sample_ready``, a cipher that returns each mask 1 to ``TURNAROUND``
       cycles after its sample handshake in any order, one mask a cycle, and the mask input register
   * - core reset
     - ``rst_n`` low for at least ``RESET_MIN`` cycles, a two-flop synchronizer, and a reset of every core register
       while the cipher keeps running
   * - configuration
     - the four-phase request and acknowledge of ``qce_regs``, ``cfg_loaded``, ``xfer_pending`` and the drain wait; a
       write changes the seed

Issue follows the plan's age rule with one addition. The older channel head issues when its engine has a credit. The
younger head issues when a credit is left and the other channel holds no older event for the same engine, except an
older head that issues in the same cycle. Without that exception two events for one engine could never issue together,
and the second write port and the bus age bit would have no use.

The environment may, in every cycle, offer an event on either handle to each ready channel, hold
``cph_sample_ready`` low, return any outstanding mask or none, and hold a masked result on its pending entry. It may
assert ``rst_n`` and write the seed at any time.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - how
   * - every engine processes each connection's events in acceptance order
     - each buffered event carries the number of older events of its handle still in flight; a dequeued event must have
       none
   * - a mask is applied only to its own sample
     - a mask carries the entry it was sent from and whether a core reset came after its sample; an applied mask must
       match and be fresh
   * - no mask of a sample sent before a reset arrives after it
     - assertion on the mask input register
   * - no pending entry lost
     - invariants: a sent entry has exactly one live sample or mask, and no live sample or mask exists without its entry
   * - unexpected messages
     - assertions: a credit returned to a full counter, a bus write into a full queue, a TX taken without a free entry, a
       sample tag reused while its mask is outstanding
   * - no deadlock
     - from any state the inputs may start to cooperate (no events, no resets, samples and results taken at once, masks
       still in any order). The block must then drain, return to an idle configuration handshake with
       ``cfg_loaded`` set, and never go ``TURNAROUND + 1`` cycles without a change outside the cipher timers

Every event is a TX request. The other event types differ only in their result path, which leaves in event order from
a single pipeline, so they add nothing to these checks. The model leaves out:

- the context pipeline, which is the second model;
- the result merge, the row bus reservation and the west output registers (a masked result frees its entry in the
  cycle in which its result channel takes it);
- the ``pclk`` domain's timing, which is reduced to one cycle each way. The core side waits on levels, so longer
  crossings only stretch time;
- register writes other than the seed, the counters and ``MASKS_DROPPED``.

The sizes are 2 skid entries, 2 queue entries, 1 pending entry per engine, at most 4 events buffered, a turnaround of 3
cycles and ``RESET_MIN`` equal to the turnaround. These are the smallest at which the R1 case occurs and two masks can
return out of order. A first version with 2 pending entries per engine, two event kinds, result registers, no limit on
buffered events and Rumur's own liveness check had explored 1.2 million states after 274 seconds with 270,000 still
queued. With 1 entry, one event kind, 5 buffered events and no liveness check it reached 2.8 million states in 300
seconds with 300,000 queued. Limiting the buffered events to 4, dropping the result registers and replacing the
liveness check by the drain check above brought it to its present size.

Pipeline model
--------------

The model holds one engine with two slots. The context of a slot is abstracted to one bit that a TX toggles, and the
window to two bits that an RX shifts, taking a 1 for a kept packet and a 0 for a withheld one. The SRAM words start
undefined, and a slot that is not valid reads as context 0 and an empty window.

An event moves through the stages below, one a cycle. The read edge is the edge at which the address register is
loaded into the SRAM, and the write edge comes three edges later.

.. list-table::
   :header-rows: 1

   * - cycle after issue
     - stage
     - action
   * - 0
     - queue head
     - ``issue_take``
   * - 1
     - address register
     - read at the end of the cycle
   * - 2
     - select
     - forwarding hit, else initial value if not valid, else SRAM data; update; forwarding register loaded at the end
   * - 3
     - update register
     -
   * - 4
     - write-back register
     - SRAM word written and valid bit set at the end of the cycle (read edge + 3)

The queue head is taken when the address register and the update register are both empty. A read then comes two edges
after the previous one (back to back) or four or more, and never on the previous event's write edge. An idle engine
reads at the first edge that is not a pending write.

The queue has two write ports, and in a cycle with two events the environment chooses which is older. A seed write
(``cfg_valid_clear``) can come whenever the engine is idle, and a core reset at any time. The sequential reference
keeps each slot's context and window, advanced once per event in acceptance order.

.. list-table:: Checks
   :header-rows: 1

   * - check
     - how
   * - data
     - the context and window that an event selects equal the reference's values for its slot
   * - memory at rest
     - for a slot with no event in flight, its SRAM words (if valid) or the initial values (if not) equal the reference
   * - uninitialized SRAM
     - the verifier reports any read of an SRAM word that was never written
   * - issue order
     - a dequeued event has no older event left in the queue
   * - single port
     - no read and write on one edge
   * - no deadlock
     - the queue head never waits more than one cycle, and every stage moves each cycle

The model leaves out the issue stalls (no free pending entry, both ACK snapshot registers full). They only delay
issue, and arrivals in any cycle already give every issue timing. It leaves out the field arithmetic, the ACK encoder,
the impairment generator and slots beyond two, since only the immediately preceding event can be in flight. A first
version with a stall input, a 2-bit context and Rumur's liveness check explored 3.0 million states in 176 seconds and
had not finished its liveness proof at five minutes, so it was cut down to this.

Decisions
---------

The models needed these choices, which the specification should state:

- Forwarding has priority over the valid bit. The first event on a slot that is not valid sets the bit only at its write
  edge, after the select of a back-to-back successor, so the successor must take the forwarded value.
- The forwarding register has a valid bit, set by every event that leaves the select stage and cleared by the core
  reset and by ``cfg_valid_clear``. A stale forwarding register after a seed write hands an old context to a new
  connection.
- The valid bit is read in the select cycle and set at the write edge.
- ``issue_take`` requires the address register and the update register to be empty. That rule alone enforces the edge
  schedule.
- The write-back never waits. The plan lets the update register hold its value while both ACK snapshot registers are
  full, which would move the write edge. We keep every stall at issue instead, and the issue rule must then count RX
  events in flight against free snapshot registers, as it does TX events against ``tx_free``.
- A sample waits in its pending entry until it is granted to the east sample register, so back-pressure on
  ``cph_sample_ready`` fills the pending table and stalls TX issue. There is no separate sample queue.
- A mask is taken only by an entry whose sample was granted and whose mask has not arrived. Any other mask is dropped
  and counted. A masked result keeps its entry until the result channel takes it.
- The younger channel head may issue together with an older head for the same engine (see `Event model`_).

Findings and test cases
-----------------------

The pipeline model describes the pipeline as planned, with the update in the SRAM's output cycle. The RTL now has a
select register in that cycle and runs the update in the next one (``doc/design_review.rst``, A1). The read and write
edges and the forwarding rule are the same, but the model has not been rerun with the extra stage.

No error was found in either model with the plan's fixes in place. The counterexamples below come from the mutants, in
which one of those fixes is undone, and each is a test case for the testbench. Cycle numbers are those of the model's
trace.

Issue order between channels (R1)
   Engine 0 has no credit because two events on handle H0 were accepted on both channels in cycle 4. In cycle 7
   channel 0 accepts A on H0, and in cycle 8 channel 0 accepts B on H1 and channel 1 accepts C on H1 (B is older). A
   issues in cycle 9 with the returned credit. Issuing by channel sends C to engine 1 in cycle 9 and B in cycle 10, so
   C is processed first. In the block: stall engine 0 with ``res0_ready`` low until its queue is full, accept A for
   it on channel 0, then B and C on one handle of engine 4 in the same cycle on channels 0 and 1, both TX in one space.
   B must get packet number n and C n + 1.

Configuration applied before drain (R7)
   Two events on H0 are accepted in cycle 4 and reach engine 0's queue. A seed write follows, and in cycle 8, the last
   cycle before ``xfer_pending`` lowers the ready signals, both channels accept another event on H0. The new seed
   applies in cycle 10 while engine 0 still holds older events on H0, and channel 1's event is issued to engine 1 in
   cycle 11 and processed ahead of them. In the block:
   write ``CTRL`` while traffic on one handle flows at full rate and check that its results stay in order. The transfer
   must wait until the input buffers are empty as well as the engines.

Reset length against the turnaround (R5)
   ``rst_n`` is sampled low in cycles 9 and 10, and a sample is handshaken in cycle 10, the last cycle before the
   synchronized reset reaches the core. The core is in reset in cycles 11 and 12, and the mask comes back in cycle 13,
   3 cycles after its handshake and in the first cycle after the reset. The model passes with ``RESET_MIN`` equal to the
   turnaround and fails one below. The synchronizer delays both edges of the reset alike, so for the block ``rst_n``
   must be low for at least 32 cycles against the 32-cycle turnaround, and the specified 48 leaves 16 to spare. In the
   block: hold a sample's mask for 32 cycles, assert ``rst_n`` for 48 cycles so that the core reset starts in the cycle
   after the handshake, and check that the mask never reaches the new header. It arrives while the core is still in
   reset, so it is ignored and ``MASKS_DROPPED``, which the reset clears, stays 0.

Entry reused after a short reset (R5)
   With a 12-cycle turnaround and a 1-cycle reset, a sample with tag {0, 0} is handshaken in cycle 10, the last cycle
   before the core reset, and the core is in reset in cycle 11. The transfer completes in cycle 14, a new TX for engine
   0 is accepted in cycle 15, and its sample is handshaken with the same tag in cycle 21 while the old mask may still
   arrive until cycle 22. This is the failing case of R5. At the model's 3-cycle turnaround the same 1-cycle reset
   passes with the reset-length assertion removed (2,915,092 states, 105 s), because the first new sample after a reset
   takes 11 cycles and the drop rule discards every stale mask before it. At 32 cycles only the reset length keeps
   the block safe.

Back-to-back events on a new connection
   A TX on a slot that is not valid is queued at edge 1, issued at edge 2, read at edge 3 and written at edge 6. An RX
   on the same slot is queued at edge 2, issued at edge 4 and read at edge 5, so its select comes in the cycle before
   edge 6 and sees the valid bit still clear. It must take the forwarded context and window. In the block: after a
   reset and after a seed change, send two events on one new connection in consecutive cycles.

Window forwarding (R2)
   The same sequence with an RX first fails if only the context is forwarded, because the second event reads the window
   before the RX's write. In the block: back-to-back RX packets on one connection, with and without a slide, with
   ``ack_now`` on the second.

Seed write and the forwarding register
   A TX on slot 0 is read at edge 3 and written at edge 6. With the engine idle, a seed write then clears the valid
   bits. A TX on slot 0 queued at edge 7 is read at edge 9 and takes the forwarding register's old context instead of
   the initial one. In the block: stop, write ``HASH_SEED``, restart, and send a TX on a handle that lands on the engine
   and slot of the last event before the stop. Its packet number must be 0.

Read on a write edge
   A TX queued at edge 1 is read at edge 3 and writes at edge 6. A second event queued at edge 4 finds the first in the
   update register, so it is issued at edge 6 and read at edge 7. Issuing it at edge 5 would put its read on the write
   edge. In the block: send two events to one idle engine three cycles apart and check both results and the second
   event's latency, which is one cycle longer.

Same-cycle queue writes
   Two events for one engine arrive in one cycle, the one from channel 1 older. Writing channel 0 first inverts them.
   In the block: hold channel 1's head on a starved engine with an event for engine E behind it, accept an event for E
   on channel 0 one cycle later, then release the credit so that both issue in one cycle.

Uninitialized SRAM (R4)
   Ignoring the valid bit reads a word that was never written in the first event's select cycle. In the block: the
   four-state run and gate simulation from all-ones SRAMs, with the first event on every connection.

Results
-------

Both runs were made with ``make -C model`` on 4 threads. The times are the verifiers' own. Generating and compiling
the two verifiers takes about 25 seconds more, and the whole target about 2 minutes.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``qce_events``
     - 1,215,162
     - 5,329,286
     - 54 s
     - no error
   * - ``qce_pipeline``
     - 1,389,155
     - 8,307,954
     - 34 s
     - no error

Mutants
-------

``model/mutants.txt`` lists one edit per line, the model it applies to and the error that the verifier must report.
``make -C model mutants`` applies each edit with ``sed`` and fails when an edit matches nothing or the error is not
reported. All 21 mutants were killed, in 6 minutes 13 seconds on 4 threads.

.. list-table::
   :header-rows: 1

   * - mutant
     - edit
     - reported
   * - ``channel_order``
     - issue by channel, no age wait
     - event processed ahead of an older one
   * - ``apply_undrained``
     - transfer applies without drain
     - event processed ahead of an older one
   * - ``short_reset``
     - ``RESET_MIN`` of 2
     - mask of a sample sent before the reset arrives after it
   * - ``mask_misrouted``
     - mask broadcast to the other engine
     - sent entry without a live sample or mask
   * - ``sample_dropped``
     - east sample register reloaded while ``cph_sample_ready`` is low
     - sent entry without a live sample or mask
   * - ``reset_keeps_masks_live``
     - outstanding masks not marked stale by the reset
     - live mask without its entry
   * - ``credit_lost``
     - no credit return
     - block stops short of draining
   * - ``credit_kept_in_reset``
     - credit return survives the reset
     - credit returned to a full counter
   * - ``credit_unused``
     - issue takes no credit and none returns
     - bus write into a full queue
   * - ``entry_unchecked``
     - TX taken without a free entry
     - TX finds no free pending entry
   * - ``late_mask_after_short_reset``
     - turnaround 12, one buffered event, reset 1, reset-length assertion removed
     - tag reused while its mask is outstanding
   * - ``mask_to_other_entry``
     - a mask goes to the other engine's entry when that one waits
     - mask applied to a sample it does not belong to
   * - ``context_unforwarded``
     - no context forwarding
     - context other than its predecessor left
   * - ``window_unforwarded``
     - no window forwarding
     - window other than its predecessor left
   * - ``forward_kept_by_seed``
     - seed write keeps the forwarding register
     - context other than its predecessor left
   * - ``read_on_write_edge``
     - issue ignores the update register
     - read and write on one edge
   * - ``queue_channel_order``
     - queue writes channel 0 first
     - event issued ahead of an older one
   * - ``reads_three_apart``
     - issue also waits for the select stage
     - queue head waits two cycles
   * - ``valid_before_forward``
     - valid bit checked before the forwarding hit
     - context other than its predecessor left
   * - ``valid_ignored``
     - valid bit ignored in the select
     - read of an undefined SRAM word
   * - ``valid_not_set``
     - write-back leaves the valid bit clear
     - slot at rest differs from the reference

Equivalence and safety proofs
-----------------------------

Two changes to the top's units were made for timing alone. ``qce_cph_if`` lets ``cph_sample_ready`` reach only the
port register and a one-bit copy of the handshake, and the tap grants of ``qce_cph_if`` and ``qce_res_merge`` take
reset copies of their own. Each unit is checked against its revision before those changes (335960a) in a miter under
``tb/formal``, with the engine, cipher and channel inputs left free apart from the rule on the engines' valid below,
and the tap resets tied to the unit's reset, as the top registers them on the same edge. ``make formal`` extracts
the reference units with ``git show`` and runs SymbiYosys with smtbmc and Yices. The equal tasks are unbounded proofs
by k-induction, closed by assertions that keep the two units' registers in step.

A later change registers the result arbiter's room check in ``room_undecided`` and ``room_decided``, which stand at
the arbiter. They are loaded from ``after_pop + granted + decided``, so the beat of every granted slot is counted
whether or not its engine drives it. After a granted slot that carries no beat the count is one too high for a
cycle, and a slot can be refused that 2d8ad09 gives. Both ``res_merge`` miters therefore assume that an engine drives
``engine_valid`` in every slot of its tap grant. The miter against 2d8ad09 leaves the tap reset copies as inputs,
because both units have them. A copy may leave reset before ``rst``, but it is never asserted after the edge that
follows ``rst``, because a copy held alone empties a granted slot too.

Under these rules both proofs hold the room registers to the count of stored and granted beats, and bound stored,
decided and granted beats at ``STORE`` (4) in every reachable state, counting a beat that a tap grant brings without
its arbiter copy. Without the bound the induction step starts from unreachable states of 7 beats, where the 3-bit
sums wrap and the two units differ. The task against 2d8ad09 had no rule on valid before, and at this revision it
ends UNKNOWN, since its induction step breaks the room assertions. As a bounded check it fails at step 6 on
``engine_grant``, and it is kept in that form as ``empty_slot``. In its trace one beat is stored while the channel is
stalled and one slot is decided when a granted slot comes empty. In the next cycle, with another slot decided,
2d8ad09 counts 3 beats and gives a slot, while the new unit counts 4 and gives none.

``res_merge_safe`` checks the new unit alone, with the engines, the channel and the tap reset copies free, and proves
that it never gives a slot without room:

- a slot is decided only while fewer than ``STORE`` beats are stored, granted or decided, counting a beat that a tap
  grant brings without its arbiter copy
- every bus beat finds a free west register, ``stored`` never exceeds ``STORE``, and each entry's valid bit matches
  ``stored``
- the sum loaded into the room registers never exceeds 4, so it does not wrap
- at most one tap grant is set
- a bus beat without ``granted`` comes only in the cycle after a reset edge that a tap reset copy missed, and with
  the copies tied to ``rst``, as in the top, ``bus_valid`` implies ``granted``
- while ``res_ready`` has stayed high since reset, at most one beat is stored and the room check refuses no slot

Its induction holds the room registers to the stored and granted beats, plus one after a granted slot that came
empty and minus one after a beat that the count did not expect, in the cycle before.

.. list-table::
   :header-rows: 1

   * - task
     - checks
     - expected
   * - ``cph_if equal``
     - Every port is equal, sample data and tag while valid. ``idle`` is never early, and late only in the cycle
       after a handshake. On the new unit alone, a stalled sample is held unchanged, and nothing is passed on in the
       cycle after a reset cycle.
     - PASS
   * - ``cph_if zero_turnaround``
     - the same without the rule that no mask comes in its sample's handshake cycle
     - FAIL
   * - ``cph_if idle_exact``
     - ``idle`` equal in every cycle
     - FAIL
   * - ``res_merge equal``
     - with valid in every tap-granted slot, every port and register equal, store data while valid, the room
       registers against the reference's count
     - PASS
   * - ``res_merge late_tap_reset``
     - tap reset copies one stage later than the unit's
     - FAIL
   * - ``res_merge_room equal``
     - against 2d8ad09, with valid in every tap-granted slot and the tap reset copies as above, every port and
       register equal, store data while valid, the room registers against the count, at most 4 beats counted
     - PASS
   * - ``res_merge_room empty_slot``
     - the ports of ``equal`` without the rule on valid, for 10 cycles
     - FAIL
   * - ``res_merge_room loose_threshold``
     - the ports of ``equal`` on a copy that the Makefile makes, whose ``room_decided`` compares with ``STORE``
       instead of ``STORE - 1``
     - FAIL
   * - ``res_merge_safe safe``
     - the properties listed above
     - PASS
   * - ``res_merge_safe top_reset``
     - the same with the tap reset copies tied to ``rst``, and ``bus_valid`` only with ``granted``
     - PASS
   * - ``res_merge_safe reached``
     - covers of a beat into the last free entry, a bus beat without ``granted``, and a refused slot that the
       previous compare of stored, granted and decided beats would give
     - PASS
   * - ``res_merge_safe loose_threshold``
     - the properties without induction, for 10 cycles, on the copy whose ``room_decided`` compares with ``STORE``
     - FAIL
   * - ``res_merge_safe strict_threshold``
     - the same for 6 cycles on a copy whose ``room_decided`` compares with ``STORE - 2``, which refuses a slot on a
       ready channel
     - FAIL

The new ``qce_cph_if`` sets a handed-over tag one cycle after its handshake, so a mask that arrived in the handshake
cycle itself would be dropped, where the reference passes it on. The cipher block registers the sample before it
forms the mask, so the proof assumes the turnaround is at least one cycle. The new ``idle`` also rises one cycle
later after the last handshake. The block's drain flag does not see this, because the sample's engine keeps its
pending entry until the mask has passed the mask input register, two cycles after the handshake at the earliest.
