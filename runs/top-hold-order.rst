Hold repair order and the west ports at global route
=====================================================

After the cipher port's fixes, ``top-gr-21`` still missed setup at global route after repair by 13.7 ps (TNS
-0.076 ns), on the west ports. Read again on its global-routed database, 15 of the 17 endpoints below zero carried
hold buffers on the path itself, 17 to 82 ps of them at SS, and the two without were internal tap grant paths::

  slack   hold buffers on the path              path
  -13.7   21.2 ps  hold7932                     res0_ready    -> u_res_merge0.room_decided
   -8.1   82.2 ps  hold9488 hold7188            ev0_valid     -> u_ev_dist.entry_data[0][229]
   -6.3   73.6 ps  hold8499 hold7799            ev0_data[121] -> u_ev_dist.entry_engine[0][2]
   -2.5   74.4 ps  hold10023 hold7944           ev1_data[118] -> u_ev_dist.entry_engine[1][4]
   -2.6    0.0 ps                               u_res_merge1.tap_grant[3] -> u_res_merge1.store_data[1][87]

The event valid reaches its 256 entry data registers through ``accept`` (an AND2 at x = 15 um, beside the pin), a
decode and two buffer levels to the select muxes. ``hold9488`` (BUFx2, 49.6 ps at SS) hung on the ``accept`` net for
the short path into ``entry_valid[0][1]``, and ``hold7188`` (32.6 ps) stood between the mux and the D pin. The data
branch ahead of the mux carried four hold buffers of its own, so at FF ``hold7188`` was not needed: that path kept
39.2 ps of hold with its 12.9 ps. The room path crosses the row from the pop logic at x = 18 um to the
arbiter's registers at x = 319 um through eight repeaters (276 ps at SS), and ``hold7932`` stood between the pin and
its port buffer.

The clock is not the cause. The west capture registers were 1 to 7 ps ahead of the mean arrival (549.1 ps at SS),
and the 74 ps between the reference register's late arrival (583.1 ps) and a capture register's early one
(509.1 ps) is mostly the 5% derates, which every port path pays.

The buffers came from the tree stage, which repaired hold in shift mode first. Shift mode has 10 ns for setup, so
that repair ignored functional setup, and its 1,095 hold buffers (``RSZ-0032``) also mended the functional paths,
which shift mode times alike. The functional hold repair that followed found only 2 endpoints left. In a scratch
session on ``top-gr-21``'s global-routed database, taking out the 16 hold buffers on the failing paths moved setup
from -13.7 to -2.6 ps and hold at FF from +13.0 to +7.2 ps, before any repair.

The change
----------

- The tree stage (``flow/top_cts.tcl``) repairs setup and then hold in functional mode first, and repairs hold in
  shift mode afterwards. The functional repair inserted 105 hold buffers and met hold in both modes, and the shift
  repair then had nothing left to do (+5.0 ps at FF).
- The route stage's setup repair leaves out pin swaps and gate cloning. In its first run (``top-gr-22``) one of
  them reconnected a load of a ``cph_sample_ready`` leaf net, which is dont_touch, and stopped the stage::

    [ERROR ODB-0373] Attempt to connect iterm to dont_touch net sample_ready_leaf_net_2_5

- The route stage releases the ready trees before its hold repair instead of after it. In ``top-gr-23`` the repair
  tried to delay the select gate ``_18022_``, whose only load is a tree's dont_touch root buffer, and stopped::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_18022_/Y'.

  The hold repair keeps setup, so it does not grow chains on the trees as the setup repair did.

The tree stage ran with make, and the route stage through global route and its repairs in a scratch copy that stops
before detailed routing (``top-gr-24``, 3 threads). Its hold repair at global route took about 30 minutes for 17
buffers, and the stage 45 minutes against 32 in ``top-gr-21``.

Results
-------

