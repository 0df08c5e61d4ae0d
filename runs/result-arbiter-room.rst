Result arbiter room registers
=============================

The worst path of ``top-route-13`` at global route ran from the west result store's count into row 0's arbiter::

  u_res_merge0.stored -> committed adder -> room -> eligible -> winner -> u_res_merge0.pending
  -34.4 ps at SS, TNS -0.51 ns on 29 endpoints

The arbiter stands at the middle of its row's request pins, about 300 um from the west column. It formed
``committed = stored + decided + granted`` and compared it with the store's four entries in the same cycle in which
it picked a winner, so the count crossed the row and then went through an adder, a compare and the whole arbiter.

The change
----------

Two registers, ``room_undecided`` and ``room_decided``, hold the compare for the next cycle, once for each value of
the next ``decided``, and the arbiter selects one by its own ``decided`` register. They take
``stored - pop + granted + decided``: the beat of this cycle's granted slot is counted as stored whether or not its
engine drives a valid beat. The bus valid itself reaches the west end of the row late in the cycle, after the OR
chain from the east engine, and could not cross back to the arbiter in time. A granted slot without a beat (a
reservation whose mask the engine dropped) makes the count one too high for one cycle, so a slot may then be
refused, but none is given without room. The registers are fixed with the arbiter's own registers during global
placement, so the only leg across the row is the west store's count and the port's pop into them.

The first version registered the compare beside the west store from its next count (0b2adc7). It was proved equal
to the unit before it, but it could not be placed (below). The proofs of the version in the flow, and the reading of
both, are in ``doc/design_review.rst`` (Registered room check) and ``doc/model.rst``.

Placement
---------

Four placements on the engine of ``engine-final-5``:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at placement
     - after the tree
     - worst path
   * - ``top-route-14``
     - room registers in the west column
     - -262.7 ps
     - -239.7 ps
     - ``u_res_merge1.decided`` west to the select gates and back east (398 ps of one wire)
   * - ``top-route-15``
     - as 14, select gates moved to ``decided`` after global placement
     - -306.9 ps
     - n/r
     - ``rst_merge[1]``, placed at x = 494 um, into row 1's arbiter; the arbiter's gates spread along the row
   * - ``top-route-16``
     - room registers at the arbiter, granted counted as stored
     - -299.3 ps
     - n/r
     - ``u_ev_dist.credit[1][0]`` into ``u_engine7/ev1_valid``, 1,400 ps of slew
   * - ``top-route-17``
     - as 16, no buffer removal in the setup repair of placement, stitch and tree
     - -7.4 ps
     - -0.0 ps
     - ``u_engine4`` into ``u_cph_if.engine_grant[0]``

With the registers in the west column the select gates had two inputs there and one at the arbiter, and the placer
kept them in the west column in both runs. ``top-route-16`` failed for another reason. The setup repair at placement
removed 14 buffers, among them every repeater on the 450 um wire from ``load_slew91`` (x = 48 um) to
``u_engine7/ev1_valid`` (x = 500 um), which was then driven by one buffer::

  1   82.2   31.5   39.5  432.1 v load_slew91/Y (BUFx16f_ASAP7_75t_SL)
            1400.9  464.3  896.4 v u_engine7/ev1_valid (qce_engine)
                            -298.5   slack (VIOLATED)

The route stage already kept its buffers for another reason (release-1), and placement, stitch and tree now do the
same.

Global route
------------

.. list-table::
   :header-rows: 1

   * - run
     - setup after the tree
     - setup at global route
     - TNS
     - hold at FF
     - overflow
   * - ``top-route-13``
     - -55.3 ps
     - -34.4 ps
     - -0.513 ns
     - +19.1 ps
     - 0
   * - ``top-route-17``
     - -0.0 ps
     - -6.8 ps
     - -0.012 ns
     - +19.6 ps
     - 0

The arbiter is no longer among the 20 worst paths at global route. The worst is now the west event port into the
distributor's engine select (``ev0_data[123]`` into ``u_ev_dist.entry_engine[0][1]``, -6.8 ps), then a tap grant into
the west store (-2.7 ps) and the cipher port's ready (-1.2 ps).

