# Perpignan-QCE: QUIC connection emulation block

`qce_top` emulates the transport state of 2,048 QUIC connections for one 400G port pair of the load-tester ASIC. Packet
events arrive on two 128-bit channels at the west edge, are hashed to eight identical connection engines (`qce_engine`,
a hardened partition with six SRAMs each), and leave as results on two 128-bit channels. Transmit results carry a
protected header, so the engines exchange header samples and masks with the chip's cipher block at the east edge.
Registers are reached over APB. The target is ASAP7 at 900 MHz (SS, 0.63 V, 100 C).

![routed top](runs/top_final.png)

The picture is the routed top of `whole-run-4` (8d48f23), the last top that was routed and signed off: the eight
engines in two rows around the spine, the event and result port registers in the west end column, the cipher port
registers in the east end column, and the APB and clock wires rising through the central channel from the south pins.
The routed engine of the current RTL (`whole-run-5`) is in [runs/engine_final.png](runs/engine_final.png). Each run
that decided something has a record in [runs/](runs/runs.rst); the latest whole run is
[runs/whole-run-5.rst](runs/whole-run-5.rst).

## Targets and results

Timing is at the slow corner with scan flops, clock gates, 5% OCV and 33 ps setup uncertainty, and hold at the fast
corner. The SRAMs have a typical view only, so every figure that passes through them is an estimate. Figures name
the run that gave them ([runs/runs.rst](runs/runs.rst)). The bench and the engine rows are of the current RTL
(`whole-run-5`, a `make -j2 signoff` from an empty build folder on 0b904cd). The top of `whole-run-5` had not
finished when these figures were taken, so the top's rows and the flat rows are those of `whole-run-4` (8d48f23),
whose engine had 20 pending entries and six scan chains.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, workload run | at least 1,980 events per 1,000 cycles | 1,998 | `ci-42` (bench) |
| event-to-result latency, no contention | at most 12 cycles | 12 for every result except ACK frames of more than two ranges, which take 11 + ceil(r/2) cycles for r ranges: 13 at 3 and 4 ranges, 27 at 31 and 32 (a miss) | `ci-42` (`ack_latency`) |
| one engine's event rate | one event every two cycles | 10,000 per 20,000 cycles with 96% TX and 4% ACKRX, masks at 31 or 32 cycles; 500 per 1,000 with OPEN and with ACKRX; 9,929 to 9,946 per 20,000 with 50% TX and 50% ACKRX and masks at 1 to 32 cycles (a miss, outside the bench) | `bench-rate-22` |
| ACK ranges encoded per cycle | 4 planned, 2 to 6 accepted | 2 a cycle on frames back to back, ceil(r/2) + 1 cycles a frame | `ci-42` (`ack_rate`) |
| coverage of lines and branches | 90% each | 100% and 100% (three points excluded with reasons) at 0712639; since 3c404a1 the coverage build of the `random_start,registers` run fails the bench's APB reset check (a miss, in signoff/pending) | `ci-42`, `ci-43` |
| mutants caught | 85% of 30, 70% of 20 in control logic | engine draw 93.3% (28 of 30) and 100% (`whole-run-5`); top draw 93.3% and 90%, with four survivors in the engine's units that no port shows (`ci-42`, runs/mutant-survivors.rst) | |
| engine setup and hold, extracted | met | setup -4.0 ps at SS on 2 of 20,234 endpoints (a miss); hold +4.7 ps at FF in both modes | `whole-run-5` |
| engine slew | 0.32 ns | 8 pins over at SS, worst 0.3316 ns (a miss) | `whole-run-5` |
| engine clocks | skew within 100 ps, insertion within 595 ps, clock pin slew 60 ps at TT | skew 59.0 ps, mean insertion 296.7 ps at SS, clock pin slew 44.6 ps, port skew 11.9 ps | `whole-run-5` |
| engine routing, DRC and LVS | no overflow, no DRC | global route 0 overflow, 0 router violations after six passes; DRC and LVS pass | `whole-run-5` |
| engine sign-off | SIGNOFF PASS | SIGNOFF FAIL: 27 checks pass, slack and electrical fail (rows above) | `whole-run-5` |
| engine static IR drop | 0.5% of the 3% | 0.358% on VSS | `whole-run-5` |
| engine scan chains | about 1,500 flops at most | seven chains of 1,401 and 1,402 flops | `whole-run-5` |
| top setup and hold, extracted | met | setup +19.8 ps, hold +12.1 ps in both modes at every corner | `whole-run-4` |
| top slew | 0.32 ns | 9 pins over at SS, worst 0.5619 ns (a miss) | `whole-run-4` |
| top clocks | port skew 55.55 ps, clock pin slew 60 ps at TT | port skew 58.8 ps and clock pin slew 87.2 ps (both misses) | `whole-run-4` |
| clock skew and insertion, flat | skew within 100 ps, insertion within 595 ps | 104.0 ps and 608.0 ps at SS (both misses) | `whole-run-4` |
| flat timing, both modes | met | hold -22.6 ps at FF on the engines' scan stitches (a miss) | `whole-run-4` |
| top static IR drop | 2.5% of the 3% | 1.54% | `whole-run-4` |
| SLVT share of cells | at most 35% | engine 21.03% (`whole-run-5`), top 9.07% (`whole-run-4`) | |
| clock trunk wire below the allowed layers | 0 um | engine 88.8 um (`whole-run-5`), top 56.0 um (`whole-run-4`), both misses | |
| block signal shapes on reserved tracks | 0 | engine 0 (`whole-run-5`), top 0 (`whole-run-4`) | |
| engine size | about 26,000 cells (estimate) | 55,273 cells and 9,810 flops after synthesis at `ACK_RANGES_PER_CYCLE` = 2 | `whole-run-5` |
| outlines (frozen) | engine 3:2, top 4:3 | engine 129.384 x 194.130 um, top 597.564 x 448.200 um | |
| engine starting utilization | 52% | 56.2% of the frozen core (a miss: the RTL has grown since the outline froze at 46,981 cells) | `whole-run-5` |
| engine power, workload run | | 56.7 mW (estimate: typical-only SRAM views) | `whole-run-5` |

