# Perpignan-QCE: QUIC connection emulation block

`qce_top` emulates the transport state of 2,048 QUIC connections for one 400G port pair of the load-tester ASIC. Packet
events arrive on two 128-bit channels at the west edge, are hashed to eight identical connection engines (`qce_engine`,
a hardened partition with six SRAMs each), and leave as results on two 128-bit channels. Transmit results carry a
protected header, so the engines exchange header samples and masks with the chip's cipher block at the east edge.
Registers are reached over APB. The target is ASAP7 at 900 MHz (SS, 0.63 V, 100 C).

![routed top](runs/top_final.png)

The picture is the routed top of release-2, the second `make signoff` from a clean clone: the eight engines in two rows
around the spine, the event and result port registers in the west end column, the cipher port registers in the east
end column, and the APB and clock wires rising through the central channel from the south pins, with a short stack of
repeater rows halfway up. The routed engine of release-2 is in [runs/engine_final.png](runs/engine_final.png). The
runs are described in [runs/second-pass.rst](runs/second-pass.rst), [runs/top-third-pass.rst](runs/top-third-pass.rst),
[runs/top-fourth-pass.rst](runs/top-fourth-pass.rst), [runs/release-2.rst](runs/release-2.rst) and
[runs/repair-rounds.rst](runs/repair-rounds.rst).

## Targets and results

Figures name the run that gave them; the runs are in [runs/runs.rst](runs/runs.rst). Timing is at the slow corner
with scan flops, clock gates, 5% OCV and 33 ps setup uncertainty. The SRAMs have a typical view only, so every figure
that passes through them is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, workload run | at least 1,980 events per 1,000 cycles | 1,994 | `ci-7` (bench) |
| event-to-result latency, no contention | at most 12 cycles | 12 for every result kind | `ci-7` (bench) |
| coverage of lines and branches | 90% each | 100% and 100% (three points excluded with reasons) | `ci-7` |
| mutants caught | 85% of 30, 70% of 20 in control logic | top draw 96.7% and 90%; engine draw 100% and 95% | `ci-7`, `signoff-engine-3` |
| engine setup at placement | within 5% of the period (-0.055 ns) | -0.002 ns, TNS -0.014 ns | `engine-place-12` |
| engine setup and hold after routing, extracted | met | setup +7.8 ps at SS, hold +3.1 ps at FF, both modes, after two threshold voltage swaps by ECO (before them -7.7 ps on 3 endpoints; release-2 read -112 ps) | `signoff-engine-9` (five checks), `signoff-engine-7` |
| engine slew | 0.32 ns | no pin over (release-2: 15 pins, worst 0.435 ns) | `signoff-engine-7` |
| engine routing, DRC and LVS | no overflow, no DRC | global route 0 overflow, 0 router violations; DRC and LVS pass | `engine-route-3`, `signoff-engine-7` |
| clock skew and insertion, flat | skew within 100 ps, insertion within 595 ps | 56.3 ps and 553.1 ps at SS | `own-scripts-2` (release-2) |
| static IR drop | 3% a rail (2.5% top, 0.5% partition) | engine 0.41%; top 0.93% VDD, 0.99% VSS | `signoff-engine-5`, `signoff-top-5` |
| top setup at placement | within 5% of the period (-0.055 ns) | -0.003 ns, TNS -0.005 ns, at the scan stitch | release-2 |
| top setup and hold after its clock tree | met | setup -0.091 ns (TNS -0.14 ns, one path); after the repair at global route -0.023 ns (TNS -0.10 ns); hold +14.8 ps FF | release-2 |
| top routing | no overflow, no DRC | global route 0 overflow, 0 router violations; routing and LVS clean; DRC 349 markers of one via enclosure rule at supply strap ends (grid fixed since, not yet routed) | release-2, `signoff-top-5` |
| top setup and hold after routing, extracted | met | setup -0.042 ns on 23 endpoints (TNS -0.276 ns); hold met at every corner | `signoff-top-5` (release-2) |
| flat timing, both modes | met | func setup -0.110 ns at SS and hold -2.4 ps at FF, from release-2's engine; shift setup met, hold -2.4 ps at FF | `own-scripts-2` (release-2) |
| SLVT share of cells | at most 35% | engine 20.78%, top 13.29% (final netlists) | `engine-final-3`, release-2 |
| engine size | about 26,000 cells (estimate) | 46,981 cells, 8,446 flops, at `ACK_RANGES_PER_CYCLE` = 2 | `engine-place-12` |
| outlines (frozen) | engine 3:2, top 4:3 | engine 129.384 x 194.130 um; top 597.564 x 448.200 um | `engine-place-12`, `top-place-6` |
| clock trunk wire below the allowed layers | 0 um | engine 98.9 um, top 38.8 um (release-1: 383.0 and 236.2 um) | `engine-final-3`, release-2 |
| block signal shapes on reserved tracks | 0 | engine 0, top 0 | `engine-final-3`, release-2 |
| engine power, workload run | | 53.7 mW (estimate: typical-only SRAM views) | `signoff-engine-7` |

