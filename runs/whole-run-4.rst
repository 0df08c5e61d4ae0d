Whole run whole-run-4: both levels from an empty build folder
=============================================================

A clean checkout of d15505d stopped in ``make -j2 signoff`` at the engine's ECO stage, with no sign-off of either
level::

  eco: setup -2.6 ps, hold 4.4 ps, 0 slew and capacitance violations
  [WARNING RSZ-0062] Unable to repair all setup violations.
  Error: engine_eco.tcl, 121 eco: _50660_ changed its footprint from INVx4_ASAP7_75t_SL to INVx5_ASAP7_75t_SL

The ECO's setup step asks the resizer for threshold voltage swaps only (``repair_timing -sequence vt_swap``), since
a swapped cell must keep its routed wires. The resizer still ran its last-gasp phase, which sizes cells up, and
ASAP7's Liberty gives no cell footprints that would hold such a move to the same width. The stage's own footprint
check then stopped it, as it should. On a 25-stage SLVT inverter chain (a scratch script, not in the repository) the
same call resized 3 to 10 inverters from INVx2 to INVx3 at three clock periods, and none with ``-skip_last_gasp``.
The ECO now skips that phase (0170b07), as the top's ECO already did. The footprint check stays.

We then ran ``make -j2 signoff`` in the main checkout with a new, empty build folder at eight threads. The make
started on d15505d and read 0170b07's ECO script when it reached that stage, so every stage ran on 0170b07's files.

Engine
------

The engine went from synthesis to its views in 2 hours 5 minutes (global route 21 minutes, detailed route 80
minutes). Synthesis gave 54,292 cells and 9,480 flops, as before. The tree stage's sibling split buffers read 260.0
to 301.5 ps of insertion at SS at its estimate. Global route ended with 0 overflow, but its last estimate after the
two repair rounds missed setup and hold::

  route: after the repair round with repair_tns 100
  slow: setup WNS -81.5 TNS -198.9, hold WNS -6.6 TNS -28.4 (ps)
  fast: setup WNS 56.6 TNS 0.0, hold WNS -26.4 TNS -953.3 (ps)

The repair itself had read -2.5 ps on its own incremental estimate. The detailed route took 24,482 violations to 0
in six passes (24,482, 2,974, 2,049, 156, 4, 0). Extracted, the ECO stage read::

  eco: setup 3.3 ps, hold -22.6 ps, 0 slew and capacitance violations
  eco: 0 clock leaf nets with registers over 40 um from their driver
  eco: 0 cells to a slower threshold voltage for hold
  eco: left as routed (set QCE_ECO_REPAIR=1 to repair)

So the setup swap, and with it the repaired call, was not exercised in this run. The same scripts on another
machine read -2.6 ps of setup and +4.4 ps of hold at the same point, so the flow does not repeat exactly from one
machine to another at eight threads.

The hold misses are scan stitches between pending table entries, a register's QN straight into the next one's SI.
The capture clock of ``u_tx.g_entry[12].header_q[58]`` comes 56.6 ps late at FF through one header clock buffer
(``clkbuf_3_6_0_u_tx.g_entry[12].header_clk``, 5.9 fF), and no cell stands between the two registers, so the ECO's
hold step, which swaps only cells between registers, had nothing to take.