.. list-table::
   :header-rows: 1

   * - at SS unless noted
     - ``top-gr-21``
     - ``top-gr-24``
   * - tree, after repair
     - -13.8 ps, TNS -0.19 ns
     - +0.3 ps, TNS 0
   * - tree, hold at SS and FF
     - +22.4 ps, +5.0 ps
     - +22.4 ps, +4.7 ps
   * - global route, before repair
     - -96.6 ps, TNS -12.7 ns
     - -115.0 ps, TNS -15.5 ns
   * - global route, after repair
     - -13.7 ps, TNS -0.076 ns
     - -2.8 ps, TNS -0.006 ns
   * - failing endpoints after repair
     - 16
     - 4
   * - hold after repair, SS and FF
     - +37.2 ps, +13.0 ps
     - +47.3 ps, +23.5 ps
   * - setup at FF after repair
     - +134.6 ps
     - +139.0 ps
   * - ``ev0_valid`` into the entry data
     - -8.1 ps
     - +3.1 ps
   * - ``res0_ready`` into ``room_decided``
     - -13.7 ps
     - -0.5 ps
   * - cipher port ready paths
     - -0.5 ps
     - +0.3 ps
   * - sample grants
     - +0.7 ps
     - +2.8 ps
   * - overflow
     - 0
     - 0

The four endpoints left are the two event hashes and the room path::

   -2.8   73.8 ps  hold8515 hold7813            ev0_data[121] -> u_ev_dist.entry_engine[0][2]
   -2.2   74.4 ps  hold10040 hold7958           ev1_data[118] -> u_ev_dist.entry_engine[1][4]
   -0.8   70.0 ps  hold10040 hold7958           ev1_data[118] -> u_ev_dist.entry_engine[1][5]
   -0.5    0.0 ps                               res0_ready    -> u_res_merge0.room_decided

The hash inputs now take their hold buffers from the functional repair at the tree, ahead of the port buffer, where
the hash and the short path into an entry data register share the net. That repair judged setup on the placement's
estimate, so the hash path most likely had room there and lost it at global route, whose estimate before repair
was also worse than in ``top-gr-21`` (-115.0 against -96.6 ps, on the sample grants). At FF the short paths through
these buffers keep 43.7 and 38.9 ps of hold. The room path has no hold buffer. Its logic puts the pop at the head of
the compare, ahead of eight cells, and the row crossing follows.

Not done or not checked
-----------------------

- Setup is not met at global route (-2.8 ps). Hold buffers that the tree placed on paths which then miss at global
  route are not taken out by any stage yet. In a scratch session on ``top-gr-24``'s database, taking out the four
  on the hash paths left -0.5 ps on the room path alone, with hold at FF +7.1 ps, before any repair; this is not
  in the flow. The room path would need its compare rewritten so that the pop selects between two results at the
  arbiter.
- The hold repair at global route left its 25 ps margin unmet at FF (+23.5 ps, ``RSZ-0064``).
- Shift-mode hold is repaired only at the tree, and was not timed at global route.
- Detailed routing, extraction and sign-off were not run, nor was the port skew of the west registers measured.

Hash inputs and room registers (top-gr-25, top-gr-26)
------------------------------------------------------

Read again on ``top-gr-24``'s tree and global-routed databases, each hash input had one hold buffer from each stage.
The tree's functional hold repair put ``hold7813`` on ``ev0_data[121]`` and ``hold7958`` on ``ev1_data[118]``, both
on the port's own net ahead of its port buffer, and ``hold7814`` on the branch to the entry data registers after it.
The repair starts at the path's first driver, here the port, and keeps only 0 ps of setup, so ``ev1_data[118]``
was left with 0.3 ps at the tree. The global route's hold repair then added ``hold8515`` and ``hold10040`` ahead of
those two. Its setup repair had met every hash path, and the hold buffers, once placed and routed again, took them
to -2.8 and -2.2 ps. After the tree, 306 hold buffers stood on input ports' own nets, most of them on event data bits
with over 300 ps of setup.

The room path has no hold buffer. The pop enters the store count's compare at its head, eight cells at the west
pins, and the result then crosses 300 um of spine to the arbiter on M2 and M3 through eight ``BUFx12f`` repeaters
35 um apart (264 ps at SS). The room registers' own output into the arbiter kept 285 ps.

