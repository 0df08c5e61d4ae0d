Bus tap grants, the top's threshold voltage swaps and the engine's sign-off
===========================================================================

The top on the new grid (``top-final-4``) missed setup by 49.9 ps on the sample bus once extracted, and the engine that
main builds had no whole sign-off run. These runs placed the bus grants where the plan puts them, gave the top the
engine's ECO move, and signed the engine off.

Engine: whole sign-off run
--------------------------

make rebuilt the engine's ECO stage in the main build folder at eight threads. It picked the same two swaps as
``engine-final-4`` (``_72025_`` and ``_73645_`` to SLVT) and wrote the views one corner and mode a session. The whole
run with ``--record`` (``signoff-engine-10``) passed 27 checks and failed only the record check, on its stale pending
row::

  FAIL  record       0 of 1 items passed, 0 s
        fail pending/*: nothing fails under the pending row qce_engine:record: remove the row
        note: 14 figures were written to runs/signoff.csv, not compared

The row was removed and runs/signoff.csv committed. The next whole run (``signoff-engine-11``) compared the figures
and gave::

  SIGNOFF PASS qce_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  figures: bench_events_per_kcycle=1994 bench_latency_cycles=12 synth_cells=46981 ... setup_slack_ns=0.007827
  hold_slack_ns=0.003101 timed_endpoints=35542 exceptions=2 excepted_endpoints=0

Top: bus tap grants
-------------------

The RTL keeps a copy of each sample grant and each result grant beside the engine's tap, where it gates the engine's
data onto the bus. The placer did not put them there. On ``top-route-10``'s placed database the eight sample grant
registers stood between x = 426 and 439 um, beside their arbiter, and two of the four result grants of each row were
110 to 130 um from their engine's pins. On the worst path the grant of engine 0 ran 310 um west to its gate at x =
117 um, and the gated data ran back east through the same column::

  535.7 ^ u_cph_if.engine_grant[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)       426.4 um
  648.1 v _15492_/Y (INVx2_ASAP7_75t_SL)                                     427.0 um
  ...
 1045.0 v _21693_/Y (AO22x2_ASAP7_75t_SL)                                    117.5 um
 1413.8 v _21696_/Y (OR4x1_ASAP7_75t_SL)                                     427.0 um
 1610.3 v u_cph_if.store_data[0][52]$_DFFE_PP_/D                             579.8 um
  -49.9   slack (VIOLATED)

The place stage now fixes each of the 16 tap grant registers during global placement at the middle of its engine's
128 data pins (``smp_data`` or ``res_data``), 3 um into the spine. With the register alone fixed (main build, stopped
after global route), the synthesized inverter and buffer tree behind it stayed by the arbiter, and the grant still
crossed the row before its gates::

  global route slow: setup WNS -155.7 TNS -6045.2, hold WNS 36.8 TNS 0.0 (ps)

The tree (240 inverters and buffers, 15 for each grant) now goes with the register. In a scratch folder at four
threads (``top-gr-3``) the sample bus's worst path at global route came to -0.8 ps::

  global route before repair slow: setup WNS -145.0 TNS -37366.9, hold WNS 23.8 TNS 0.0 (ps)
  global route slow: setup WNS -44.4 TNS -126.5, hold WNS 34.6 TNS 0.0 (ps)

The worst endpoint is now the register file's drain flag (``u_res_merge0.stored[1]`` into ``u_regs.drained_q``,
-44.4 ps), then ``cph_sample_ready`` into the east store (-19.8 ps). The drain flag's AND tree was placed with its
levels at alternating ends of the die: from the west result store at x = 17 um to an AND4 at 317 um, an AND3 at
61 um, an AND5 at 471 um and the flag at 294 um, about 1,100 um of wire.

Three fixes for the drain flag were tried in scratch folders at four threads:

- The gates that serve only the drain flag (19 cells, traced back from its D pin through AND gates and buffers whose
  every load is in the tree) fixed at the middle of the spine during global placement, with the sample arbiter's
  registers fixed too (``top-place-30``). Global placement ended with a much longer wire length (1.95e6 um against
  1.45e6), and placement read -845.7 ps after repair. With the drain gates alone fixed (``top-place-31``), the sample
  arbiter's registers followed the grant copies out to the engines: -508 ps at placement after repair (a repeat at
  two threads read -1,140 ps before repair and was stopped).
- The sample arbiter's 51 registers fixed at the middle of the eight request pins, without the drain gates
  (``top-gr-4``). Placement read -13.4 ps, but global route -65.9 ps with TNS -14.2 ns, on ``cph_sample_ready`` into
  the east store. Not adopted.
- The same 19 drain gates moved onto the drain flag's register after global placement, so that global placement is
  unchanged and the legalizer spreads them around the register (``top-gr-5``). This was adopted::

    place: 19 drain flag gates moved to the drain flag register
    cts slow: setup WNS -99.6 TNS -109.5, hold WNS 23.2 TNS 0.0 (ps)
    global route before repair slow: setup WNS -171.2 TNS -42637.6, hold WNS 23.6 TNS 0.0 (ps)
    global route slow: setup WNS -4.5 TNS -72.2, hold WNS 35.5 TNS 0.0 (ps)
    global route fast: setup WNS 138.6 TNS 0.0, hold WNS 13.1 TNS 0.0 (ps)

  The worst paths left at global route are ``cph_sample_ready`` into the east store (-4.5 ps), whose input delay is
  720 ps of the 1,111 ps period.

.. list-table::
   :header-rows: 1

   * - run
     - place stage
     - global route, setup at SS
     - worst endpoint at global route
   * - ``top-route-10``
     - as before
     - -24.4 ps
     - sample bus (final: -49.9 ps)
   * - main build, stopped
     - grant registers fixed
     - -155.7 ps, TNS -6.05 ns
     - sample bus
   * - ``top-gr-3``
     - grant registers and their trees fixed
     - -44.4 ps, TNS -0.13 ns
     - drain flag
   * - ``top-gr-4``
     - and the sample arbiter fixed
     - -65.9 ps, TNS -14.2 ns
     - ``cph_sample_ready``
   * - ``top-gr-5``
     - grant trees fixed, drain gates moved after global placement
     - -4.5 ps, TNS -0.07 ns
     - ``cph_sample_ready``

Top: threshold voltage swaps after extraction
---------------------------------------------

The top's ECO stage now takes the engine's move: the resizer picks swaps to a faster threshold voltage on the
extracted routed database (``repair_timing -sequence vt_swap -skip_last_gasp``), and ``flow/vt_swap.tcl`` makes them
in a session of its own, where every net keeps its wire. On a copy of ``top-route-10``'s routed database (scratch
folder, four threads):

.. list-table::
   :header-rows: 1

   * - resizer margin
     - swaps
     - setup at SS, resizer's figure
     - setup at SS, new session
     - hold at FF
   * - none (before)
     - 0
     - -49.9 ps, TNS -0.46 ns
     - -49.9 ps
     - +1.2 ps
   * - 5 ps
     - 62
     - +5.4 ps
     - -8.4 ps, TNS -26.6 ps
     - +1.2 ps
   * - 25 ps
     - 83
     - +22.4 ps
     - +11.1 ps
     - +1.2 ps

The new session read the swapped database with the same extraction and found no slew or capacitance violation. Its
figure is 11 to 14 ps below the resizer's, which keeps its own estimate for the nets of a swapped cell; reading the
extraction again in the resizer's session did not change its figure. The first try without ``-skip_last_gasp`` also
resized an OR4x1 to an OR4x2, a wider cell that the stage refuses. The stage aims 25 ps above zero.

Top: routed with the tap grants (main build)
--------------------------------------------

make took the top from its placement in the main build folder at six threads, on the views of the engine above,
with the tap grants of ``top-gr-3`` and the threshold voltage swaps (53da3d8, ``top-route-11``). Placement, the scan
stitch, the tree and global route repeated ``top-gr-3`` exactly at six threads as at four (-88.4 ps after the tree,
-44.4 ps at global route, 0 overflow). The detailed route reached 0 violations in 13 passes. The ECO stage found::

  eco before slow: setup WNS -18.7 TNS -137.2, hold WNS 32.3 TNS 0.0 (ps)
  eco before fast: setup WNS 131.0 TNS 0.0, hold WNS -3.5 TNS -7.0 (ps)
  eco: 535 cells to swap to a faster threshold voltage, 0 sized cells left out
  swap: 535 cells swapped, their nets keep their wires

and the final stage, on its own extraction (``top-final-5``)::

  final slow: setup WNS -18.7 TNS -40.9, hold WNS 32.3 TNS 0.0 (ps)
  final fast: setup WNS 131.0 TNS 0.0, hold WNS -3.5 TNS -7.0 (ps)

Once extracted, neither the drain flag (-44.4 ps at global route) nor the sample bus was among the misses; why the
drain flag's path gained at detailed routing was not examined. The swaps took the total from -137.2 to -40.9 ps, but not the worst path, from
``cph_sample_ready`` into ``u_cph_if.store_tag[2][6]``, whose cells are all SLVT already: the port's 720 ps input
delay leaves 265 ps of logic and 35 ps of setup time behind an AOI21x1 with 74 ps of slew at the register. Hold at FF
missed by 3.5 ps on a result arbiter's pending count (``u_res_merge0.pending[2][1]`` into
``pending_last[2][2]``), which read +13.7 ps at global route with 15 ps of margin kept.

The stage's own checks then failed (``make top-final`` exit 2) on 54 unconstrained endpoints and two input ports
without input delay::

  CHECK FAILED: check_setup: Warning: There are 2 input ports missing set_input_delay.
  CHECK FAILED: unconstrained endpoint u_apb_rst_sync.stage1$_DFF_P_/D
  CHECK FAILED: unconstrained endpoint u_engine0/scan_in[0]

``top-final-4`` had failed the same way; the failure went unnoticed, since the GDS and the views are written before the
checks. The endpoints are the SDC's own exceptions: in func mode the scan_in ports are false paths (timed in shift
mode since a90729f), so the chain heads and the engines' scan_in pins behind them have no constraint, and rst_n and
presetn have a max delay to their synchronizers instead of an input delay. On the placed database the check failed
on the same pins. ``flow/top_checks.tcl`` now passes such an endpoint only when buffers and inverters alone join it to
the port that the exception names, and the two reset ports only while a path from them is timed. It passes on the
placed and the final database (52 and 56 such endpoints and ports), and fails on an SDC without the rst_n bound::

  CHECK FAILED: input port rst_n has no input delay
  CHECK FAILED: unconstrained endpoint u_core_rst_sync.stage1$_DFF_P_/D

Top: sign-off run and own scripts
---------------------------------

The whole run of that top (``signoff-top-6``, eight jobs, main build folder, with ``signoff-engine-11``'s folder as the
engine's run) passed lock, size, structure, design, equivalence, placement, crossings, bench, gate simulation,
coverage, RTL, mutants, parasitics, corners, LVS, grid, exceptions, clocks, constraints, SDC, power, IR and routing.
LVS now passes (release-2's strap short is gone). Open::

  OPEN  electrical   7 of 13 items passed, 2029 s
        fail slew/func/SS: 16 pins over; worst u_regs.results_hold[20]$_DFFE_PP_/SE 0.3256 ns (at most 0.32)
        fail slew/func/FF: 36 pins over; worst u_regs.results_hold[20]$_DFFE_PP_/SE 0.3421 ns (at most 0.32)
  OPEN  slack        27 of 30 items passed, 2032 s
        fail setup/func/SS: -0.020143 ns (at least 0), cph_sample_ready to u_cph_if.store_tag[2][6]$_DFFE_PP_/D;
        4 of 5008 endpoints miss, by 0.04578 ns in all
        fail hold/func/FF: -0.003538 ns (at least 0), u_res_merge0.pending[2][1]$_SDFF_PP0_/QN to
        u_res_merge0.pending_last[2][2]$_SDFFCE_PN0P_/D; 2 of 7978 endpoints miss, by 0.006959 ns in all

Every slew miss is an SE pin on the scan_en tree. The scan stitch releases scan_en from its case analysis for
repair_design, since the resizer skips a constant net, but the route stage's repair with 20% margin did not. It now
releases it too (0ca636d); no top has been routed with that yet. IR rose to 2.21% on VDD and 2.16% on VSS
(release-2: 0.93% and 0.99%), with the worst points at the engines' pins in the west and east columns; the limit is
2.5%, and the cause of the rise has not been examined. The run took 2 h 26 min, most of it in the DRC's 540 windows, which found
nothing beyond the classes that stock blocks break; it and levels failed only on their pending rows, which had been
written before the run (the grid's V7 markers of release-2 and the engine's missing pass) and have been removed::

  FAIL  drc          3 of 4 items passed, 8783 s
        fail pending/*: nothing fails under the pending row qce_top:drc: remove the row
        note: the deck ran on 540 of the die's 2700 windows; --seed draws others
  FAIL  levels       1 of 2 items passed, 0 s
        fail pending/*: nothing fails under the pending row qce_top:levels: remove the row
  SIGNOFF FAIL qce_top (not signed off): 25 passed; failed: drc, levels; open: slack, electrical, record

So once the rows are gone the top stands open on slack, electrical and record alone.

The project's own scripts (``own-scripts-3``, ``make signoff-own`` at four threads, beside the DRC):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - SLVT share
     - engine 20.78%, top 14.68%
   * - layout, engine
     - utilization 56.5%, aspect 0.6665, 0 reserved-track shapes, 98.9 um trunk wire (85 nets)
   * - layout, top
     - utilization 79.9%, aspect 1.3333, channels 10.008 um, 0 reserved-track shapes, 39.1 um trunk wire (27 nets)
   * - flat timing, func SS
     - setup -17.6 ps (TNS -64.6 ps), skew 63.6 ps, insertion 557.7 ps
   * - flat timing, func FF
     - setup +122.2 ps, hold -3.5 ps (TNS -7.0 ps), skew 56.8 ps, insertion 367.0 ps
   * - flat timing, shift SS
     - setup +706.8 ps, hold +18.7 ps
   * - flat timing, shift FF
     - setup +1,205.7 ps, hold -3.5 ps (TNS -7.0 ps), the same arbiter path
   * - scan shift simulation
     - pass, 52 chains flushed in 2,880 shift cycles
   * - four-state simulation
     - pass, 7 controls known for 64 pclk cycles after reset, 0 beats with unknown bits

Top: route stage for the next run
---------------------------------

Two changes to the route stage follow from ``signoff-top-6``: scan_en is released from its case analysis for
repair_design (the SE slew misses), and hold keeps 25 ps instead of 15 ps at global route (the worst hold at FF read +13.7 ps
at global route and -3.5 ps once extracted). On ``top-gr-5``'s tree (drain clone's database, two threads,
``top-gr-6``, stopped after global route)::

  [INFO RSZ-0034] Found 13 slew violations.
  [INFO RSZ-0038] Inserted 14 buffers in 13 nets.
  [INFO RSZ-0046] Found 3005 endpoints with hold violations.
      final |       0 |       0 |            0 |    +0.1% |  23.405 |   0.000 | u_cph_if.store_data[2][39]$_DFFE_PP_/SI
  global route slow: setup WNS -4.1 TNS -64.7, hold WNS 51.3 TNS 0.0 (ps)
  global route fast: setup WNS 138.6 TNS 0.0, hold WNS 23.4 TNS 0.0 (ps)

against 4 slew violations, hold +13.1 ps at FF and setup -4.5 ps in ``top-gr-5``. No top has been routed with these
changes.

Top: routed with the drain flag fix (drain clone)
-------------------------------------------------

A clone at f218c2d (tap grants and drain flag gates, without the route stage changes above) was taken through make
at six threads beside these runs (``top-route-12``). Global route repeated ``top-gr-5`` (-4.5 ps), and the detailed
route reached 0 violations in 16 passes. The ECO stage and the final stage's extraction (``top-final-6``)::

  eco before slow: setup WNS -59.4 TNS -369.7, hold WNS 26.6 TNS 0.0 (ps)
  eco: 543 cells to swap to a faster threshold voltage, 0 sized cells left out
  final slow: setup WNS -29.2 TNS -31.2, hold WNS 26.6 TNS 0.0 (ps)
  final fast: setup WNS 132.9 TNS 0.0, hold WNS -6.3 TNS -11.2 (ps)

The sample port paths now meet or miss by 1.4 ps at most, but one path is left at -29.2 ps: the row's registered
reset copy ``rst_merge[0]`` into the tap grant of engine 3 (``u_res_merge0.tap_grant[3]``), which now stands beside that
engine's pins at the row's east end. Hold at FF is -6.3 ps, before the route stage's larger hold margin. No sign-off
run has judged this top.