The engine's sign-off in the make (four jobs) passed 27 checks::

  FAIL  slack        30 of 36 items passed, 713 s
  FAIL  clocks       10 of 11 items passed, 1030 s
          fail pending/*: nothing fails under the pending row qce_engine:clocks: remove the row
  FAIL  record       15 of 16 items passed, 0 s
          fail hold_slack_ns: -0.022569, recorded as 0.004866 (within 0.0222)
  SIGNOFF FAIL qce_engine (not signed off): 27 passed; failed: slack, clocks, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-engine-16`` (engine-final-9)
     - whole-run-4
   * - setup at SS, hold at FF
     - +1.5 ps, +1.8 ps
     - +3.3 ps, -22.6 ps (61 of 19,570 endpoints, both modes)
   * - clock pin slew at TT
     - 232.09 ps on 5 of 9,480 pins
     - 45.5 ps, 0 pins over
   * - insertion at SS after the final stage
     - 250.1 to 380.8 ps
     - 278.0 to 343.9 ps
   * - IR drop
     - 0.36%
     - 0.358% (VSS), 0.352% (VDD)
   * - power on the workload run, wire length
     - 56.5 mW, 527,626 um
     - 56.62 mW, 536,430 um

The clock pin slew is met with the tree stage's sibling split buffers, so the pending row ``qce_engine:clocks`` was
removed, and the hold miss stands as ``qce_engine:slack:hold/*`` with its figures.

Top
---

The top went from floorplan to GDS in 1 hour 54 minutes on the engine's new views. Its ECO met setup by threshold
voltage swaps::

  eco before slow: setup WNS -35.6 TNS -702.6, hold WNS 47.2 TNS 0.0 (ps)
  eco with the setup swaps slow: setup WNS 19.8 TNS 0.0, hold WNS 47.3 TNS 0.0 (ps)
  eco with the setup swaps fast: setup WNS 151.5 TNS 0.0, hold WNS 12.7 TNS 0.0 (ps)

Its sign-off run (eight jobs) passed slack in every mode and corner (30 of 30 items), equivalence, bench, gate
simulation, crossings, IR, routing and LVS, and failed these::

  fail slew/func/SS: 9 pins over; worst wire5609/A 0.5619 ns (at most 0.32), _18110_/A2 0.5268 ns (at most 0.32)
  fail port_skew/func/SS/clk: 0.058814 ns (at most 0.05555), u_res_merge1.room_decided$_SDFF_PP1_/CLK at 0.572, mean 0.5132; 2 of 1803 port registers over
  fail slew/func/TT: 87.182 ps (at most 60), u_cph_if.drop_delay$_SDFF_PP0_/CLK; 3 of 3003 pins over
  fail handoff/qce_top_slow.lib: 5021 entries differ from build/handoff/qce_top_slow.lib

The last one is the ``rebuilt`` check: the committed hand-off views are ``top-final-8``'s, of the engine before its
repairs.

The top's sign-off passed DRC, LVS, IR (1.54%) and every slack item, with setup +19.8 ps and hold +12.1 ps::

  SIGNOFF FAIL qce_top (not signed off): 27 passed; failed: clocks, electrical, rebuilt, levels; open: record

The ``levels`` check reads the engine's report, which says FAIL. The old pending row ``qce_top:*`` did not cover the
top's checks, since a check name takes no wildcard, so each miss now has a row of its own.

Record and the project's scripts
--------------------------------

``signoff run signoff/qce_engine.toml --record`` on the same engine wrote its figures to ``runs/signoff.csv``
(setup +3.3 ps, hold -22.6 ps, 56.62 mW, 536,431 um), which held ``signoff-engine-15``'s until then. It read the
pending list before the ``qce_engine:clocks`` row was removed, so it also failed on that row.

The make's own scripts gave, before this record was written:

.. list-table::
   :header-rows: 1

   * - script
     - figures
   * - slvt_share
     - engine 19.73%, top 9.07%: pass
   * - check_layout
     - reserved track shapes 0 at both levels; clock trunk wire 94.4 um in the engine and 56.0 um in the top: misses
   * - flat_timing, func mode
     - setup +3.3 ps at SS; hold -2.3 ps at SS and -22.6 ps at FF (the engine's stitches); skew 104.0 ps and
       insertion 608.0 ps at SS (at ``u_res_merge1.room_decided``), against 100 and 595 ps: misses

   * - flat_timing, shift mode
     - the same hold misses (-2.3 ps at SS, -22.6 ps at FF), setup +175.5 ps at SS
   * - scan_shift
     - all 52 chains flushed in 3,224 shift cycles; the engine's 48 chains of 1,580 flops are over the limit of 1,500:
       a miss

   * - four_state, check_abstract
     - pass

The make ended with ``SIGN-OFF FAIL`` and exit 2. Both sign-off runs had read the pending list as it stood before
this run's rows, and the scan chain row came after the summary. With the rows now in signoff/pending, ``make
signoff-summary`` reads every script's miss as open and still fails on the two sign-off runs' own verdicts, which a
new run of each must renew.

Both sign-off runs were then made again on the same files with the new rows (``make -j2 signoff-engine signoff-top
ENGINE_SIGNOFF_JOBS=6``, then ``make signoff-summary``), and the summary exited 0::

  SIGNOFF OPEN qce_engine (not signed off): 29 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF OPEN qce_top (not signed off): 27 passed; open: clocks, electrical, rebuilt, levels, record; not applicable: frozen, antenna
  SIGN-OFF OPEN
