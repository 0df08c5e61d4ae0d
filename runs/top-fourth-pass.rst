Top fourth pass: crossings, IR, south pins and port buffers
============================================================

The routed top of the third pass (``top-final-1``) had a whole sign-off run (``signoff-top-2``) that was open on
crossings, constrained, IR, clocks, electrical and slack. This pass mends the first five in the flow and the
configuration. Crossings, constrained and IR were judged again by ``signoff run --only`` on ``top-final-1``; the
flow changes were tried in a scratch build on the engine views of ``engine-final-2`` through the tree.

Crossings and constrained
-------------------------

``signoff-top-2`` said::

  fail unlisted/func: 264 crossings with no [[crossing]] entry: scan_in[47] (asynchronous) to u_engine7.scan_in[5] (clk),
    u_engine0.smp_data[72] (asynchronous) to u_cph_if.store_data[2][72] (clk) ...
  fail other/rst_n: rst_n, presetn: matches no crossing that an earlier entry has not taken
  fail qualified/u_regs.hold_*: scan_out[51] takes u_regs.hold_range_limit with no select, enable or clock gate ...
  note: mode shift only shifts scan chains, and was not searched
  fail crossings/func: clk to pclk: no bound on the paths to u_regs.events_copy[21]$_DFFE_PP_/SI

Four causes:

- The scan inputs have a false path in functional mode, so the check takes them as asynchronous. They now have an
  entry of the scheme other for functional mode, with the reason that scan_en is held at 0 there.
- Nine sample bits of each engine (``smp_data`` 0 to 2, 69 to 72, 108 and 109) are constant in the engine's netlist,
  where one tie cell drives them, so the engine's view gives them no clock arc. They now have a static entry.
- The shift-mode entry for the resets matched nothing, since shift mode is not searched. It was removed.
- The last chain (``scan_in[51]`` to ``scan_out[51]``) holds the register file's pclk flops, but its ports were
  budgeted on clk. Its first flop (``u_regs.events_copy[21]``) then took a clk input, and its last flop drove a clk
  output. The two ports are now budgeted on pclk, at 40% of its period.

