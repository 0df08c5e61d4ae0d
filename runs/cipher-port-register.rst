Cipher port register and tap grant resets
=========================================

Sign-off of the routed top missed setup behind the cipher port's ready (``signoff-top-6``)::

  fail setup/func/SS: -0.020143 ns (at least 0), cph_sample_ready to u_cph_if.store_tag[2][6]$_DFFE_PP_/D;
    4 of 5008 endpoints miss, by 0.04578 ns in all

``cph_sample_ready`` arrives 720 ps into the 1,111 ps cycle. In ``qce_cph_if`` it became ``pop``, which selected the
next value of all three 137-bit store entries, the stored count and the 256-bit handed-over vector: 669 registers
behind a buffer tree. Every cell on the path was SLVT already, and the ECO's swaps could not close it. The top with the
drain flag fix also read -29.2 ps from ``rst_merge[0]`` into ``u_res_merge0.tap_grant[3]`` (``top-final-6``), since
the tap grant now stands beside engine 3's pins and its reset copy a row away.

The change
----------

- A port register (``cph_sample_valid``, ``cph_sample_data``, ``cph_sample_tag``) drives the port. It and ``taken``,
  the registered handshake, are the only registers that the ready reaches in its cycle. Their next values for a pop
  and for a hold are formed from registers and the bus, and the ready selects last.
- The store shifts the handed-over sample out an edge later, by ``taken``, and the handed-over bit is set from it.
  A mask reaches the port at the earliest in the cycle after its handshake, and the mask input register takes it on
  the edge that sets the bit.
- Each bus tap grant takes its own copy of the synchronized core reset (``sample_tap_rst``, ``result_tap_rst``),
  registered in the same cycle as its unit's copy, so that the tap grant and the arbiter's grant leave reset together.

Counted in the synthesized netlist, the ready's cone fell from 2,091 gates and 669 registers to 475 gates and 138
registers. The top grew from 16,460 to 16,570 cells and from 2,976 to 2,999 flops. The bench passed with 1,994
events per 1,000 cycles and 12 cycles of latency for every kind, coverage stayed at 100% of lines and branches, and
the mutants at 96.7% and 90%. The Murphi models passed (``make model``: 1,215,162 and 1,389,155 states). The
independent reading and its proofs are in ``doc/design_review.rst`` (C1 to C4) and ``doc/model.rst``.

Placement
---------

The first placement with the new unit missed by 553 ps (``top-place-32``): the west result store's count logic, the
``committed`` adder of row 1's arbiter, stood in the east end column, so ``u_res_merge1.stored`` crossed the die and
came back (legalized wire length 1.02e6 um against 0.82e6 um before). The port register had left the east port
region, which held the store entries by name. Moving the tap reset copies after global placement instead of fixing
them during it changed nothing (``top-place-33``, -727 ps before repair). Placements that crossed the changes:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - grid
     - east region
     - legalized wire length
     - setup after repair
   * - ``top-place-32``, ``-33``
     - new unit, tap resets
     - new
     - store only
     - 1.02e6 um
     - -552.6 ps
   * - ``top-place-36``
     - before the change
     - new
     - store only
     - 0.82e6 um
     - -43.3 ps
   * - ``top-place-37``
     - tap resets only
     - new
     - store only
     - 0.83e6 um
     - +0.1 ps
   * - ``top-place-34``
     - new unit, tap resets
     - new
     - store and port register
     - detailed placement failed on 4 repeaters within 100 um
     - not reached
   * - ``top-place-38``
     - new unit, tap resets
     - before the change
     - store and port register
     - detailed placement failed on 4 repeaters within 100 um
     - not reached
   * - ``top-place-35``
     - new unit, tap resets
     - new
     - store and port register
     - 0.83e6 um
     - -22.4 ps

The port register joins the east region, and detailed placement searches 300 um in the place, stitch, tree and route
stages, since repeaters over the engines found no site within 100 um.

Results
-------

``top-route-13`` is the top with the new unit, the tap reset copies, the wider M8 and M9 straps of
``runs/top-grid-ir.rst``, the scan enable released for the route stage's repair and 25 ps of hold margin, in the main
build folder at eight threads. It was placed, clocked and routed with the views' derate at 1 (see
``runs/engine-views-derate.rst``)::

  cts slow: setup WNS -55.3 TNS -4620.0, hold WNS 23.0 TNS 0.0 (ps)
  global route before repair slow: setup WNS -134.5 TNS -31858.0, hold WNS 23.6 TNS 0.0 (ps)
  global route slow: setup WNS -34.4 TNS -513.3, hold WNS 47.1 TNS 0.0 (ps)
  global route fast: setup WNS 143.8 TNS 0.0, hold WNS 19.1 TNS 0.0 (ps)
  route: global route overflow 0

The cipher port's ready no longer appears among the 60 worst paths at global route. The worst is row 0's result
arbiter, from the west store's count ``u_res_merge0.stored[0]`` through the ``committed`` adder into
``u_res_merge0.pending[2][1]``, with about 500 ps of wire and buffers between the store at the west pins and the
arbiter in the middle of the row (finding C4 touches the same kind of path in the sample arbiter). The detailed route
converged more slowly than ``top-route-11``'s: after its first six passes it had 22,844, 6,635, 5,313, 1,444, 868
and 719 violations, against 20,827 to 77 for ``top-route-11``, and it was still running at the end of the session,
so there are no routed figures yet.

Not run
-------

- The old grid with the new unit and a 300 um search.
