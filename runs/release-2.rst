Trial run release-2: result bus order, engine output drivers and clock trunk guides
===================================================================================

Release-1's routed top missed setup by 74 ps on 485 endpoints (``signoff-top-3``). Every one of them was a path of
the result buses or of the cipher interface's grant. This pass mends the two causes that the paths showed, keeps a
larger hold margin at the top's global route, and moves the clock trunk nets that the global router left on the
signal layers. The changes were judged on release-1's databases and in a scratch top on release-1's engine views,
and then went into a second whole trial run of ``make -j2 signoff`` from a clean clone (release-2). Release-1 and
release-2 are the names of these trial runs. Neither was a release, and neither was signed off.

Result bus order
----------------

``signoff-top-3``'s worst path, at SS::

  0.2797 ^ u_engine4/clk (qce_engine)
  0.6671 v u_engine4/res_data[70] (qce_engine)
  0.8705 v _20497_/Y (AO22x2_ASAP7_75t_R)
  1.0749 v _20498_/Y (AO221x2_ASAP7_75t_R)
  1.1958 v wire1031/Y (BUFx12f_ASAP7_75t_R)
  ... five more BUFx12f repeaters
  1.6108 v u_res_merge1.store_data[3][70]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
  -0.0738   slack (VIOLATED)

The violating endpoints by start and end:

.. list-table::
   :header-rows: 1

   * - start
     - end
     - endpoints
   * - ``u_engine4`` (result outputs)
     - ``u_res_merge1``
     - 182
   * - ``u_engine0`` (result outputs)
     - ``u_res_merge0``
     - 143
   * - ``u_res_merge0.tap_grant``
     - ``u_res_merge0``
     - 86
   * - ``u_res_merge1.tap_grant``
     - ``u_res_merge1``
     - 42
   * - ``u_cph_if.engine_grant``
     - ``u_cph_if``
     - 32

Engines 0 and 4 are the west ends of the two rows. The merge unit ORed the four engines' result registers from
engine 0 to engine 3, and synthesis mapped the OR as an AO22 of the two west engines followed by an AO221 with the two
east ones. The placer set the AO22 at x = 221 um and the AO221 at x = 370 um, between the engines whose inputs they
take, so a beat of engine 4 (pin at x = 91 um) ran east for 280 um to the last gate and then west again to the
registers at the west edge (x = 14 um). The cipher interface's bus already runs west to east, towards its registers.

The merge unit now ORs from engine 3 down to engine 0, so the chain ends with the west engines beside the west
registers. A scratch top on release-1's engine views, with only this change, placed at:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at placement
     - TNS
   * - release-1 top
     - -84.8 ps
     - -611.8 ps
   * - ``top-place-29`` (bus from east to west)
     - -5.0 ps
     - -12.9 ps

The worst paths left at placement start at a reset register and end at the arbiter's grant (``rst_merge[0]`` to
``u_res_merge0.tap_grant[3]``).

Engine output drivers
---------------------

Three of the top's four slew misses in ``signoff-top-3`` were nets driven by an engine output
(``res_request[5]``, 0.404 ns at ``_19284_/A``; ``res_valid[4]``; ``smp_data[127]``), and the arbiter path above
began with ``u_engine0/res_request`` at 0.186 ns of slew. In the engine each output is driven by an INVx1 beside the
pin (the scan flops have only QN), sized for the 5 fF of the engine's SDC, while the top's wire to its first repeater
was 12 to 20 fF. Engine placement now raises every inverter or buffer that drives an output port to INVx3 or BUFx4f
of the same threshold voltage: 279 cells, 10 um2, with the placement's timing unchanged (WNS -237.12 ps before and
after, on release-1's engine grid).

Hold margin at the top's global route
-------------------------------------

The top's route stage repaired hold to 5 ps at global route, and release-1's scan link
``u_res_merge0.pending_last[3][2]`` to ``u_res_merge0.pointer[0]`` read -3.0 ps at FF after extraction. The margin is
now 15 ps.

Clock trunk guides
------------------

Release-1's layout check counted 236.2 um of top trunk wire below M6 and M7, 181.8 um of it on the four nets from the
pair buffers in the spine to the engines' clk pins (45.446 um each). Their global-route guides were on M5 over the
whole run from the buffer to each pin::

  clock_engine_pair_0_net M5 via M5 term 1 105.45 224.01 106.02 249.66
  clock_engine_pair_0_net M5 via M5 term 1 105.45 198.93 106.02 224.58