The route stage of ``top-route-17`` also blocks every engine's reserved M6 tracks across the whole engine
(``route: 6072 M6 blockages over the engines' reserved tracks``).

Detailed route and sign-off
---------------------------

``top-route-17`` routed to 0 violations in about 45 minutes at eight threads (23,938 after the first pass, 62 after
the sixth; ``top-route-13`` had 719 after its sixth). The ECO stage read -37.8 ps at SS on the flow's extraction and
met it with 170 threshold voltage swaps (+5.1 ps SS, +20.2 ps hold at FF, ``top-final-7``). Its whole sign-off run
(``signoff-top-7``) passed 27 checks, among them equivalence, bench, gate simulation, crossings, DRC, LVS, routing and
IR (1.48%), with setup met at +2.3 ps at SS and hold at +19.8 ps at FF in both modes::

  SIGNOFF FAIL qce_top (not signed off): 27 passed; failed: slack, clocks, levels; open: electrical, record
  fail pending/*: nothing fails under the pending row qce_top:slack: remove the row
  fail slew/func/TT: 82.337 ps (at most 60), u_cph_if.pending[0][2]$_SDFF_PP0_/CLK; 3 of 3003 pins over
  fail slew/func/SS: 1 pins over; worst wire6965/A 0.3277 ns (at most 0.32)
  fail qce_engine: build/signoff/qce_engine/report.json says PASS, but changed since: rtl/qce_res_merge.sv

- ``slack`` failed only on its stale pending row, which is removed.
- ``clocks``: the tree builder made a leaf net of register tap 2 that spans 105 um, from
  ``u_res_merge1.room_decided`` (x = 319 um) to ``u_cph_if.pending[0][2]`` (x = 424 um), 69 um from its driver
  at x = 355 um. The tree stage now moves a register more than 30 um from its leaf driver to the nearest leaf
  driver of the same tap's tree, or gives it a leaf buffer of its own on the branch above when none is that near.
  On ``top-route-17``'s tree the step moves 7 registers and buffers 5.
- ``electrical``: one repeater input at the end of a 218 um wire from ``wire6966`` (BUFx12f, RVT). The ECO stage
  now swaps the driver of a pin within 10 ps of the limit to a faster threshold voltage when hold keeps 3 ps.
- ``levels``: the engine's sign-off run (``signoff-engine-12``) predates the last change to ``qce_res_merge``,
  which its bench reads, so it was run again and passes (``signoff-engine-13``).

Both fixes go into ``top-route-18``, from the tree stage of ``top-route-17``.

Tree and ECO fixes
------------------

``top-route-18`` ran in a second build folder, copied from the main one after ``top-route-17``'s scan stitch, from
the tree stage on. The tree stage moved 7 registers to a nearer leaf driver and gave 5 a leaf buffer of their own
(``cts: 7 registers moved to a nearer leaf driver, 5 took a leaf buffer of their own``). Global route read -6.8 ps
(TNS -9.4 ps) with +20.1 ps of hold at FF and 0 overflow, and the detailed route ended at 0 violations after 13
passes. The ECO stage read -22.9 ps on the flow's extraction, met it with 158 swaps (+4.6 ps), and found no pin
within 10 ps of the slew limit. Its first run stopped at ``unset_max_transition``, which OpenSTA does not have.

A sign-off run of the timing checks alone on ``top-final-8`` (``--only parasitics,slack,clocks,electrical``):

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff-top-7``
     - ``top-final-8``
   * - setup at SS
     - +2.3 ps
     - +1.8 ps
   * - hold at FF
     - +19.8 ps
     - +19.1 ps
   * - worst clock pin slew at TT (limit 60 ps)
     - 82.3 ps, 3 pins over
     - 24.4 ps
   * - pins over the 0.32 ns slew limit
     - 1
     - 0
   * - clock trunk wire in the top (layout check)
     - 50.0 um
     - 55.4 um

Both checks failed there only on their pending rows, which no longer had a miss.

A whole sign-off run of ``top-final-8`` with ``--record`` was started; when the session ended it had passed every
check it had reached (among them slack, clocks, electrical, LVS, IR and routing) and was still in DRC, so it is not
counted. The project's flat timing and scan shift simulation pass on its files.
