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
     - reading of the RTL and what covers it
   * - engine 12, all draw
     - ``qce_eng_tx.sv:387``, ``rst`` stuck at 0 in ``rst ? '0 : mask_data_q``
     - An entry's mask register then takes the mask input register's value in reset instead of zero. The mask
       registers are read only through the head of the masked order, and an entry joins that order in the cycle in
       which its mask is stored, so the reset value reaches no output. ``tb/formal/eng_tx_mask_reset.sby`` states
       this as port equivalence of the unit and the mutated copy, but the proof is still undecided, so this survivor
       has no finished check.
   * - engine 31, all draw
     - ``qce_eng_tx.sv:374``, ``wait_take`` stuck at 0 in ``tx_free``
     - The free count offered to issue is one lower in a cycle in which a waiting masked result enters the result
       queue. When that entry is the last one free, the transmit at the head of the engine issues one cycle later, or
       two when the SRAM port is taken in the next cycle. Masked results also wait on a ready channel, behind the
       engine's own ordered results, so the lost cycles lower the engine rate. The ``engine_rate`` run now measures
       that case.

The first mutant should be equivalent at the ports, and the miter is meant to show it. It holds reset for two
cycles, well inside the 48 of the interface, lets it rise again in any later cycle and leaves every other input free.
Both units start from the same state but for their mask registers. Two tasks were run, each as ``make -C tb/formal`` runs it:

.. list-table::
   :header-rows: 1

   * - task
     - units
     - engine
     - result
   * - ``equal``
     - ``qce_eng_tx`` and the mutated copy
     - abc pdr
     - undecided, stopped after 40 min with 3 of the 11 port comparisons proved (``tx_free``, ``mask_seen``,
       ``idle``); the task now has a 2 h time-out, after which ``make formal`` fails
   * - ``order_kept``
     - both with the masked order leaving reset on entry 0, so that a mask register is read before any store
     - abc bmc3
     - FAIL at step 6 on ``masked_beat``, as required

A reset shorter than the rule is no bad input for this mutant, because two cycles already clear the order. A run
without any reset did fail, but through the order heads and the sample register rather than the mask registers, so
it shows nothing about this mutant and is not kept. A k-induction of the same miter (smtbmc z3, depth 4) with the
equality of every other register and of the mask registers of the masked order written out as invariants was also
tried outside the repository. Its base case passed, but the induction failed on the equality of the order rings,
which the miter reads as memories through hierarchical names, so it decided nothing either. The same doubt applies
to the miter's start-state ties on the rings, which matter only before the first reset.

The second mutant only moves timing that the interface leaves free, except for the rate. The new case in
``engine_rate`` runs transmits with 5% ACKRX on the 256 connections of engine 0 in turn, both channels offering in
every cycle, both result channels ready, and masks back 31 and 30 cycles after their samples in turn. An entry is free
once the result queue has taken its masked result, so the engine must take one event every two cycles, less one
event at each end of the window. Each run below used the bench built with Verilator, once on the RTL and once on a
copy of it with the mutant applied by hand:

.. list-table::
   :header-rows: 1

   * - seed
     - RTL, events in 4,000 cycles
     - mutant
   * - 14 (the bench's run)
     - 2,000
     - 1,994, ``BENCH FAIL``
   * - 1 to 5
     - 2,000 each
     - 1,988 to 1,992, ``BENCH FAIL`` each

The failing line on the mutant, seed 14::

    BENCH FAIL [24792] engine_rate: transmits with waiting masked results on engine 0, 1994 events in 4000 cycles, under one every two cycles

With the mutant in place the other eleven runs still pass. ``signoff run signoff/qce_engine.toml --only bench``
passes with the new case (15 of 15 items), but the twelve runs
now take 41 s in all, 1 s over the bench's budget. Not run: the whole mutant check, so the draw has not been
repeated on this bench.

The draw of 22 pending entries
------------------------------

CI's run on 0712639 (``ci-42``) drew a new set of mutants from the RTL with 22 pending entries and caught 93.3% of
the top's draw (90% of its control draw). Four survived:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - ``qce_eng_tx.sv:328``, the compare of the sample register's tag stuck at 0
     - ``qce_cph_if`` passes a mask to an engine only after that tag's sample was handed over at the port and before
       its first mask, so the entry is always waiting and never in the sample register
   * - ``qce_eng_tx.sv:322``, the waiting term of one entry stuck at 1
     - the same filter in ``qce_cph_if``
   * - ``qce_eng_ctx.sv:334``, the saturated received count 15 read as 13
     - a count of 15 is at or above every ACK_EVERY (1 to 15), so an ACK is already due whatever the count is
   * - bit 46 of a stored event stuck at 1 in one engine's input queue
     - bit 46 belongs to no field, and the context pipeline keeps only bits 127 to 48

Each was applied by hand to a copy of the RTL in all eight engines and run through the bench, which passed. A probe
over the old bench counted 48,977 masks that reached an engine, none of them for an entry out of the waiting state,
and 1,688 received packets that met a count of 15, all with an ACK already due. The bench was still widened where
these mutants pointed (bce43bd, 3c404a1): the dropped-mask cases now use all 22 entries, with each engine holding one
sample in its sample register and two entries waiting for it while every tag gets a mask, and random events carry
random values in the bits that their type leaves unused. The second change was seen to fail on an RTL copy that read
one such bit of a received packet as its ACK request. No RTL copy was found on which the first one fails, since the
filter in ``qce_cph_if`` stands in front of every such fault.

From 3c404a1 on, the coverage build of the ``random_start,registers`` run (seed 8) fails the bench's check that
``pready`` stays low while ``presetn`` is asserted, while the plain bench run of the same test passes (``ci-43``; the
coverage check passed at bce43bd). Its cause was not read, and it stands in signoff/pending.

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