The global router keeps a clock net on its clock layers (M6 and M7 here) only if no load is a clock pin, and the
engines' clk pins are clock pins in their Liberty views. The same holds for nets into the engines' clock gates.
``flow/trunk_guides.tcl`` now moves every guide of a trunk net that runs below the trunk layers beyond one gcell to
the trunk layer of its direction, with a via stack at each end, before detailed routing. The top's route stage
sources it.

To judge it without a whole route, the four pair nets of release-1's routed top lost their wires, got the new guides
and were routed again by ``detailed_route`` on the routed database at three threads (``trunk-guides-1``): 0 violations
after 81 minutes, and ``scripts/check_layout.tcl`` read 80.5 um of trunk wire below M6 and M7 against 236.2 um. The
pair nets are no longer among the misses. The rest lies near the pins of the tree's own buffers, where the guides are
already on M6 and M7 and the detailed router leaves them.

Engine hold margin
------------------

The engine's route stage had taken a hold margin of 20 ps after release-1. In release-2's first attempt the repair at
global route inserted 4,294 hold buffers, and setup read -115.3 ps after it (release-1: 182 buffers, -44.1 ps). The
run was stopped in its detailed route and the margin went back to 10 ps, which gave 214 buffers and -117.5 ps. The
hold margin was therefore not the cause. The timing before any repair at global route already differed (-221.6 ps
against -151.1 ps) while the tree stage's figures were equal (-18.0 and -18.1 ps), and the global route's wire length
and usage were equal within 0.1%. The worst path at global route is the same family in both runs
(``u_ctx.u_encoder_largest[1]`` into ``u_ctx.u_ack.snap_edges``): release-1's repair raised ``_51096_`` to BUFx3
and left a 20.8 fF net behind the OA21 that follows, while release-2's kept BUFx2 and left 31.3 fF there, where the
AND2 behind it took 204 ps. The repair's result on this path changes from run to run, and release-2 went on with it.

ECO rounds after extraction
---------------------------

Both levels have an ECO stage that reads the routed database, extracts it in a session of its own and repairs only on
request (``QCE_ECO_REPAIR``). It was tried again on release-1's routed top, in scratch folders:

- ``top-eco-1``: in the incremental router's mode the resizer's first setup pass stopped with
  ``[ERROR RSZ-0074] Failed to build tree from global routes for pin '_19449_/Y' and net '_08305_' ... found route to
  1 pins, expected 2``.
- ``top-eco-2``: the same after a new global route of the whole top.
- ``top-eco-3``: with placement estimates for the nets that the resizer changes and the extracted parasitics for the
  rest, the resizer crashed (signal 11) in its first pass.
- ``top-eco-4``: setup repair by sizing only (no buffering, cloning or buffer removal) ran: 185 resized cells, 33 pin
  swaps and 42 hold buffers, 721 nets routed again. Its detailed route had 3,015 violations after its first pass when it
  was stopped to leave memory for the trial run.

On the engine, the same sizing-only round reached the resizer's estimates above (``engine-eco-5`` on release-1,
``engine-eco-6`` on release-2). Neither level's round has been seen to finish its detailed route, so the committed
ECO stages pass the routed database through, and no sizing-only variant is committed.

Trial run (release-2)
---------------------

``make -j2 signoff NUM_CORES=12`` started in an empty build folder of a clean clone of 818e22d at 09:39. It was
stopped twice and continued by make on later commits, whose inputs for the finished stages were unchanged: at 09:50 on
818e22d itself, so that the top's synthesis took the new bus order (make had already built the top's netlist from the
first commit), and at 10:52 on 52241ba in the engine's detailed route (above). The top's route stage ran on a51b627,
with the trunk guides.

The engine (``signoff-engine-5``):

.. list-table::
   :header-rows: 1

   * - figure
     - release-1 (``signoff-engine-4``)
     - release-2 (``signoff-engine-5``)
   * - setup at SS, extracted
     - -37 ps, 10 endpoints, TNS -0.219 ns
     - -112 ps, 165 endpoints, TNS -7.98 ns
   * - hold at FF
     - -3.3 ps, 2 endpoints
     - -2.4 ps, 2 endpoints (window bank wd_in)
   * - slew pins over 0.32 ns at SS
     - 26 (worst 0.787 ns, tie net)
     - 15 (worst 0.435 ns)
   * - gate simulation
     - fail (bench, since mended)
     - 24 of 24 pass
   * - trunk wire below M5 and M6
     - 383.0 um
     - 287.3 um
   * - checks passed
     - 23
     - 25