## Status

The design is not signed off. Every miss stands in [signoff/pending](signoff/pending) with its figure and cause.

- The RTL, its reference model and a 16-run self-checking testbench pass in CI, except the coverage build of one run (below), with coverage and mutants through
  `signoff`, two Murphi models (`make model`) and the induction proofs of `make formal`. One engine falls short of
  one event every two cycles under mixed TX and ACKRX load (found with a copy of the bench, not yet a bench check,
  and not mended). ACK frames of more than two ranges miss the 12-cycle latency. The coverage build of the `random_start,registers`
  run sees `pready` high while `presetn` is asserted since the bench's events carry random values in their unused bits;
  its cause was not read.
- The engine of `whole-run-5` meets hold, clocks, IR, DRC, LVS, gate simulation and mutants, and misses setup by
  4.0 ps and slew on 8 pins. The ECO stage has no repair for either on the routed database, since its threshold
  voltage swap finds only SLVT cells on the path and its repair round stops in the resizer (runs/whole-run-5.rst).
- The top of `whole-run-5` was rebuilt after its first placement diverged; it is described in
  runs/whole-run-5.rst as far as it went. The last top that was routed and signed off is `whole-run-4` (8d48f23),
  which misses slew, port skew, clock pin slew, flat skew and insertion and the trunk wire target. The tree stage's
  far-register buffers, the room registers' new input repair, a larger slew margin in the route stage's repair and
  the trunk route's keep-out ahead of pin access are in the flow for those misses, and are not yet measured on a
  finished top.
- The hand-off views in [handoff/](handoff/README.rst) are `top-final-8`'s and do not yet have the 60 scan ports.
- CI (`make ci`) runs the bench, coverage and mutants, the engine's flow through placement with its checks, and
  `signoff --early` on both levels.

Scripts of earlier ECOs and metal changes that the current layout does not use stay in the tree, outside the build
and CI: `flow/engine_trunk.tcl` runs at 9b0a401, and the ECO's rewiring of split clock buffers
(`QCE_ECO_SIBLINGS=1` in `flow/engine_eco.tcl`) at 4652d51.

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