``signoff run --only crossings,constrained`` on ``top-final-1`` with the new configuration (``so-cross-2``)::

  FAIL  crossings    9 of 10 items passed, 93 s
          fail pending/*: nothing fails under the pending row qce_top:crossings: remove the row
  ...   constrained  fail pending/*: nothing fails under the pending row qce_top:constrained: remove the row

Both pending rows were removed.

Static IR drop
--------------

``signoff-top-2`` read 4.87% on VDD and 4.63% on VSS, at ``u_engine0`` and ``u_engine6``, against 2.5%. In the
voltage file every one of the eight engines sat between 0.6659 and 0.6703 V, and the worst cell of the top's own rows at
0.6935 V (0.93%): the drop is in the path to the engines, which draw 430 of the 446 mW. The top's M7 straps stand
every 16th gap over the whole die, because at every fourth gap the via stacks to the M2 rails stalled the detailed
route (``top-route-4``). Over the engines there are no rails, so more straps can stand there without stacks.

The grid stage now draws M7 straps every second gap over each engine, VDD and VSS in turn around the core grid's own,
each with pdngen's M7 to M8 via at every M8 strap of its net and the kit's VIA67 at every engine strap of its net. To
judge the idea before a full run, the same straps and vias were drawn into a copy of ``top-final-1``'s database by a
scratch script (2,022 straps, 49,034 M7 to M8 vias, 184,942 VIA67), and ``signoff run --only ir`` judged it
(``ir-engine-straps-1``):

.. list-table::
   :header-rows: 1

   * - rail
     - ``signoff-top-2``
     - ``ir-engine-straps-1``
   * - VDD
     - 4.87%
     - 2.15%
   * - VSS
     - 4.63%
     - 2.13%

A first attempt at that run had no engine sign-off folder beside it, and so counted no engine power (16.3 mW in all,
0.87%). It is not counted. The IR pending row was removed. The scratch straps had the same overlap with core straps
of the other net as release-1's grid (below). The grid stage in the flow gave the same straps in the
scratch build (2,022 straps with 49,034 vias to M8, and 207,631 VIA67 in all).

South pins
----------

64 of the 72 slew misses of ``signoff-top-2`` were the inputs of the repeaters where the central channel meets the
spine (up to 0.741 ns against 0.32 ns). Each south pin's wire ran 205 um up the channel from its pin, which has no rows,
driven only by the port's driving cell. The floorplan now draws 24 short rows halfway up the channel (5.94 um wide,
2 um clear of the engines), and each south net takes a second repeater there. The top's own scan ports, which the
stitch connects later, take one there too.

- ``top-place-26``: open to the placer, the channel rows took the two reset synchronizers and 20 repair buffers
  besides the 170 repeaters, and legalization stopped (``DPL-0036``, 28 cells).
- ``top-place-27``: under a placement blockage during global placement, -55.0 ps (TNS -289 ps).
- ``top-place-28``: with the channel rows taken out during global placement and drawn again after it, -61.95 ps (TNS
  -409 ps).

In ``top-place-28`` the cells of the worst path (engine 0's request into its row arbiter) stood within 1 um of their
places in ``top-place-25`` (-11.36 ps). The difference is in the setup repair: ``top-place-25`` put a BUFx24
rebuffer on the request net, and ``top-place-28`` did not, so its OR3 took 190.9 ps instead of 101.0 ps.

Port buffers
------------

``signoff-top-2`` also said::

  fail port_buffers: 26 ports meet logic with no buffer or pad between: cph_sample_ready, ev0_data[115], ...

The hash inputs ``ev*_data[115:125]``, the handshake ports and ``cph_sample_*`` met gates directly. Placement now puts
a buffer of its own beside the pin of every port whose net reaches anything but a buffer or an inverter (325 ports,
flops included, since the hold repair's buffers are not there yet).

- ``top-cts-6`` stopped (``ODB-0362``, attempt to destroy dont_touch instance port_buffer_0): the clk port had taken a
  port buffer, which the trunk stage removes. clk and pclk are now left out.
- ``top-cts-7`` stopped in shift-mode hold repair (``RSZ-3009``, insert_buffer failed on drvr_pin
  'cph_mask_tag[6]'): the port buffers were dont_touch, so no hold buffer could go ahead of them. They are no longer
  marked.

Branch sinks
------------

The clock slew miss of ``signoff-top-2`` (``u_res_merge0.tap_grant[0]``, 97.9 ps at TT against 60 ps) hung on a
branch net of the tree, 125 um from the branch's driver, beside the two leaf buffers that the net fed. One other
register (``engine_rst_n[3]``, 53 um) did too. After the tree, each register on a net that feeds a leaf buffer now
takes a leaf buffer of its own (2 in ``top-cts-7``).

Through the tree
----------------

With all of the above, the scratch build reached the tree (``top-cts-8``, on the engine views of ``engine-final-2``):

.. list-table::
   :header-rows: 1

   * - stage
     - third pass
     - this pass
   * - placement
     - -11.36 ps, TNS -0.026 ns (``top-place-25``)
     - -61.95 ps, TNS -0.409 ns (``top-place-28``)
   * - scan stitch
     - -3.25 ps (``top-stitch-25``)
     - -79.0 ps, TNS -0.519 ns (``top-stitch-28``)
   * - tree, before repair
     - -368.9 ps (``top-cts-5``)
     - -334.9 ps (``top-cts-8``)
   * - tree, after repair
     - -59.8 ps, TNS -0.43 ns; hold +24.2 ps SS, +5.2 ps FF
     - -76.5 ps, TNS -0.44 ns; hold +22.8 ps SS, +5.0 ps FF

The worse placement and stitch figures come from the one arbiter path above.

The clk pin drove the 200 um of the trunk up the central channel itself, and flat insertion was 598.6 ps against
595 ps (``top-final-1``). With a buffer for it in the channel rows as well (``top-cts-9``), the engines' mean leaf
arrival, which the top's register groups are balanced to, came down from 542.0 ps to 534.4 ps at the tree's
estimate, with setup and hold as in ``top-cts-8``. Release-1's top was built before this change. Routing, GDS and the whole sign-off run
of these changes are the trial run's (below).

Trial run (release-1)
---------------------

``make -j2 signoff NUM_CORES=12`` started from a clean clone of 68ac29e, in an empty build folder, with the
changes above not yet in it. It was stopped once the engine's views stood and the top's floorplan had begun, the
clone was brought to d5ec371 (whose engine inputs are the same), and make went on. The engine stages and its views
were not rebuilt, since their inputs' checksums had not changed.

The engine, from synthesis to GDS, took 1 h 31 min. Its detailed route went from 18,495 violations to 0 in eight
passes (64 min). The flow's own extracted timing read setup -36.9 ps (TNS -0.219 ns) at SS and hold -3.3 ps at FF
(+4.4 ps at global route after a repair with a 10 ps margin).

The engine's whole sign-off run (``signoff-engine-4``) passed 23 checks and is open on slack (setup -0.037 ns on
10 endpoints, hold -0.003 ns at FF on 2), electrical (26 pins over the slew limit at SS, the worst nine fed by one
tie cell across the engine) and record. ``lock`` read N/A, because the clone's folder has no specification lock
beside it; ``signoff run --only lock`` in the same clone, with the lock made reachable, passed. ``gatesim`` failed::

  fail synth/test=workload,seed=1: fails from seed3: BENCH FAIL [2000] sample tag ff names entry 31

Eleven of the twelve tests fail the same way from Verilator's random start with seed 3 (random_start passes, since
it checks no sample while it drives random inputs), and all pass from seeds 1 and 2 and from all ones.
``signoff-engine-3`` passed the same items with the top's RTL as it stood before the third pass's changes (reset
copies, grant copies and the result store).

The time is in ps: the sample leaves at the second clk edge (1.67 ns), before any reset can have reached the cipher
interface. A traced copy of the tool's own build showed the top's random start: four ``tap_grant`` bits set at once
(engines 0, 1, 4 and 7), which no reset state allows, so the merged tag on the sample bus was 0xff, and
``u_cph_if.store_valid[0]`` took it at the first edge, with the core reset still three flops away (synchronizer and
the unit's copy). The store is cleared from the fourth edge on, within the four edges that doc/interface.rst allows
the core to enter reset. The entry range 0 to 19 is a property of samples of admitted events, so the bench's tag
checks applied to a state that the specification leaves free. They now apply only once a core reset has reached the
logic (``rst_low`` past the bench's ``RESET_GRACE`` of four edges), after the start and after random inputs. The
patched bench passed all 48 runs (12 tests from seeds 1, 2, 3 and all ones) with the tool's build commands, and
still failed, with the same message, when one sample's tag was forced to 0xff at 1.11 us.
``signoff run --only gatesim`` on release-1's engine netlists with the patched bench (``gatesim-engine-1``) then
passed 24 of 24 items.

The top's route stage (``top-route-7``) reached global route without overflow (-163.3 ps before repair), and its setup
repair then stopped::

  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (852, 395) usage=65535 limit=3300

The repair starts with buffer removal. Run again on the same tree in a scratch folder, the stage stopped at the same
point, and without buffer removal (``top-route-7b``) its repair ended at -72.6 ps (TNS -0.878 ns) with hold met. The
route stage now leaves buffer removal out, and release-1 went on from the top's route stage on 7119233.

The top went on from its route stage. Its repair at global route ended at -32.8 ps (TNS -0.27 ns), against
-101.6 ps in ``top-route-5``, and the detailed route went from 23,838 violations to 0 in 16 passes (1 h 42 min at 12
threads, against 14 passes and 2 h 24 min at 8 threads for ``top-route-5``). Extracted (``top-final-2``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-final-1``
     - ``top-final-2`` (release-1)
   * - setup at SS
     - -65.3 ps, TNS -5.7 ns
     - -73.8 ps, TNS -8.43 ns
   * - hold at SS
     - +22.0 ps
     - +19.7 ps
   * - hold at FF
     - +4.2 ps
     - -3.0 ps (1 endpoint)
   * - design area
     - 205,708 um2
     - 205,728 um2

The top's whole sign-off run (``signoff-top-3``) then ran on it. Before its DRC had finished, these had passed:
lock, size, structure, design, equiv, bench, placement, crossings, gatesim, coverage, power, rtl, mutants, grid,
macros, parasitics, corners, ir (2.15% on VDD, 2.13% on VSS), exceptions, clocks, constrained and sdc. Open or
failed::

  OPEN  electrical   fail slew/func/SS: 4 pins over; worst _19284_/A 0.404 ns (at most 0.32) ...
  OPEN  slack        fail setup/func/SS: -0.073839 ns ... 485 of 5008 endpoints miss, by 8.433 ns in all
                     fail hold/func/FF: -0.003004 ns, u_res_merge0.pending_last[3][2]$_DFFE_PP_/QN to u_res_merge0.pointer[0]$_SDFFE_PP0P_/SI
  FAIL  lvs          fail shorts: 1 shorts: VDD to VSS
  FAIL  routing      fail shorts: 1 shorts: VDD to VSS on M7 at 26.760 104.798 um

The slew misses fell from 72 to 4, the port buffer item and the clock slew item pass, and crossings and constrained
pass as on ``top-final-1``. The short is the grid stage's: an overlap check of the supply shapes in the final
database found 67,573 M7 shapes over the engines overlapping a core strap of the other net. pdngen centres its M7
straps half a width left of the middle track, and the straps over the engines were centred on it, so the check that
skipped the core grid's slots compared centres 16 nm apart and never matched. The grid stage now places them as
pdngen does and leaves every slot that a core strap holds or comes within spacing of. Rebuilt in the scratch folder,
the grid has 1,766 straps over the engines (2,022 before) with 42,826 vias to M8, and no shapes of the two nets
overlap or come within 32 nm on M6 to M9. The IR figures above come from the grid with the overlaps, so they are to
be measured again.

The project's scripts ran alone in the clone beside the DRC (``make signoff-own``): SLVT 20.88% (engine) and 10.58%
(top); utilization 56.4% and 80.0%, aspect ratios 0.6665 and 1.3333, channels 10.008 um, 0 shapes on reserved
tracks; trunk wire below the allowed layers 383.0 um (engine) and 236.2 um (top); flat timing in functional mode at
SS -68.9 ps (TNS -8.79 ns) with hold met, at FF hold -3.3 ps (TNS -0.037 ns), flat skew 55.0 ps and insertion 559.0
ps at SS; in shift mode setup met at both corners (+375 ps at SS) and hold -3.3 ps at FF on the same endpoints. The
scan shift and four-state simulations had not finished at landing, and make's summary was not reached.
