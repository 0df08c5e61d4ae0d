Top-level internals
===================

The top holds the event distribution (``qce_ev_dist``), the result merge (``qce_res_merge``), the cipher interface
(``qce_cph_if``), the register file (``qce_regs``) and the eight engines. This note fixes the interface between
``qce_regs`` and the rest of the core, since that interface carries every crossing between ``pclk`` and ``clk``.

Register file to core
---------------------

``qce_regs`` has the APB ports of ``qce_top`` on its ``pclk`` side. Its ``clk`` side is below. ``core_rst`` is the
core reset after the synchronizer and one fan-out register (active high, synchronous).

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - width
     - description
   * - ``cfg_run``
     - out
     - 1
     - ``CTRL.run`` as last transferred
   * - ``cfg_hash_seed``
     - out
     - 11
     - ``HASH_SEED`` as last transferred
   * - ``cfg_impair_k``
     - out
     - 5
     - ``IMPAIR_K`` as last transferred
   * - ``cfg_ack_every``
     - out
     - 4
     - ``ACK_EVERY`` as last transferred
   * - ``cfg_range_limit``
     - out
     - 6
     - ``ACK_RANGE_LIMIT`` as last transferred
   * - ``cfg_init_cwnd``
     - out
     - 24
     - ``INIT_CWND`` as last transferred
   * - ``cfg_apply``
     - out
     - 1
     - one-cycle pulse in the cycle in which the values above change
   * - ``cfg_seed_written``
     - out
     - 1
     - with ``cfg_apply``: clear every valid bit
   * - ``cfg_k_written``
     - out
     - 1
     - with ``cfg_apply``: restart every impairment generator
   * - ``cfg_loaded``
     - out
     - 1
     - 0 from the core reset until the first ``cfg_apply`` after it
   * - ``xfer_pending``
     - out
     - 1
     - a transfer is waiting: the core stops accepting events and drains
   * - ``core_drained``
     - in
     - 1
     - input buffers, queues, pipelines, encoders, pending entries and result registers are all empty
   * - ``count_events``
     - in
     - 2
     - events accepted at the west port in this cycle, 0 to 2
   * - ``count_results``
     - in
     - 2
     - result beats accepted at the west port in this cycle, 0 to 2
   * - ``count_mask_drops``
     - in
     - 1
     - a mask was dropped in this cycle

The values out are stable between ``cfg_apply`` pulses. After the core reset they hold the reset values of the
registers until the first transfer.

Transfer
--------

The ``pclk`` side keeps the register file. An accepted write, or the end of either reset once the ``pclk`` side sees
the core out of reset, starts a transfer. The ``pclk`` side holds the values and raises a request level, which crosses
through ``qce_sync``. The ``clk`` side then raises ``xfer_pending``. ``qce_ev_dist`` stops accepting events while
``xfer_pending`` is high or ``cfg_loaded`` is 0 or ``cfg_run`` is 0. ``core_drained`` is registered once in
``qce_regs``. Once that register shows it high for a cycle after ``xfer_pending`` rose, the ``clk`` side captures the values, pulses ``cfg_apply`` and raises its
acknowledge level, which crosses back. The ``pclk`` side drops the request, the ``clk`` side drops the acknowledge, and
the transfer ends when the ``pclk`` side sees the acknowledge low. The handshake is four-phase on levels, so a reset of
either side alone returns both levels to 0 without a false transfer.

Counter values cross the other way by the same kind of handshake, as snapshots that the ``pclk`` side requests
continuously.

Core reset fan-out
------------------

The synchronized core reset reaches about 2,000 of the top's registers and the eight engine pins. Driven from the
synchronizer alone, it had to cross the die in one cycle, and it was the worst path of the first placements (-844 ps to
the register file, ``top-place-19``). After the synchronizer, each unit therefore takes its own registered copy:
``qce_ev_dist``, each ``qce_res_merge``, ``qce_cph_if``, ``qce_regs`` with the top's counters, and each engine. The bus
tap grants of each engine stand beside its data pins, far from their units, so they take copies of their own too
(``sample_tap_rst[e]`` and ``result_tap_rst[e]`` for engine ``e``). Every copy is one stage deep, so all units and tap
grants still leave reset in the same cycle, one cycle later than with the synchronizer alone. The top's units enter and
leave reset three ``clk`` edges after ``rst_n`` changes, and the engines, which register their ``rst_n`` pin, four. The
minimum length of ``rst_n`` already counts this stage.

Sample bus grants
-----------------

The sample arbiter in ``qce_cph_if`` keeps its grant register beside it, in the east end column, and a copy of each
grant bit stands beside that engine's tap. Both take the same winner and leave reset on the same edge, so they agree in
every cycle. The copy gates the engine's sample onto the bus and drives the engine's grant pin, so the gate path no
longer runs from the east end to the tap and back.

Result bus order
----------------

Each row's result bus is an OR of the four engines' gated result registers, and synthesis maps it as a chain of
AND-OR gates in the order that the RTL gives. The chain must end beside the row's west output registers, so
``qce_res_merge`` ORs from the east engine to the west one. Taken west to east, the gate that joined the east engines
was placed between them, and the west engine's beat ran east to it and back, 74 ps over the cycle at SS on release-1's
routed top (``runs/release-2.rst``). The sample bus in ``qce_cph_if`` runs west to east, towards its east registers.
