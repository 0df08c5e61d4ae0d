# Perpignan-QCE: QUIC connection emulation block

`qce_top` emulates the transport state of 2,048 QUIC connections for one 400G port pair of the load-tester ASIC. Packet
events arrive on two 128-bit channels at the west edge, are hashed to eight identical connection engines (`qce_engine`,
a hardened partition with six SRAMs each), and leave as results on two 128-bit channels. Transmit results carry a
protected header, so the engines exchange header samples and masks with the chip's cipher block at the east edge.
Registers are reached over APB. The target is ASAP7 at 900 MHz (SS, 0.63 V, 100 C).

![routed top](runs/top_final.png)

The picture is the routed top of `whole-run-4`: the eight engines in two rows around the spine, the event and
result port registers in the west end column, the cipher port registers in the east end column, and the APB and
clock wires rising through the central channel from the south pins. The routed engine of the same run is in
[runs/engine_final.png](runs/engine_final.png). The
runs are described in [runs/second-pass.rst](runs/second-pass.rst), [runs/top-third-pass.rst](runs/top-third-pass.rst),
[runs/top-fourth-pass.rst](runs/top-fourth-pass.rst), [runs/release-2.rst](runs/release-2.rst),
[runs/repair-rounds.rst](runs/repair-rounds.rst), [runs/bus-taps-and-top-eco.rst](runs/bus-taps-and-top-eco.rst),
[runs/top-grid-ir.rst](runs/top-grid-ir.rst), [runs/cipher-port-register.rst](runs/cipher-port-register.rst),
[runs/top-hold-eco.rst](runs/top-hold-eco.rst), [runs/engine-views-derate.rst](runs/engine-views-derate.rst),
[runs/engine-clock-trunk.rst](runs/engine-clock-trunk.rst), [runs/engine-clock-leaves.rst](runs/engine-clock-leaves.rst), [runs/handoff-trial.rst](runs/handoff-trial.rst),
[runs/result-arbiter-room.rst](runs/result-arbiter-room.rst) and
[runs/engine-rate-and-order.rst](runs/engine-rate-and-order.rst), and the latest whole run in
[runs/whole-run-4.rst](runs/whole-run-4.rst).

## Targets and results

