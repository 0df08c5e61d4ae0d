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