The engine's sign-off run passes everything but slack, electrical and record. The setup miss comes from the repair at
global route (above). An ECO round that only resizes cells was tried on the routed engine (``engine-eco-6``): 21
resized cells and 2 pin swaps took the resizer's estimate to +2.4 ps, and 105 hold buffers took hold to +10 ps. Its
detailed route has to reconnect 5,257 nets, since every cell within 1 um of a changed one loses its wires to avoid
DRT-1231, and after 55 minutes at three threads it stood at 8,568 violations at 90% of its first pass. It was stopped
to leave memory for the engine's trunk guide test beside the trial run, and the round stays off until a route of it has
been seen to converge.

The top, on release-2's engine views, stage by stage against release-1:

.. list-table::
   :header-rows: 1

   * - stage
     - release-1 setup at SS
     - release-2 setup at SS
   * - placement
     - -84.8 ps (TNS -611.8 ps)
     - -0.2 ps (TNS -0.2 ps)
   * - scan stitch
     - -83.7 ps
     - -3.0 ps (TNS -4.5 ps)
   * - clock tree, after repair
     - -76.2 ps
     - -91.4 ps (TNS -136.6 ps), hold +20.0 ps SS, +5.0 ps FF
   * - global route, after repair
     - -32.8 ps
     - -23.3 ps (TNS -103.2 ps), hold +39.1 ps SS, +14.8 ps FF
   * - global route overflow
     - 0
     - 0

After the tree one path was left at -91.4 ps (``u_ev_dist.entry_engine[1][4]`` into ``u_engine3``), and the repair at
global route took it away. The worst path at global route runs from ``u_res_merge0.stored[0]`` to
``u_regs.drained_q``. The trunk guides moved 11 guides of 6 of the top's 92 trunk nets to M6 and M7. The detailed
route went from 22,214 violations after its first pass to 0 after its 13th (``top-route-9``).

On the flow's own extraction at the ECO and final stages (``top-final-3``) the top misses setup by 42.0 ps (TNS
-0.28 ns) and meets hold at both corners (+36.0 ps at SS, +4.3 ps at FF), against release-1's -73.8 ps (TNS -8.43 ns)
and -3.0 ps. The worst paths now start at the east engine of a row, or at its tap grant, and end in the row's west
result registers::

  -42.0 u_engine7 -> u_res_merge1.store_valid[1][1]
  -40.7 u_res_merge1.tap_grant[3] -> u_res_merge1.store_data[0][0]
  -30.1 u_engine7 -> u_res_merge1.stored[1]
  -15.3 u_engine3 -> u_res_merge0.store_valid[1][1]

The east engine's beat now has the longest run, the whole row, as the bus order implies. The layout check on the final
database reads 38.8 um of trunk wire below M6 and M7 (release-1: 236.2 um), no shape on a reserved track, 79.9%
utilization, and the SLVT share of the final netlist is 13.29%. The first top sign-off run (``signoff-top-4``) was ended by a stop of the machine after it had passed lock, size,
structure, design, equivalence, placement, crossings, bench, gate simulation and coverage.

Trial run, last part
--------------------

``make -j2 signoff NUM_CORES=12`` was started again in the same clone, without new commits. Make found the top's
route stamp changed although none of the stage's inputs had changed since the route ran (all of them are dated
before its start at 12:45 on a51b627), and began to route the top again. That route was stopped, ``routed.odb`` was
touched, and make went on from the sign-off runs with the database that the trial run's own route stage had written.
The engine's run was repeated as ``signoff-engine-6`` and gave the same figures as ``signoff-engine-5``.

The top (``signoff-top-5``)::

  SIGNOFF FAIL qce_top (not signed off): 23 passed; failed: routing, lvs; open: drc, slack, electrical, levels, record