We changed:

- The tree's functional hold repair keeps 20 ps of setup and the global route's hold repair 10 ps
  (``-setup_margin``). At the tree ``ev1_data[118]`` then takes its hold buffer after the port buffer, on the branch
  to the entry data, and keeps 31 ps. ``ev0_data[121]`` still has one on its own net, with 48 ps kept.
- First, the room registers were moved after global placement halfway from the arbiter to the west store
  (``top-gr-25``). Their compare logic stayed where global placement had put it, so the path to ``room_undecided``
  ran west, back east to the arbiter's inputs and west again, and both sides missed at global route (-56.1 ps in,
  -27.9 ps out, before repair; -37.0 ps after setup repair). We stopped that run before its hold repair and reverted
  the move.
- The tree stage now gives each of the four room registers one more clock buffer beside it (``BUFx4``, 32.5 ps at SS
  with the early derate). The input from ``res*_ready`` gains it and the output keeps over 250 ps.

Both runs went from placement through the tree with make (3 threads) and through the route stage's global route and
repairs in a scratch copy of the stage that stops before detailed routing. ``top-gr-26`` took 51 minutes there.

.. list-table::
   :header-rows: 1

   * - at SS unless noted
     - ``top-gr-24``
     - ``top-gr-25``
     - ``top-gr-26``
   * - tree, after repair
     - +0.3 ps
     - +0.3 ps
     - +0.8 ps
   * - tree, hold at FF, hold buffers
     - +4.7 ps, 105
     - +5.0 ps, 185
     - +4.7 ps, 106
   * - global route, before repair
     - -115.0 ps, TNS -15.5 ns
     - -117.0 ps, TNS -11.0 ns
     - -106.9 ps, TNS -14.2 ns
   * - after setup repair
     - -1.4 ps
     - -37.0 ps
     - +0.3 ps
   * - after hold repair
     - -2.8 ps, TNS -0.006 ns, 4 endpoints
     - not run
     - -0.2 ps, TNS -0.0004 ns, 3 endpoints
   * - hold after repair, SS and FF
     - +47.3 ps, +23.5 ps
     - not run
     - +51.3 ps, +20.5 ps
   * - setup at FF after repair
     - +139.0 ps
     - not run
     - +139.0 ps
   * - worst of six watched hash inputs
     - -2.8 ps
     - +14.1 ps (before repair)
     - +13.3 ps
   * - ``res0_ready``, ``res1_ready`` into the room registers
     - -0.5 ps, +3.5 ps
     - -37.0 ps, -19.5 ps
     - +9.7 ps, -0.2 ps
   * - overflow
     - 0
     - not reached
     - 0

The endpoints left in ``top-gr-26``::

   -0.2   res1_ready                -> u_res_merge1.room_undecided
   -0.2   u_res_merge1.tap_grant[3] -> u_res_merge1.store_data[1][94]
   -0.1   u_res_merge1.tap_grant[3] -> u_res_merge1.store_data[0][94]

``room_undecided`` of row 1 met after the setup repair (+1.0 ps) and lost 1.2 ps to the hold repair's placement and
routing, with no hold buffer on its path. The two bus paths are new; they met by under 1 ps in ``top-gr-24``.
The room registers are clocked 22 to 33 ps after the mean arrival (549.1 ps) at SS and 11 to 15 ps after it
(339.5 ps) at FF, under the 55.5 ps that sign-off's port skew check allows at this period. The hold repair at
global route again stopped short of its 25 ps margin (``RSZ-0064``, +20.5 ps at FF on a scan input of
``u_regs.hold_init_cwnd[14]``).

Not done or not checked
~~~~~~~~~~~~~~~~~~~~~~~

- Setup at global route still misses by 0.2 ps on three endpoints. The restructured compare, in which the pop
  selects between two compares at the end, was not tried: it changes the RTL and the whole top.
- The margins of 20 and 10 ps were set from the paths above and not varied.
- Detailed routing, extraction and sign-off were not run, so the port skew of the room registers is from this
  estimate only. Shift-mode hold was not timed at global route.
