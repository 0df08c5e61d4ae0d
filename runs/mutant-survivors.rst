Surviving mutants and the own checks' faults
============================================

The whole runs ``signoff-top-6`` and ``signoff-engine-11`` caught 96.7% of the top's draw (90% of its control draw)
and 100% of the engine's (95% of its control draw). Four mutants survived. Each was worked through against the RTL to
find the test that would see it, and none changes a port or a result in any state that the design can reach, so no
test was added and the draw stays as it is.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port sees it
   * - top 1, all draw
     - ``qce_eng_ctx.sv:334``, the saturation constant of ``ack_count`` 15 becomes 13 (``u_engine3``)
     - The count reaches 15 only on an ACK-due RX, which either sends a frame (count 0) or sets ``ack_pending``. With
       ``ack_pending`` set the RX is due whatever the count, and only a frame clears it, which zeroes the count in
       both designs. ``ack_count`` is in no result, and ``cfg_ack_every`` is 4 bits wide, so this holds for every
       setting.
   * - top 97, control draw
     - ``qce_eng_tx.sv:325`` (293 before the ordered sample FIFO), ``smp_tag == mask_entry_q`` stuck at 0 (``u_engine6``)
     - ``qce_cph_if`` passes a mask on only if its tag was handed over, which happens at the port's handshake. The mask
       reaches the engine's mask register at least two cycles later, when the engine knows that the sample has left,
       so ``in_sample_register`` is 0 for every live mask.
   * - top 105, control draw
     - ``qce_eng_ctx.sv:688``, ``s_valid`` stuck at 1 as the load condition of ``u_stream_id``
     - ``s_event`` loads only on ``a_done`` and ``s_valid`` rises in the next cycle, so the register loads the same
       value, and ``txp_beat`` is read only while ``txp_valid`` is high.
   * - engine 97, control draw
     - ``qce_eng_ack.sv:561``, ``active && scan_frame`` stuck at 1 (``pack_buffer``)
     - Whenever ``range_valid`` is set, so are ``scan_valid``, ``select_ready`` and ``scan_frame``. With the condition
       false the combined value equals ``pack_buffer``, so the register holds. A k-induction proof of this is in
       ``runs/bench-and-mutants.rst``.

Each of the three top survivors was also run through all twelve bench runs with the mutant in place
(``so_top/mutants/runs``), and every run passed. The catch rates after the bench was read for these cases are the
same: 96.7% and 90% at the top, 100% and 95% in the engine.

The repaired engine
-------------------

``signoff-engine-15`` drew the engine's mutants again on the repaired RTL. The run passes its limits, and two
mutants survive, both in ``qce_eng_tx``:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - reading of the RTL
   * - engine 12, all draw
     - ``qce_eng_tx.sv:387``, ``rst`` stuck at 0 in ``rst ? '0 : mask_data_q``
     - An entry's mask register then takes the mask input register's value in reset instead of zero. A mask register
       is read only for an entry whose mask has arrived, and the arrival writes it first, so the reset value does not
       reach a result.
   * - engine 31, all draw
     - ``qce_eng_tx.sv:374``, ``wait_take`` stuck at 0 in ``tx_free``
     - The free count offered to issue is one lower in a cycle in which a waiting masked result enters the result
       queue. A transmit that needed exactly that entry issues a cycle later. Masked results wait only while the
       result channel is the limit, so the delay moves no result and changes no rate that the bench measures.

Neither reading was run through the bench with the mutant in place, and neither has a test yet. The second is a
one-cycle delay, which only a cycle-exact trace of issue under a stalled channel could show.

The own checks' faults
----------------------

Each own script now has a ``[[fault]]`` in the sign-off configurations: a bad input made at run time from committed
inputs (``tests/cases/``), and the line that the script must print. Three need no build (the SLVT share and two
layout cases on a small generated block) and run in every whole run; the others run with ``--release``. Each was run
once by hand and failed with its line:

.. list-table::
   :header-rows: 1

   * - fault
     - damage
     - line printed
   * - ``slvt_share_over_limit``
     - two inverters of ``tests/cases/slvt_share.v`` made SLVT
     - ``MISS slvt_share: slvt_case: 40.00% SLVT is over 35%``
   * - ``layout_trunk_below_layers``
     - a trunk wire on M4
     - ``MISS clock_trunk_wire: qce_engine: clk has 13.900 um of trunk wire outside M5/M6 beyond pin access``
   * - ``layout_signal_on_reserved_track``
     - a signal wire on a reserved M6 track
     - ``MISS reserved_track_shapes: qce_engine: data_in has a M6 wire on a reserved track``
   * - ``top_checks_rst_n_unbounded``
     - the ``rst_n`` bound deleted from the SDC
     - ``CHECK FAILED: input port rst_n has no input delay``
   * - ``flat_timing_engine_unread``
     - the engine's module renamed
     - ``MISS flat_timing: u_engine0 is a black box, not the engine's netlist``
   * - ``scan_shift_chain_head``
     - chain 0 started at ``scan_in[1]``
     - ``scan_shift: FAIL chain 0 starts at scan_in[1], not at scan_in[0]``
   * - ``four_state_pready_open``
     - the ``pready`` port buffer's input left open
     - ``four_state: pready unknown in 773 of 773 samples``
   * - ``engine_checks_config_unbounded``
     - the ``cfg_*`` and ``sts_*`` port budgets dropped
     - ``CHECK FAILED: check_setup: Warning: There are 41 input ports missing set_input_delay.``
   * - ``floorplan_turned_sram``
     - the first SRAM turned to R180
     - ``CHECK FAILED: ... has orientation R180, not R0 or MY``

Not run: a ``--release`` sign-off run with these entries. Two ``says`` lines hold counts (41 ports, 13.900 um) that
change if the ports or the case change, and a damage step that no longer matches its text leaves the command passing,
which sign-off then reports as a fault not caught.
