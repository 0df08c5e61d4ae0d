Whole run whole-run-5: the engine with 22 pending entries and seven scan chains
===============================================================================

Two faults of the engine's RTL and the layout misses of ``whole-run-4`` went into one new run of both levels. The
RTL changes came first (0b904cd):

- One engine took 9,952 to 9,967 events in 20,000 cycles with 96% TX and 4% ACKRX on random slots and masks back
  31 or 32 cycles after their samples (the bench's new check in ``engine_rate``, seeds 14, 21 and 3). An entry
  lives 35 to 37 cycles, issue holds two more for TX events in the address, select and update cycles, and a masked
  result that arrives in the cycle after another waits in its entry, which stops TX issue. The engine now has 22
  pending entries (tags 0 to 21), and the same check reads 10,000 on all three seeds.
- The engine's 9,480 flops gave six chains of 1,580 against the plan's 1,500. The engine has seven scan ports a
  side and the top 60 (``scan_in[59]`` is the ``pclk`` chain).
- The engine's route stage repairs hold alone again after its second repair round, until the incremental route
  after it leaves no miss at FF, and stops otherwise (``whole-run-4`` read +10 ps on the repair's estimate and
  -26.4 ps after the route that followed).

We ran ``make -j2 signoff`` with ``--record`` for both levels in a new, empty build folder on 0b904cd at eight
threads.

Engine
------

Synthesis gave 55,273 cells and 9,810 flops (55,273 against 54,292, 9,810 against 9,480 in ``whole-run-4``).
The floorplan starts at 56.2% of the frozen core (``scripts/check_floorplan.tcl``). The stitch stage made seven
chains of 1,401 and 1,402 flops. The tree read 269.0 to 310.3 ps of insertion at SS at its estimate.

Global route ended with 0 overflow and met hold after the two repair rounds, so no hold round ran::

  route: after the repair round with repair_tns 100
  slow: setup WNS -13.1 TNS -33.2, hold WNS 27.2 TNS 0.0 (ps)
  fast: setup WNS 130.4 TNS 0.0, hold WNS 4.7 TNS 0.0 (ps)

The trunk's detailed route took 1,235, 5, 7 and 0 violations in four passes, the other nets 24,410, 3,179, 1,970,
118, 20 and 0 in six. The ECO read the extracted database::

  eco: setup -4.0 ps, hold 4.7 ps, 8 slew and capacitance violations
  eco: 4 cells to swap threshold voltage

The four swaps took no picosecond off the worst path, whose cells are all SLVT already, and the ECO has no step that
repairs slew on the routed database. The engine's sign-off (``--record``, runs/signoff.csv) passed 27 checks,
among them hold in both modes at every corner (+4.7 ps at FF), clocks (skew 59.0 ps, clock pin slew 44.6 ps at TT,
port skew 11.9 ps), IR (0.358%), DRC, LVS, gate simulation and mutants (28 of 30, control 20 of 20). It failed two::

  FAIL  electrical   11 of 13 items passed, 664 s
          fail slew/func/SS: 8 pins over; worst _82697_/A 0.3316 ns (at most 0.32), _82652_/A 0.331 ns (at most 0.32)
  FAIL  slack        35 of 37 items passed, 665 s
          fail setup/func/SS: -0.003994 ns (at least 0), u_ctx.u_ack.select_bits[27]$_DFF_P_/QN to u_out.data[0][65]$_DFFE_PP_/D; 2 of 20234 endpoints miss, by 0.007077 ns in all
          fail pending/hold/*: nothing fails under the pending row qce_engine:slack:hold/*: remove the row

The project's scripts on the engine: SLVT 21.03%, clock trunk wire 88.8 um below M5 and M6 (94.4 um in
``whole-run-4``).

Outside the build we tried the ECO's repair round on a copy of the routed database, with the round taken whenever a
miss is left after the swaps. It stopped in ``repair_design``::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin '_76426_/Y' and net '_11805_' at grid (101175, 29355): found route to 1 pins, expected 2

It stopped in the same way after a fresh global route of the whole block ahead of the repair. With the repair on
placement parasitics instead, it put 26 buffers on the 14 nets over the slew limit and found no setup miss on that
estimate. The detailed route of the 1,342 nets around them then stopped at 70% of its first pass on a pin that the
ECO had not touched, as in ``engine-eco-10`` to ``engine-eco-12``::

  [ERROR DRT-1231] Pin u_ctx.u_space\[0\]$_DFFE_PP_/SI does not have access point

The engine's setup and slew misses therefore stand in signoff/pending.

Top, first attempt
------------------

The top's floorplan stopped on the 206 south pins, which found 194 slots in the 8 um of the central channel that the
pin region took (PPL-0111). The region now takes 9 um of the 10 um channel. Its tree stage has two new steps: a far register whose own leaf driver is the nearest gets a leaf buffer beside it, and the room
registers keep the tree's clock (their worst input paths go to SLVT instead), which put them 19 ps after the mean
arrival at SS at the tree's estimate, where ``whole-run-4`` had them 34 to 40 ps after it.

Global placement ended its last steps on a jump of its wirelength::

      340 |   0.1570 |  9.261548e+05 |   +5.40% |  2.06e-05 |
      348 |   0.0959 |  1.180795e+06 |          |  2.85e-05 |

``whole-run-4`` had met a divergence at the same point and reverted to its snapshot at 24% overflow (762,351 um).
The legalized wirelength was 1,246,411 um against 835,534 um, and global route took 55 minutes and ended with
25,559 of overflow, most of it in the spine beside engines 1 and 5. The route stage was stopped there. Global
placement now stops at 25% overflow and leaves the rest to legalization (1,246,411 um to 913,799 um legalized).

Top, second attempt
-------------------

With placement stopped at 25% overflow the top's tree met setup on its estimate again (+0.1 ps at SS, hold +21.8 ps),
with the room registers 3.6 to 15.4 ps after the mean arrival. Global route had no overflow (1,096,487 um of wire,
86 seconds) but missed setup more than ``whole-run-4`` did after its repair (-12.9 ps there)::

  global route before repair slow: setup WNS -153.8 TNS -45249.9, hold WNS -0.9 TNS -0.9 (ps)
  global route slow: setup WNS -54.3 TNS -5875.2, hold WNS 28.9 TNS 0.0 (ps)

The worst paths run from ``cph_sample_ready`` into the sample data registers of ``u_cph_if``, as in earlier tops. The
trunk, routed alone with the keep-out in place ahead of pin access, ended with 0 violations after four passes
(202, 19, 7, 0). The detailed route of the other nets read 27,381 and 5,658 violations after its first two passes
when this record was written; its end, the ECO and the top's sign-off are not part of this record.
