Repair rounds at global route and the top's strap vias
=====================================================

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

The ECO stage now does this by default for a setup miss, and stops with an error if a swap would change a cell's
footprint. The older repair round still runs only on request.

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

Not run
-------

- The top has not been rebuilt with the new grid or the route stage's slew margin; a rebuild from the grid stage
  takes longer than the rest of this work allowed.
- The engine of ``engine-route-3`` has not been used by a top: the top's views and tree were built against
  release-2's engine.
