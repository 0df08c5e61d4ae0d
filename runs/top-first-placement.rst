First placement of the top
==========================

Runs ``top-place-1`` to ``top-place-3``: the top's stages (floorplan, taps, grid, placement) on its synthesized netlist
(14,590 cells, engines as black boxes), with the engine's abstract LEF and slow timing view written from the engine's
first placed database (run ``engine-place-2``, ideal clock). Timing is at the slow corner with 5% OCV and 33 ps setup
uncertainty.

The outline follows the plan's formula from the engine's outline (128.736 by 193.050 um): 594.972 by 446.310 um, a
49.95 um spine, 10 um channels and 25 um end columns, engines 0 to 3 mirrored (MX) in the north row. The grid has 570
single-track M7 straps off the reserved M7 tracks (2,324 tracks at 0.256 um), M8 and M9 straps 1.6 um wide every 8 um,
and 90,036 vias down to the engines' M6 straps. ``check_power_grid`` is clean on VDD and VSS.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ns)
     - TNS (ns)
   * - top-place-1
     - plain placement
     - -0.123
     - -38.7
   * - top-place-2
     - repeaters at most 100 um apart, timing-driven placement
     - -0.088
     - -26.6
   * - top-place-3
     - cipher output registers kept in the east end column
     - +0.007
     - 0

The worst path of the first run crossed the spine from ``qce_ev_dist``: 418 ps in eight logic levels before the
spine and 250 ps on one unbuffered spine wire. Repeaters took it to +27 ps. ``cph_sample_ready`` reached the east
output registers in 402 ps against 358 ps, about 75 ps of it wire, because placement had pulled the registers west.
Holding them in the east column fixed it.

Left open by these runs:

- ``qce_cph_if`` shifts its three-entry output store, so ``cph_sample_ready`` runs through the pop arithmetic into the
  select of 411 flops (14 levels). ``qce_ev_dist`` drives the event buses from its input entries and arbitration with
  no register before the spine. Both margins are thin before a clock tree.
- The engine's slow view gives its ``ev*_valid`` pins 473 ps of setup, against the 333 ps (30%) that the engine keeps.
- The top's own checks stop on 34 unconstrained endpoints: the 32 engine ``scan_out`` ports, which the views time
  only once the chains are stitched, and the first stages of the two reset synchronizers, which the SDC bounds by
  ``set_max_delay`` alone. ``signoff --early`` on the top's netlist passes its constrained check.
- The abstract LEF blocks M1 to M6 over each engine, so the routes to its pins are not shown yet.

Run ``top-place-4`` repeated the stages with ``make top`` after the select stage went in, on views written from the
engine's placed database of that RTL (outline 128.898 by 193.320 um). The top became 595.620 by 446.850 um, and its
placement ended at WNS -0.24 ps and TNS -0.43 ps at the slow corner, within the 5% goal. The top's own checks still stop
on the unconstrained endpoints listed above.