Figures name the run that gave them; the runs are in [runs/runs.rst](runs/runs.rst). Timing is at the slow corner
with scan flops, clock gates, 5% OCV and 33 ps setup uncertainty. The SRAMs have a typical view only, so every figure
that passes through them is an estimate. The bench rows and the engine's layout rows are of the current RTL
(`whole-run-4`, and `engine-final-8` or `engine-final-9` where a row says so). Rows of the top that name
`whole-run-4` are of the current RTL too. Its other layout rows, the flat rows and the IR figure of the top are of
the RTL before the engine repairs of runs/engine-rate-and-order.rst (ec945db's engine).

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, workload run | at least 1,980 events per 1,000 cycles | 1,998 | `ci-33` (bench) |
| event-to-result latency, no contention | at most 12 cycles | 12 for every result except ACK frames of more than two ranges, which take 11 + ceil(r/2) cycles for r ranges: 13 at 3 and 4 ranges, 19 at 15 and 16, 27 at 31 and 32 (a miss, in signoff/pending) | `ci-33`, `bench-repairs-1` (`ack_latency`) |
| one engine's event rate | one event every two cycles | 500 per 1,000 cycles with OPEN and with ACKRX, 497 with the plan's mix | `bench-repairs-1` (`engine_rate`) |
| ACK ranges encoded per cycle | 4 planned, 2 to 6 accepted | 2 a cycle on frames back to back, ceil(r/2) + 1 cycles a frame (8.9 cycles at 16 ranges, 16.9 at 32) | `bench-repairs-1` (`ack_rate`) |
| coverage of lines and branches | 90% each | 100% and 100% (three points excluded with reasons) | `ci-33` |
| mutants caught | 85% of 30, 70% of 20 in control logic | top draw 96.7% and 95%; engine draw passes with 2 survivors, both in `qce_eng_tx`: the bench's `engine_rate` run now fails the free count one (2,000 events in 4,000 cycles against 1,988 to 1,994), and the mask reset one has a port miter whose proof is undecided (runs/mutant-survivors.rst) | `ci-33`, `signoff-engine-15` |
| engine setup and hold at global route | met | setup -81.5 ps at SS and hold -26.4 ps at FF on the estimate after the repair rounds (-2.5 ps on the repair's own estimate), 0 overflow; `engine-route-9` met +11.1 ps and +5.7 ps | `whole-run-4` |
| engine setup and hold after routing, extracted | met | setup +3.3 ps at SS; hold -22.6 ps at FF in both modes on 61 scan stitches between pending table entries, a miss (in signoff/pending); engine-final-9 met +1.5 ps and +1.8 ps | `whole-run-4`, `signoff-engine-16` |
| engine slew | 0.32 ns | no pin over (worst 0.3039 ns at SS) | `whole-run-4` |
| engine routing, DRC and LVS | no overflow, no DRC | global route 0 overflow, 0 router violations after six passes; DRC and LVS pass | `whole-run-4` |
| engine sign-off | SIGNOFF PASS | SIGNOFF OPEN, 29 checks pass, hold open (row above); the whole run's summary reads SIGN-OFF OPEN, with the top's run OPEN on 27 checks (runs/whole-run-4.rst) | `whole-run-4` |
| clock skew and insertion, flat | skew within 100 ps, insertion within 595 ps | 104.0 ps and 608.0 ps at SS over every clock pin, SRAMs included, both misses; the latest pin is a top register (`u_res_merge1.room_decided`), and the 48 SRAM clock pins read 26.3 ps and 553.7 ps | `whole-run-4` |
| static IR drop | 3% a rail (2.5% top, 0.5% partition) | engine 0.358% on VSS with the M5 pairs at the row ends; top 1.54% on the worse rail | `whole-run-4` |
| top setup at placement | within 5% of the period (-0.055 ns) | -0.007 ns, with the result arbiter's room registers (top-place-35: -0.022 ns) | `top-route-17` |
| top setup and hold at global route | met | setup -0.007 ns (TNS -0.012 ns, the west event port into the distributor), hold +19.6 ps at FF, 0 overflow (top-route-13: -0.034 ns); on the repaired engine's views -0.2 ps after repair (TNS -0.0004 ns), hold +20.5 ps at FF, on the west result port's ready into a room register and two result bus paths (top-gr-24: -2.8 ps); on engine-final-9's views with SLVT trunk buffers and a clk pin buffer -12.8 ps after repair (TNS -0.018 ns, into `u_engine0/msk_valid`), hold +16.0 ps at FF | `top-route-17`, `top-gr-26`, `top-route-21` |
| top routing | no overflow, no DRC | global route 0 overflow, 0 router violations; routing, DRC and LVS pass | `whole-run-4` |
| top setup and hold after routing, extracted | met | setup +19.8 ps at SS and hold +12.1 ps in both modes at every corner, after threshold voltage swaps (-35.6 ps before the ECO) | `whole-run-4` |
| top slew | 0.32 ns | 9 pins over at SS, worst 0.5619 ns at a repeater input, a miss | `whole-run-4` |
| clock pin slew at TT | 60 ps | engine 45.5 ps, no pin over, with insertion 278.0 to 343.9 ps at SS; top 87.2 ps on 3 of 3,003 clock pins (`u_cph_if.drop_delay`), a miss | `whole-run-4` |
| flat timing, both modes | met | func mode: setup +3.3 ps at SS, hold -2.3 ps at SS and -22.6 ps at FF, the engines' scan stitch misses; shift mode reads the same hold misses | `whole-run-4` |
| SLVT share of cells | at most 35% | engine 19.73%, top 9.07%, final netlists | `whole-run-4` |
| engine size | about 26,000 cells (estimate) | 54,292 cells and 9,480 flops after synthesis of the current RTL (46,981 and 8,446 before the repairs), 64,739 placed, at `ACK_RANGES_PER_CYCLE` = 2 | `engine-final-8` |
| outlines (frozen) | engine 3:2, top 4:3 | engine 129.384 x 194.130 um; top 597.564 x 448.200 um | `engine-place-12`, `top-place-6` |
| engine starting utilization | 52% | 55.4% of the frozen engine core at the floorplan, a miss (in signoff/pending): the repaired RTL has 54,292 cells after synthesis against 46,981 when the outline froze; 60.8% after routing | `engine-final-8` |
| clock trunk wire below the allowed layers | 0 um | engine 94.4 um, top 56.0 um, both misses (219.4 um in `engine-final-8` before the route stage routed the trunk first) | `whole-run-4` |
| block signal shapes on reserved tracks | 0 | engine 0, top 0 | `whole-run-4` |
| engine power, workload run | | 56.6 mW (estimate: typical-only SRAM views) | `whole-run-4` |

The engine's figures of `engine-final-8` and `signoff-engine-15` come from the main build folder, where make rebuilt
the engine from synthesis of the current RTL; they are not from a whole run in a clean clone. The top's figures of `top-route-17`, `top-final-7` and `signoff-top-7`
come from an earlier build folder, where make rebuilt both levels from synthesis on a new machine; they are not from a
whole run in a clean clone. `own-scripts-4` is the project's flat timing, SLVT and layout scripts run by hand on the files of `signoff-engine-13`
and `signoff-top-7`; the scan shift and four-state simulations were not run on them. Whole runs in a clean clone were made twice as trials of the flow, under the
names release-1 and release-2, and neither is a release. Release-2's figures are in
[runs/release-2.rst](runs/release-2.rst).

## Status

The RTL is frozen, and both outlines above are frozen with it. Later RTL changes were made only for paths in a
timing report of the top. Three are in runs/second-pass.rst: `qce_regs` registers `core_drained`, `qce_res_merge`
keeps a copy of its tap grants beside the arbiter, and `qce_cph_if` lets the port's ready select last. Four are in
runs/top-third-pass.rst: a registered copy of the core reset for each top unit and engine, copies of the sample
grants beside the engines' taps, the result arbiter's own `decided` flag, and result store data that has no reset
and takes the bus in every cycle. One is in runs/release-2.rst: each row's result bus is ORed from the east engine to
the west one, so that its gate chain ends beside the west registers (release-1's top missed setup by 74 ps there).
Two are in runs/cipher-port-register.rst: the cipher port's ready reaches only a port register in its cycle, and each
bus tap grant has a reset copy of its own. One is in runs/result-arbiter-room.rst: the result arbiter's room check is
registered at the arbiter and counts each granted slot as a stored beat. Each was proved against the previous unit
(`make formal`), the last one equal where every granted slot carries a beat and safe without that rule. The same target
proves the ACK encoder's header promise to the result queue by induction (doc/engine.rst).

After those, the engine's RTL was repaired for five faults seen at the ports of the top
([runs/engine-rate-and-order.rst](runs/engine-rate-and-order.rst)): samples and masked results are now served oldest
first, a masked result waits through at most one other result of its engine, OPEN and ACKRX keep one event every two
cycles, the encoder makes two ranges a cycle on frames back to back, and a long frame's header is promised a cycle
earlier. Each has a bench test that failed before. These changes call for a new layout of both levels on the frozen
outlines:

- `engine-final-8` laid out the repaired engine from synthesis to its views on the frozen outline (55.4% used at the
  start, against 52% at the freeze, and 60.8% at the end), with 0 router violations, setup +4.6 ps at SS and hold
  +4.9 ps at FF. Its sign-off (`signoff-engine-15`) passes 27 checks and fails two: 37 mask register clock pins read
  up to 69.8 ps of slew at TT against 60 ps, and the VSS drop is 0.503% against 0.5%. The ECO stage now gives such
  far registers a leaf buffer of their own (not yet signed off, see below). An earlier run of the same RTL, `engine-final-7`, sized its die from the
  cell area and grew past the frozen outline. The floorplan now takes the frozen outline, and `check_floorplan`
  fails on any other.
- A second layout of the repaired engine, `engine-route-10`, takes three flow changes for those misses and for the
  trunk wire: the grid stage adds an M5 supply pair at each row end beside the side SRAM columns, the tree stage
  gives far registers their own leaf buffer, and the route stage routes the clock trunk first and alone
  ([runs/engine-clock-trunk.rst](runs/engine-clock-trunk.rst)). It met setup (+11.1 ps) and hold (+5.7 ps at FF)
  at global route with no overflow, and its detailed route ended with 0 violations after seven passes, with 95.1 um of
  clock trunk wire below M5 and M6 (219.4 um in `engine-final-8`). As `engine-final-9` it meets setup (+1.5 ps) and
  hold (+1.8 ps at FF) extracted, and its sign-off (`signoff-engine-16`) passes 28 checks, IR among them (0.36%), with
  clocks open: 5 clock pins of one pending entry's mask registers read 232.09 ps of slew at TT, where the tree stage's
  far-leaf split missed them (runs/engine-clock-trunk.rst).
- The top on engine-final-8's views reached global route at -0.2 ps after repair (`top-gr-26`), once the cipher
  port's ready fanout and the sample arbiter were placed again (-48.7 ps in `top-route-20`), the tree repaired
  functional hold ahead of shift-mode hold (-13.7 ps in `top-gr-21`), the hold repairs kept a setup margin and the
  room registers took one more clock buffer (-2.8 ps in `top-gr-24`). Its detailed route was not run, and it has no
  routed database or sign-off.
- `whole-run-4` is `make -j2 signoff` on the current scripts from an empty build folder, with the tree stage's
  sibling split buffers in the engine, SLVT trunk buffers and a clk pin buffer in the top, and the ECO's threshold
  voltage swap without the resizer's last-gasp phase, which had resized a cell and stopped the ECO on its footprint
  check. The engine's clock pin slew is met, and its hold is missed by 22.6 ps at FF on scan stitches. The top meets
  setup and hold and misses slew, port skew and clock pin slew. Both sign-off runs, the project's scripts and their
  figures are in [runs/whole-run-4.rst](runs/whole-run-4.rst).

The hand-off views are of the engine before the repairs.
The scripts of earlier ECOs and metal changes that no current layout uses stay in the tree outside the build and CI:
`flow/engine_trunk.tcl` runs at 9b0a401.

The design is not signed off. What stands:

- The whole RTL at full size, the reference model and a twelve-run self-checking testbench that passes on the
  current RTL, with
  coverage and mutants through `signoff`, two Murphi models that pass (`make model`), and induction proofs of the
  last RTL changes (`make formal`). Of the engine's two surviving mutants, one now fails a bench case, and the other is read from the RTL as changing no result, with its proof undecided (runs/mutant-survivors.rst).
- Constraints for both levels and both modes, and the flow of both levels from synthesis through scan stitching,
  clock tree, routing, ECO, extraction and GDS, with the engine's views written one corner and mode a session.
  The top's ECO stage meets setup and hold by threshold voltage swaps alone (runs/top-hold-eco.rst).
- The engine before the repairs was signed off: built in a fresh clone with an empty build folder (`whole-run-3`),
  its run with `--release` gave SIGNOFF PASS with 29 checks (`signoff-engine-14`). The repaired engine passes 27 of
  29 (`signoff-engine-15`, see above).
- The top rebuilt from synthesis with the arbiter's room registers (`top-route-17`, `top-final-7`) meets setup
  (+2.3 ps at SS) and hold (+19.8 ps at FF) in its whole sign-off run (`signoff-top-7`), which passes 27 checks,
  among them equivalence, bench, gate simulation, crossings, IR (1.48%), routing, DRC and LVS. Flat timing across
  both levels meets setup and hold in both modes at both corners, with skew 65.1 ps and insertion 588.9 ps at SS
  (`own-scripts-4`).
- The hand-off views of the top (`make handoff`, [handoff/](handoff/README.rst)), written from `top-final-8`, with
  every reserved track open, its integration notes ([doc/integration.rst](doc/integration.rst)) and an own check of
  its abstract. The hand-off trial reads only those views, routes a chip net on a reserved M7 track across the top
  and another on a reserved M6 track over an engine with no router marker, and meets every port budget of both modes
  with the chip's registers inside a latency window that the notes give (`handoff-trial-10`,
  [runs/handoff-trial.rst](runs/handoff-trial.rst)).
- Release-2, a whole trial run of `make -j2 signoff` from a clean clone (not a release), with both sign-off runs, the
  project's own scripts and the summary (runs/release-2.rst).
- CI (`make ci`) runs the bench, coverage and mutants, the engine's flow through placement with its checks, and
  `signoff --early` on both levels.

What is open (each item with its figure in [signoff/pending](signoff/pending)):

- The engine of `whole-run-4` (`make -j2 signoff` from an empty build folder) misses hold: -22.6 ps at FF, -15.0 ps
  at TT and -2.3 ps at SS in both modes, on 61 scan stitches between pending table entries, where one register's
  QN drives the next one's SI with no cell between and the capture clock comes 56.6 ps late through one header
  clock buffer. The global route stage's last estimate already read -26.4 ps at FF, and the ECO's hold step swaps
  only cells between registers, so it found none (runs/whole-run-4.rst). Its clock pin slew (45.5 ps at TT) and
  every other check pass, with the tree stage's sibling split buffers.
- The top of `whole-run-4`, on that engine's views, meets setup and hold in both modes at every corner, and misses
  three items: 9 pins over the 0.32 ns slew limit (worst 0.5619 ns at SS, a repeater input), port skew 58.8 ps
  against 55.55 ps on 2 of 1,803 port registers (`u_res_merge1.room_decided`), and clock pin slew 87.2 ps at TT on
  3 of 3,003 pins. The committed hand-off views are still `top-final-8`'s, so the `rebuilt` check fails on them.
  The flat clock check that now counts the 48 SRAM clock pins had not run on this layout when this was written.
- The engine's mutant run (`signoff-engine-15`) leaves two survivors in `qce_eng_tx`. The bench now catches the
  waiting masked result's term in the free entry count. For the reset value of the mask input, a port miter against
  the mutated unit has an undecided proof (`make formal`, runs/mutant-survivors.rst).
- The engine rate under transmit-heavy load rests on the bench's 1% allowance: the plan's mix on one engine gives 997
  events in 2,000 cycles, and in runs made while the free-count test was written (95 to 97% TX, masks back after 31
  and 32 cycles) the RTL gave 993 to 999. These load cases are not in the bench, and the cause was not read.
- ACK frames of more than two ranges miss the 12-cycle latency: 11 + ceil(r/2) cycles for r ranges, 27 at 32 ranges.
  The header carries the frame's range and byte counts, so it leaves with the last group, and the encoder finds two
  ranges a cycle.

- Clock trunk wire runs below its layers: 219.4 um in the repaired engine (`engine-final-8`; 99.8 um before the
  repairs) and 50.0 um in the top. In the engine it lies mostly on M4 under the M6 guides of the pending table's header trees, where the detailed router left the guides
  (runs/engine-clock-trunk.rst). A stage that routes the straying trunk nets again with M2 to M4 blocked away from
  their pins (`flow/engine_trunk.tcl`, not in the flow) took the routed engine from 99.8 to 54.9 um but ended with
  10 router violations (`engine-trunk-20`). A copy of each clock gate for every four flops at the leaves took the
  engine's trunk nets from 369 to 179 and cleared the crowding of trunk guides over the pending table, but its
  detailed route did not finish, so its trunk wire is not known (`engine-gate-copies-8`, a scratch build, not in
  the flow). In the top the wire lies near the pins of the tree's own buffers.
- The top has no recorded figures, since it has no signed-off run. In `whole-run-3` the top was still in detailed
  routing when the engine's release run had passed, so the top's run with `--record`, its run with `--release` and
  the project's own scripts on that build were not reached. No release has been made.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, formats, registers, resets; the specification that the testbench checks
- [doc/engine.rst](doc/engine.rst) and [doc/top.rst](doc/top.rst): interfaces inside the engine and to the register file
- [doc/model.rst](doc/model.rst): the Murphi models and what they found
- [doc/integration.rst](doc/integration.rst): pins, clock arrival, resets and port budgets, power grid and bumps,
  reserved tracks and scan, for the chip's integration (pin table in doc/pins.rst, `make pins`)
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the runs that cover them
- [runs/runs.rst](runs/runs.rst): the runs table and a record of each run that decided something

## Tools and commands

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, and the machine's `signoff` command, which is the project's sign-off. `rumur` (Debian
package) runs the Murphi models.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the engine's flow through placement with its checks, and `signoff --early` on both levels |
| `make engine` | the engine from synthesis through placement and setup repair (build/qce_engine/) |
| `make engine-final` | the engine through scan stitching, clock tree, routing, ECO, extraction, GDS and its views for the top |
| `make top-final` | the top from synthesis to GDS on the engine's final views, with its checks |
| `make -j2 signoff` | both levels to GDS, both sign-off runs (the engine's beside the top's flow), the project's own scripts and a summary (build/signoff/summary.txt); several hours |
| `make handoff` | the top's hand-off views from its final database (abstract LEF, Liberty at SS, FF and TT in both modes, SDC of each mode, both levels' netlists and SPEF, merged GDS) in build/handoff/, and the abstract check |
| `make handoff-update` | copies the abstract and Liberty into [handoff/](handoff/README.rst), where sign-off holds them equal to the built ones |
| `make handoff-trial` | reads only the hand-off LEF and Liberty, routes two chip nets over the top and times its ports (outside CI, [runs/handoff-trial.rst](runs/handoff-trial.rst)) |
| `make model` | the Murphi models (outside CI) |
| `make pins` | doc/pins.rst, the pin table, from the top's final database |

Runs use eight threads, fixed in the Makefile, so that they repeat.
