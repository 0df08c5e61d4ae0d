The encoder, the queues and the transmit searches
=================================================

Runs ``engine-place-5`` to ``engine-place-10``, each the engine from synthesis through placement and setup repair at
the slow corner (scan flops, clock gates, 5% OCV, 33 ps uncertainty, ideal clocks), and ``engine-cts-1`` and
``engine-cts-2`` after the clock tree. After ``engine-update-stage.rst`` the engine still missed by 372 ps, on paths
that no flow setting could mend.

Cause
-----

``engine-place-5`` (six scan chains, RTL otherwise as before) gave this worst path, from the encoder's frame state
through its whole second stage into the result queue::

    Startpoint: u_ctx.u_ack.header_sent$_SDFFE_PP0P_
    Endpoint: u_out.data[0][67]$_DFFE_PP_
      233.4 v _60156_/Y (BUFx3_ASAP7_75t_SL)       group select fanned out to 132 rank compares
      603.3 ^ _63282_/Y (INVx3_ASAP7_75t_SL)       octet chosen
      852.6 v _63416_/Y (BUFx3_ASAP7_75t_SL)       edge found inside the octet
     1288.7 v _63770_/Y (AO21x2_ASAP7_75t_SL)      gap values and the frame's byte count
     1421.8 ^ u_out.data[0][67]$_DFFE_PP_/D        header beat, queue select
                -371.9   slack (VIOLATED)

The encoder's prefix sum (-180 ps) and its rotation (-68 ps) missed as well, and so did the input queue's pin path
(-103 ps), the transmit unit's entry search (-68 ps) and the context pipeline's low offset sum (-57 ps). The latency
is 12 cycles for every result kind, the limit, so none of them could take a stage unless another was saved.

Fixes
-----

- The encoder chooses the octet of each edge a cycle ahead into a select register, and the scan stage's first cycle
  only chooses. That costs a frame's header one cycle, and the result queue wins it back: in that first cycle the
  encoder promises the header, and the queue asks for the row bus at once instead of when the header arrives. The grant
  comes two cycles after a request, so the header is always queued by then (``doc/engine.rst``, ordered results).
- The prefix sum is split, three doublings before the scan register and the rest after it. The search uses a
  registered prefix from the second cycle on and counts saturated at 4 in the first. The header is held once the last
  group is sized, and the next group no longer depends on the output's ready or on ``snap_move``.
- The rotation is written as four levels of 4:1 selects.
- The result queue's first free entry takes the pushed beat every cycle, and an ordered beat takes the queue's single
  write port ahead of a masked beat, so the encoder's ready, scan-done and clock-gate enables never wait for the
  pending table's lookup.
- The input queue lands each bus in a port register with no logic ahead of it and moves both events into the six
  entries in the next cycle, with one-hot pointers. The transmit unit's searches are one-hot prefix trees, and the
  next sample is looked up a cycle ahead. The context pipeline's low sums are 8 bits wide, and its admission carries
  come from a tree.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ps)
     - TNS (ps)
     - worst families
   * - engine-place-5
     - six scan chains, encoder as before
     - -357
     - -81,418
     - encoder into the queue, prefix, queue pins
   * - engine-place-6
     - select register, header promise, queue entry write
     - -62.7
     - -13,280
     - queue pins -63, select -39, queue data -35
   * - engine-place-7
     - registered prefix, registered range count
     - -62.3
     - -18,993
     - queue pins -62, select -47 (mask lookup through the output's ready)
   * - engine-place-8
     - header held, three doublings ahead
     - -77.8
     - -22,564
     - queue pins -78, masked beat -67, sample -53, select -46 (through ``snap_move``)
   * - engine-place-9
     - queue, transmit and context changes on top of place-8
     - -4.2
     - -6
     - three encoder endpoints
   * - engine-place-10
     - place-9 with ``next_group`` free of ``snap_move``
     - -3.5
     - -5.5
     - encoder select
   * - engine-cts-1
     - place-10 after the tree and hold repair
     - -133.0
     - -226
     - the scan register's clock-gate enable through the mask lookup
   * - engine-cts-2
     - ordered beats ahead of masked beats
     - see `runs.rst`
     -
     -

``engine-cts-1`` showed a kind of path that placement cannot: the clock gate of the encoder's scan register sits near
the root of the tree, 170 ps ahead of the launching flop's clock, and its enable reached it through the output's
ready and the pending table's lookup (-133 ps, with 78 ps of gate setup). Giving ordered beats the queue's write port
first took the mask logic out of that ready. A masked beat that loses its reserved slot this way waits in its pending
entry and asks for the bus like any other result.

The bench passed after each change. The workload figure moved from 1,990.5 to 1,986.6 events per 1,000 cycles with
the select register (a frame stays a cycle longer in the scan stage) and to 1,994 once ordered beats went first. The
latency stayed at 12 cycles for every kind.

Not checked here: the fast corner before the tree, routed parasitics and shift mode. ``engine-place-9`` was built in
a separate clone with the same flow.
