Engine internals
================

An engine (``qce_engine``) is built from an input side, the context pipeline, and an output side. The input queue
(``qce_eng_inq``), the transmit unit (``qce_eng_tx``) and the result output (``qce_eng_out``) own every partition port
but ``clk``, ``rst_n`` and the scan ports. The context pipeline (``qce_eng_ctx``) holds the six SRAMs, the valid bits and
the forwarding register, and instantiates the window update (``qce_eng_win``), the impairment generator
(``qce_eng_imp``) and the ACK encoder (``qce_eng_ack``). The sizing parameter ``ACK_RANGES_PER_CYCLE`` is a
``localparam`` of ``qce_engine`` passed down to the encoder.

All signals below are in the ``clk`` domain and active high. ``rst`` is the engine's synchronous reset.

Issue: queue to pipeline
------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - width
     - description
   * - ``issue_valid``
     - inq
     - 1
     - an event is at the head of the queue
   * - ``issue_event``
     - inq
     - 128
     - the event as accepted at the west port
   * - ``issue_take``
     - ctx
     - 1
     - the pipeline takes the head event in this cycle; the queue pops it and returns a credit

``issue_take`` may depend on ``issue_valid`` and ``issue_event`` but never the other way round.

Transmit: pipeline to transmit unit
-----------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - width
     - description
   * - ``tx_free``
     - tx
     - 5
     - free pending entries, 0 to 22; counts an entry as used from the cycle ``txp_valid`` is seen
   * - ``txp_valid``
     - ctx
     - 1
     - an admitted TX leaves the update stage
   * - ``txp_beat``
     - ctx
     - 128
     - its TX_PACKET beat before protection, which is also the sample

The pipeline counts admitted TX events that it has issued but not yet delivered on ``txp_valid`` and issues a TX only
while ``tx_free`` is larger than that count, so ``txp_valid`` always finds a free entry. ``txp_valid`` is driven from
the update stage's register, and the transmit unit writes the pending entry and the sample register in that cycle.

Ordered results: pipeline to output
-----------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - width
     - description
   * - ``ord_valid``
     - ctx
     - 1
     - a beat of an ordered result (every kind but TX_PACKET) is offered
   * - ``ord_data``
     - ctx
     - 128
     - the beat
   * - ``ord_kind``
     - ctx
     - 3
     - its kind
   * - ``ord_last``
     - ctx
     - 1
     - the last beat of the result
   * - ``ord_ready``
     - out
     - 1
     - the output takes the beat into its result register at the end of this cycle
   * - ``ord_promise``
     - ctx
     - 1
     - the header of a frame will be offered in the next cycle
   * - ``ord_promise_last``
     - ctx
     - 1
     - that header is also the frame's last beat

The encoder's scan stage chooses, a cycle ahead, the octet that holds each edge of the next group, so a frame's first
beat is offered in the scan stage's second cycle, while a status beat is offered in the first. A frame with more than
``ACK_RANGES_PER_CYCLE`` ranges sizes one further group a cycle, and its header is offered in the cycle that sizes the
last group. The encoder promises the header one cycle ahead, in the first scan cycle or in the cycle that sizes the
group before the last, unless range beats of an earlier frame are still to be sent. If the output's queue is sure to
have room, no masked beat takes the head in that cycle and no waiting masked result has its turn, the output asks for
the row bus at once and holds ``ord_ready`` high in the next cycle, when no mask may enter. The grant returns two
cycles after the request at the earliest, so the beat is always queued by then, and the extra stage costs no latency.
A refused promise leaves the beat to ask for the bus when it is queued, one cycle later. The beat is captured directly
by the output's result register, which is the partition port register. ``ord_ready`` never depends on ``ord_valid``.

The promise is proved by induction for every input sequence (``make formal``, task ``ack_promise_promise`` in
``tb/formal``). The proof runs on ``qce_eng_ack`` alone with ``ACK_RANGES_PER_CYCLE`` at 2. Its inputs are free, but
the range limit holds while the encoder is busy, because a transfer to the core waits for it to drain, and
``ord_ready`` is high in the cycle after a promise that the output took. It shows that no beat is offered in a
promise cycle and that the next cycle offers a frame's header as a first beat, with ``ord_last`` as promised. The
octet counts, the edge positions and the two-byte flags of the range values are free in the proof, since the promise
depends only on the range count and the handshakes. Two altered copies of the encoder must fail it: one that promises
while an earlier frame's range beats are still to be sent, and one that promises a long frame's header two groups
ahead. Note that with ``ACK_RANGES_PER_CYCLE`` at 4 the first-cycle promise is also given to frames of more than
four ranges, because it uses counts saturated at eight edges, so the rule holds only for the sizing in use and must be
proved again when the parameter changes.

Configuration and state
-----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - width
     - description
   * - ``cfg_impair_k``
     - engine ports
     - 5
     - withheld packets in every 16
   * - ``cfg_impair_restart``
     - engine ports
     - 1
     - one-cycle pulse: restart the impairment generator with ``cfg_impair_k``
   * - ``cfg_ack_every``
     - engine ports
     - 4
     - received packets per ACK frame
   * - ``cfg_range_limit``
     - engine ports
     - 6
     - ranges per ACK frame
   * - ``cfg_init_cwnd``
     - engine ports
     - 24
     - initial congestion window
   * - ``cfg_valid_clear``
     - engine ports
     - 1
     - one-cycle pulse: clear every valid bit
   * - ``ctx_idle``
     - ctx
     - 1
     - no event in the pipeline, the encoder and its snapshot registers
