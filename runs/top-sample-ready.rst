Cipher port fanout and sample arbiter at global route
=====================================================

On engine-final-8's views the top missed setup at global route (``top-route-20``, -126.2 ps before repair and
-48.7 ps after it, TNS -4.8 ns). Read again on its tree database, two kinds of paths failed before repair::

  -126.2  u_engine4/smp_request -> u_cph_if.engine_grant[0]   (4 of the 8 sample grants, -58.6 to -126.2 ps)
   -49.7  cph_sample_ready      -> u_cph_if.cph_sample_data[88]

The ready reaches the port registers through four select gates of about 136 loads each. Under those gates
synthesis and the earlier repairs had stacked three to seven buffers (``rebuffer*``, ``clone*``), which took 131 ps
of the 254 ps left from the pin at SS. Three more repair buffers stood between the port buffer and the gates (62 ps).
The registers themselves stand by the east pins, and the capture clock is 77 ps earlier than the reference
register's late arrival, most of it the 5% derate. The sample arbiter's registers had been pulled east to x = 430 um
by the port registers, so a request from a west engine crossed 300 um of spine and its grant came back as far, through
four repeaters each way.

We changed two flow scripts and no RTL:

- The route stage replaces the buffers under each such select gate, before the global route, with a root buffer
  beside the gate and a leaf buffer at the centre of each 16 loads, and keeps them dont_touch through the repairs.
  The port buffer drives the cone's gates directly.
- The placement fixes the arbiter's request counts, grants and pointer (51 registers) at the middle of the engines'
  request pins (x = 334.4 um) during global placement, on the spine's middle line. The path from ``taken`` to the far
  tap grant keeps its length, since the arbiter stands between the two.

The run (``top-gr-21``) went from placement through the tree with make, and through the route stage's global route
and its repairs in a scratch copy of the stage, which stops before detailed routing. The tree under the select gate now takes 58 ps.

.. list-table::
   :header-rows: 1

   * - at SS unless noted
     - top-route-20
     - top-gr-21
   * - tree, after repair
     - -45.9 ps, TNS -1.9 ns
     - -13.8 ps, TNS -0.19 ns
   * - global route, before repair
     - -126.2 ps, TNS -9.9 ns
     - -96.6 ps, TNS -12.7 ns
   * - global route, after repair
     - -48.7 ps, TNS -4.8 ns
     - -13.7 ps, TNS -0.08 ns
   * - worst ready path after repair
     - -48.7 ps
     - -0.5 ps
   * - worst sample grant after repair
     - not reported
     - +0.7 ps
   * - setup at FF after repair
     - not reported
     - +134.6 ps
   * - hold after repair, SS and FF
     - not reached
     - +37.2 ps, +13.0 ps
   * - overflow
     - not reached
     - 0

The worst paths after repair are now on the west edge, from ``res0_ready`` into ``u_res_merge0.room_decided``
(-13.7 ps) and from ``ev0_valid`` into the event buffer's entry registers (-8.1 ps), 16 of the 30 worst endpoints
between them. Neither was read in ``top-route-20`` after repair. Hold repair at global route left its 25 ps margin
unmet (RSZ-0064, 13.0 ps at FF). The route stage's detailed route, the later stages and sign-off were not run. The
port skew of the cipher registers was not measured, and no useful skew was used.