The engine figures of `engine-final-3` and after come from the main build folder, where make took release-2's engine
from its clock tree through the changed route stage; they are not from a clean-clone release, and no top has been
routed on that engine yet. Release-2's figures are in [runs/release-2.rst](runs/release-2.rst).

## Status

The RTL is frozen, and both outlines above are frozen with it. Later RTL changes were made only for paths in a
timing report of the top. Three are in runs/second-pass.rst: `qce_regs` registers `core_drained`, `qce_res_merge`
keeps a copy of its tap grants beside the arbiter, and `qce_cph_if` lets the port's ready select last. Four are in
runs/top-third-pass.rst: a registered copy of the core reset for each top unit and engine, copies of the sample
grants beside the engines' taps, the result arbiter's own `decided` flag, and result store data that has no reset
and takes the bus in every cycle. One is in runs/release-2.rst: each row's result bus is ORed from the east engine to
the west one, so that its gate chain ends beside the west registers (release-1's top missed setup by 74 ps there).

The design is not signed off. What stands:

- The whole RTL at full size, the reference model and a twelve-run self-checking testbench that passes, with
  coverage and mutants through `signoff`, and two Murphi models that pass (`make model`).
- Constraints for both levels and both modes, and the flow of both levels from synthesis through scan stitching,
  clock tree, routing, ECO, extraction and GDS, with the engine's views written one corner and mode a session.
- Release-2, a whole `make -j2 signoff` from a clean clone, with both sign-off runs, the project's own scripts and the
  summary (runs/release-2.rst). The top's run (`signoff-top-5`) passes 23 checks, among them equivalence, bench,
  gate simulation, crossings, grid, IR and the routing and LVS of the layout; the scan shift simulation flushes all
  52 chains and the four-state simulation passes.
- On release-2's tree, the engine's changed route stage (a second repair round at global route) and ECO stage (swaps
  to a faster threshold voltage, no routing) give an engine that meets setup (+7.8 ps), hold (+3.1 ps) and every
  slew limit in sign-off's own timing, with routing, LVS and parasitics clean (`signoff-engine-9`); its other checks
  passed on the database before the swaps (`signoff-engine-7`). See runs/repair-rounds.rst.
- CI (`make ci`) runs the bench, coverage and mutants, the engine's flow through placement with its checks, and
  `signoff --early` on both levels.

What is open (each item with its figure in [signoff/pending](signoff/pending)):

- The engine that main builds has no whole sign-off run of its own: only routing, LVS, parasitics, slack and
  electrical ran on its final database, and no run has been recorded. A top on the new grid was routed in the main build folder on
  the views from before the swaps (0 router violations; setup -49.9 ps and hold +1.2 ps at FF on the flow's own
  extraction, `top-final-4`), with no sign-off run yet.
- Release-2's top misses setup by 42 ps on 23 endpoints (`signoff-top-5`), from the east engine of each row, or its
  tap grant, into the row's west result registers. A third repair round at global route made it worse (`top-gr-2`),
  and the top's ECO round after extraction stays off: with buffering the resizer stopped on RSZ-0074, and a round
  that only resizes cells had not finished its detailed route (`top-eco-4`).
- Release-2's top has 349 DRC markers of V7.M7.EN.1 at M7 to M8 supply vias where a strap ends, and four pins at
  0.337 ns against the 0.32 ns slew limit at the end of one 186 um wire. The grid stage and the route stage's repair
  margin have been changed for both; the top built with them (`top-final-4`) routed clean and has 0 vias at a strap end by query, but no DRC run yet.
- Flat timing misses where release-2's engine does (setup -110.3 ps, hold -2.4 ps).
- The clock trunks leave their layers near the pins: 98.9 um in the engine (with trunk guides) and 38.8 um in the top.
- The levels check of the top stays open until the engine's own run passes, and no run has been recorded with
  `--record`.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, formats, registers, resets; the specification that the testbench checks
- [doc/engine.rst](doc/engine.rst) and [doc/top.rst](doc/top.rst): interfaces inside the engine and to the register file
- [doc/model.rst](doc/model.rst): the Murphi models and what they found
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
| `make model` | the Murphi models (outside CI) |

Runs use eight threads, fixed in the Makefile, so that they repeat.
