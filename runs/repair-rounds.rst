Repair rounds at global route and the top's strap vias
======================================================

Release-2's engine missed setup by 112 ps once extracted, against 37 ps in release-1, and its top's DRC found
V7.M7.EN.1 at supply vias. These runs found the causes. The engine's fix was routed and signed off on release-2's tree
in the main build folder; the top's grid fix was checked on release-2's placed top only.

Engine: second repair round
---------------------------

The route stage repairs once at global route: slew and capacitance, setup with 20 ps of margin on half of the
violating endpoints, then hold, then legalization and an incremental global route. Release-2's repair reported its
own end as met::

  Iter | Removed | Resized | Inserted | Cloned | Pin | Area | WNS    | ...
  final|       0 |     339 |       22 |      0 |  10 | +0.0%| 20.249 | ...
  [INFO RSZ-0032] Inserted 214 hold buffers.
  max displacement           18.5 u
  [INFO GRT-0009] rerouting 21168 nets.
  slow: setup WNS -117.5 TNS -8401.2, hold WNS 20.3 TNS 0.0 (ps)

So the repair's figure was lost after it: legalization of the hold buffers and resized cells moved cells up to 18.5 um,
and 21,168 of 55,169 nets were routed again. On the worst path an OA21x2 drove a 31.3 fF net with 140 ps of slew,
and the AND2 behind it took 204 ps. Release-1 went through the same steps (19.3 um, 21,045 nets) and lost less
(-44.1 ps), which is why the result looked like noise between runs.

A second round of the same commands on the new global route (``engine-gr-1``, release-2's tree, four threads, stopped
before detailed routing) found 83 violating endpoints, resized 18 cells, added 3 buffers for setup, 33 for slew and
capacitance and 83 for hold, moved cells at most 5.7 um and routed 711 nets again::

  route: after the first round
  slow: setup WNS -117.5 TNS -8401.2, hold WNS 20.3 TNS 0.0 (ps)
  ...
  slow: setup WNS 16.3 TNS 0.0, hold WNS 20.3 TNS 0.0 (ps)
  fast: setup WNS 167.7 TNS 0.0, hold WNS 10.0 TNS 0.0 (ps)

The run without the second round gave release-2's figures exactly (-221.6 ps before repair, -117.5 ps after it), so
the stage repeats at four threads as at twelve. The route stage now runs the two rounds in one loop, the second with
``-repair_tns 100``.

``make`` in the main build folder then took release-2's engine from its tree through the new route stage at eight
threads (``engine-route-3``, 6ee3e3e). It repeated +16.3 ps and +10.0 ps at global route, with 0 overflow. The trunk
guides moved 90 guides of 33 of 369 trunk nets to M5 and M6. The detailed route went from 18,510 violations after its
first pass to 0 after its ninth (release-2: eighth). Its peak memory was 22.4 GB.

Engine: threshold voltage swap after extraction
-----------------------------------------------