Routing and LVS fail only because their pending rows (release-1's strap short) no longer match a failure::

  FAIL  routing      6 of 7 items passed, 4086 s
        fail pending/*: nothing fails under the pending row qce_top:routing: remove the row
  FAIL  lvs          7 of 8 items passed, 2001 s
        fail pending/*: nothing fails under the pending row qce_top:lvs: remove the row

So the short is gone, and both rows have been removed. The rest:

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff-top-5`` (release-2)
     - release-1
   * - setup at SS, extracted, engines by their views
     - -0.042 ns on 23 of 5,008 endpoints, TNS -0.276 ns
     - -0.074 ns on 485 endpoints, TNS -8.43 ns
   * - hold
     - met at every corner (+3.9 ps)
     - -3.0 ps at FF on one scan link
   * - slew over 0.32 ns
     - 4 pins at 0.337 ns, every corner and mode
     - 4 pins at SS, worst 0.404 ns
   * - static IR drop, bump model
     - 0.93% VDD, 0.99% VSS
     - 2.15% and 2.13% (straps overlapping)
   * - DRC
     - 349 markers of V7.M7.EN.1 in 540 of 2,700 windows
     - not finished
   * - routing, LVS
     - pass (but for the stale pending rows)
     - one VDD to VSS short

The four slew pins are the AOI211 loads of one BUFx16f (``load_slew102``) in the west column, 186 um away. The wire
sets the slew, so it reads the same at every corner. The DRC markers are all at supply vias from M7 to M8 where an M7
strap ends, so that the end cut has 4 nm of M7 beyond it against the 11 nm that the rule asks on two opposite sides.
They lie on three lines: y = 199.9 um, the north edge of the south row, where the engine straps end at the outline
and the grid stage put a via on the M8 strap that crosses that edge (358 of the 392 markers read from the windows'
reports), and y = 6.3, 10.3, 435.9 and 439.9 um, where pdngen trimmed the core grid's M7 straps at their last via.
The grid stage has been changed (runs/repair-rounds.rst). The levels check stays open while the engine's own run is
OPEN.

The project's own scripts on release-2:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - flat timing, func, SS
     - setup -110.3 ps (TNS -62.05 ns, the engines' own misses eight times over), hold +19.2 ps; skew 56.3 ps,
       insertion 553.1 ps
   * - flat timing, func, FF
     - setup +144.1 ps, hold -2.4 ps (TNS -21.4 ps, the engines' window bank inputs); skew 54.6 ps, insertion 363.6 ps
   * - flat timing, shift, SS
     - pass: setup +659.9 ps, hold +19.2 ps
   * - flat timing, shift, FF
     - setup +1,151.1 ps, hold -2.4 ps (TNS -21.4 ps)
   * - SLVT share
     - engine 20.81%, top 13.29%
   * - layout check, engine
     - utilization 56.5%, aspect 0.6665, 0 reserved-track shapes, trunk wire 287.3 um (miss)
   * - layout check, top
     - utilization 79.9%, aspect 1.3333, channels 10.008 um, 0 reserved-track shapes, trunk wire 38.8 um (miss)
   * - scan shift simulation
     - pass: 52 chains (1,407 or 1,408 flops in each engine chain) flushed in 2,880 shift cycles, third attempt
   * - four-state simulation
     - pass: 7 controls known for 64 pclk cycles after reset

The scan shift simulation failed twice before it passed. In make's own run the C++ compiler stopped on a bus error
(``c++: internal compiler error: Bus error signal terminated program cc1plus``) while the engine's detailed route and
the top's DRC held most of the memory. Run again on its own into the same folder, it failed on a truncated source from
the first build (``Vqce_engine___024root__3.cpp:4814:33: error: expected '}' at end of input``), since Verilator's
hierarchical mode did not write it again. With the folder removed it passed. The script now clears its work folder
before it starts.

The summary of the trial run, written again after the third attempt::

  flat_func-fast: open (flat_timing)
  flat_func-slow: open (flat_timing)
  flat_shift-fast: open (flat_timing)
  flat_shift-slow: pass
  four_state: pass
  layout_qce_engine: open (clock_trunk_wire)
  layout_qce_top: open (clock_trunk_wire)
  scan_shift: pass
  signoff_qce_engine: open (SIGNOFF OPEN)
  signoff_qce_top: fail (SIGNOFF FAIL)
  slvt_qce_engine: pass
  slvt_qce_top: pass
  SIGN-OFF FAIL

The top's two failed checks are the stale pending rows, which have been removed since; nothing else in its run failed.
