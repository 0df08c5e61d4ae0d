Bus tap grants, the top's threshold voltage swaps and the engine's sign-off
=========================================================================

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