The final stage of ``engine-route-3`` (``engine-final-3``) read setup -7.7 ps on three endpoints (TNS -19.6 ps) and
hold +3.1 ps at FF on its own extraction. Its sign-off run (``signoff-engine-7``) agreed::

  OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.007732 ns (at least 0), u_tx.state[0][2]$_SDFFCE_PP0P_/QN to u_out.data[0][313]$_DFFE_PP_/D;
        3 of 17501 endpoints miss, by 0.01965 ns in all
  FAIL  electrical   13 of 14 items passed
        fail pending/*: nothing fails under the pending row qce_engine:electrical: remove the row

So the second repair round also removed every slew miss, and hold met at FF. The ECO rounds tried before resized or
buffered cells, and their detailed routes did not converge in time (runs/release-2.rst). In this kit a cell's
threshold voltage flavours have the same footprint and pins, so a swap needs no routing at all. The resizer was
limited to that move (``repair_timing -sequence vt_swap``) on the routed engine with its extracted parasitics
(``engine-eco-7``, scratch folder). Its first attempt crashed::

  Signal 11 received
   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

since the resizer reports a swapped cell's nets to the global router, which had no route loaded. With the incremental
mode opened first it swapped two cells and left the wires as they were::

  eco: _72025_ BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL
  eco: _73645_ NOR2x2_ASAP7_75t_L to NOR2x2_ASAP7_75t_SL
  slow: setup WNS 7.8 TNS 0.0, hold WNS 17.1 TNS 0.0 (ps)
  fast: setup WNS 170.1 TNS 0.0, hold WNS 3.1 TNS 0.0 (ps)

The ECO stage first took these swaps by default and wrote the resizer's database (19df523). Its sign-off run in a
clone (``signoff-engine-8``, stopped after these checks) found the two swapped cells' five nets without wires::

  FAIL  lvs          6 of 7 items passed
        fail opens: 5 of 55936 nets open: _36494_ (_73521_/A on M1 at 97.290 88.632 um does not reach _72025_/A), ...
  FAIL  parasitics   0 of 3 items passed
        fail SS: 5 of 55210 loaded nets have no or partial parasitics (unrouted or open?): _36494_, _36495_, ...
  FAIL  routing      5 of 6 items passed

A query of the databases confirmed it: the five nets had wires in ``routed.odb`` and none in ``eco.odb``. The
resizer's swap in the global router's incremental mode drops the wires, while a plain ``swapMaster`` on the routed
database, in a session with nothing else loaded, kept all five. The ECO stage now lets the resizer pick the swaps,
writes them to a list, and makes them with ``flow/vt_swap.tcl`` in a session of its own on the routed database,
which stops if a swapped cell's net has lost its wire. In the clone (``engine-final-4``, bb0037e)::

  eco: 2 cells to swap to a faster threshold voltage
  swap: 2 cells swapped, their nets keep their wires

and the final stage, on its own extraction of that database, read setup +7.8 ps and hold +3.1 ps at FF. After swaps
the stage ends: the older repair round still runs only on request, and not after swaps.

The sign-off command's routing, LVS, parasitics, slack and electrical checks on that engine (``signoff-engine-9``,
``--only`` those five, in the clone)::

  PASS  lvs          7 of 7 items passed, 166 s
  FAIL  electrical   13 of 14 items passed, 200 s
        fail pending/*: nothing fails under the pending row qce_engine:electrical: remove the row
  PASS  parasitics   3 of 3 items passed, 202 s
  FAIL  slack        36 of 37 items passed, 202 s
        fail pending/*: nothing fails under the pending row qce_engine:slack: remove the row
  PASS  routing      6 of 6 items passed, 568 s
  figures: wire_length_um=4.5745e+05 period_ns=1.111 setup_slack_ns=0.007827 hold_slack_ns=0.003101

Setup is met by 7.8 ps at SS and hold by 3.1 ps at FF, in both modes, and no pin breaks a slew, capacitance or
fanout limit, so both pending rows have been removed. The other checks of the engine (DRC, gate simulation, bench,
power, IR and the rest) have not been run on this database; they passed on ``engine-final-3`` in ``signoff-engine-7``,
from which it differs only by the two cells' threshold voltage.

.. list-table::
   :header-rows: 1

   * - figure
     - release-2 (``signoff-engine-5``)
     - ``engine-final-3`` (``signoff-engine-7``)
     - ``engine-final-4`` (``signoff-engine-9``)
   * - setup at SS
     - -112 ps, 165 endpoints, TNS -7.98 ns
     - -7.7 ps, 3 endpoints, TNS -19.7 ps
     - +7.8 ps
   * - hold at FF
     - -2.4 ps, 2 endpoints
     - +3.1 ps
     - +3.1 ps
   * - slew pins over 0.32 ns
     - 15
     - 0
     - 0
   * - trunk wire below M5 and M6
     - 287.3 um
     - 98.9 um
     - not measured (same wires)
   * - SLVT share
     - 20.81%
     - 20.78%
     - 20.78% plus two cells

Top: a second round does not help
---------------------------------

The top's route stage already repairs twice (design, then timing on a new global route) and ends at -23.3 ps, with
-42.0 ps once extracted. A third round, for setup with 20 ps of margin and ``-repair_tns 100``, was tried on release-2's
tree at four threads. The first attempt (``top-gr-1``) was ended by the kernel's memory limit beside the engine's
detailed route and the top's DRC. The second (``top-gr-2``) finished::

  global route after the first timing round slow: setup WNS -23.3 TNS -103.2, hold WNS 39.1 TNS 0.0 (ps)
  final |  0 |  819 |  78 |  42 |  81 | +0.0% | -33.501 | ... | 591 | u_cph_if.store_data\[2\]\[70\]$_DFFE_PP_/D
  global route slow: setup WNS -34.9 TNS -3976.2, hold WNS 39.1 TNS 0.0 (ps)

With the margin the resizer worked on 591 endpoints and left the worst one worse, so the round was not adopted. The
top's worst paths are wire delay across a row (an AO22 and AO221 chain with repeaters), which sizing at global route
does not shorten. The same run kept 20% of slew and capacitance margin in the first repair: it found 5 slew
violations that the stock margin passed and put 7 buffers on 4 nets, among them the wire to the four AOI211 pins that
read 0.337 ns in ``signoff-top-5``. That margin is in the route stage now; its effect after extraction has not been
seen, since no top has been routed with it.

Top: V7 enclosure at strap ends
-------------------------------

``signoff-top-5`` found 349 markers of V7.M7.EN.1 (runs/release-2.rst). On release-2's grid database a short
OpenROAD query counted the M7 to M8 vias of VDD and VSS whose M7 strap does not run beyond both ends of the via: 714
of 50,674. There were two causes:

- The engine straps end at the engine's outline, and the grid stage put a via wherever the centre of an M8 strap lay
  over the engine. The M8 strap at y = 198.33 to 199.93 um crosses the south row's north edge (199.266 um), so its
  vias stood 0.66 um beyond the strap's end (442 vias).
- pdngen trims each core M7 strap at its last via, so that via's end cut has 4 nm of M7 beyond it (272 vias).

The grid stage now puts an engine strap's via only on an M8 strap that lies wholly over the engine, and runs
``pdngen -skip_trim``, so that the core straps span the core. On release-2's placed top (``grid-v7-1``) the query
found 0 of 50,232 vias at a strap end; 442 vias fewer over the engines, and 315 more M6 to M7 vias on the engines where
the untrimmed core straps now cross their supply pins. Reserved tracks stay clear (0 shapes too close). No top has
been routed or checked by the deck on this grid yet.

Top on the new grid
-------------------

In the main build folder make took the top from its grid stage, with the new grid and the route stage's slew margin,
on ``engine-final-3``'s views (``top-route-10``, eight threads). The grid stage drew 42,384 vias from the engine
straps to M8, as in ``grid-v7-1``. Setup read -1.6 ps at placement, 0.0 ps at the scan stitch, -82.1 ps after the
tree (TNS -87.7 ps) and -24.4 ps after the repair at global route (TNS -83.8 ps, hold +14.4 ps at FF), with 0
overflow. Its detailed route reached 0 violations after 14 passes (22,812, 5,240, 4,183, 536, 155, 99, 50, 30, 16, then 2 and
0 among the last). The ECO stage passed the database through, and the final stage's own extraction
(``top-final-4``) read::

  final slow: setup WNS -49.9 TNS -460.7, hold WNS 36.9 TNS 0.0 (ps)
  final fast: setup WNS 152.3 TNS 0.0, hold WNS 1.2 TNS 0.0 (ps)

against -42.0 ps (TNS -0.28 ns) for release-2's top. The worst paths moved to the sample bus
(``u_cph_if.engine_grant[0]`` into ``u_cph_if.store_data[0][52]``, -49.9 ps), with the east engine's result beat
next (-22.5 ps). On the final database the layout check read 40.2 um of trunk wire below M6 and M7, no shape on a
reserved track and 79.9% utilization, and the via query found 0 of 50,232 M7 to M8 vias at a strap end. Its views
are from before the engine's swaps, so the next make rebuilds it; no sign-off run has judged it.

Not run
-------

- No sign-off run, DRC among them, has judged a top on the new grid (``top-final-4`` above).
- The engine of ``engine-route-3`` has not been used by a top: the top's views and tree were built against
  release-2's engine.
