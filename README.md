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
[runs/top-fourth-pass.rst](runs/top-fourth-pass.rst) and [runs/release-2.rst](runs/release-2.rst).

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
| engine setup and hold after routing, extracted | met | setup -0.112 ns (165 endpoints, TNS -7.98 ns); hold -2.4 ps at FF (2 endpoints); release-1 read -0.037 ns | `signoff-engine-5` (release-2) |
| clock skew and insertion, flat | skew within 100 ps, insertion within 595 ps | 55.0 ps and 559.0 ps at SS | release-1 |
| engine routing, DRC and LVS | no overflow, no DRC | global route 0 overflow, 0 router violations; DRC and LVS pass | release-2, `signoff-engine-5` |
| engine slew | 0.32 ns | 15 pins over at SS (worst 0.435 ns) | `signoff-engine-5` |
| static IR drop | 3% a rail (2.5% top, 0.5% partition) | engine 0.41%; top 2.15% VDD, 2.13% VSS on a grid whose engine straps overlapped (4.87% and 4.63% without them) | `signoff-engine-5`, `signoff-top-3`, `signoff-top-2` |
| top setup at placement | within 5% of the period (-0.055 ns) | -0.003 ns, TNS -0.005 ns, at the scan stitch | release-2 |
| top setup and hold after its clock tree | met | setup -0.091 ns (TNS -0.14 ns, one path); after the repair at global route -0.023 ns (TNS -0.10 ns); hold +14.8 ps FF | release-2 |
| top routing | no overflow, no DRC | global route 0 overflow; detailed route 22,214 to 0 violations in 13 passes; DRC, LVS and the short check of release-2 not run yet (release-1: one VDD to VSS short, grid fixed since) | release-2, `signoff-top-3` |
| top setup and hold after routing, extracted | met | setup -0.042 ns (TNS -0.28 ns); hold +36.0 ps SS, +4.3 ps FF, by the flow's own extraction; release-1 read -0.074 ns (485 endpoints, TNS -8.43 ns) in sign-off | `top-final-3` (release-2), `signoff-top-3` |
| SLVT share of cells | at most 35% | engine 20.81%, top 13.29% (final netlists) | release-2 |
| engine size | about 26,000 cells (estimate) | 46,981 cells, 8,446 flops, at `ACK_RANGES_PER_CYCLE` = 2 | `engine-place-12` |
| outlines (frozen) | engine 3:2, top 4:3 | engine 129.384 x 194.130 um; top 597.564 x 448.200 um | `engine-place-12`, `top-place-6` |
| clock trunk wire below the allowed layers | 0 um | engine 287.3 um, top 38.8 um (release-1: 383.0 and 236.2 um) | release-2 |
| block signal shapes on reserved tracks | 0 | engine 0, top 0 | release-2 |
| engine power, workload run | | 53.7 mW (estimate: typical-only SRAM views) | `signoff-engine-5` |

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
  clock tree, routing, extraction and GDS, with the engine's views written one corner and mode a session.
- The engine built from a clean clone by `make -j2 signoff` twice (release-1 and release-2) and its whole sign-off run
  on release-2 (`signoff-engine-5`): lock, size, structure, design, grid, crossings, equivalence, placement,
  routing, LVS, DRC, parasitics, corners, bench, gate simulation, coverage, macros, exceptions, constraints, clocks,
  SDC, power, IR, mutants and RTL pass.
- The routed top of the third pass (`top-final-1`) with a whole sign-off run (`signoff-top-2`), and on it, after the
  fourth pass's changes, crossings and constrained pass. Static IR drop read 2.15% and 2.13% with M7 straps over the
  engines, on grids whose straps still overlapped core straps of the other net (runs/top-fourth-pass.rst).
- The project's own checks: the scan shift simulation through every chain, the four-state reset simulation, flat
  timing of both modes and corners with flat skew and insertion, the SLVT share, and the layout check of
  utilization, aspect ratios, channels, trunk wire and reserved tracks. `make signoff` runs them after both sign-off
  runs.
- CI (`make ci`) runs the bench, coverage and mutants, the engine's flow through placement with its checks, and
  `signoff --early` on both levels.

What is open (each item with its figure in [signoff/pending](signoff/pending)):

- The engine of release-2 misses setup by 112 ps on 165 endpoints and fast-corner hold by 2.4 ps on 2 SRAM data
  inputs, and 15 pins break the slew limit, on extracted parasitics (`signoff-engine-5`). Release-1's engine missed
  setup by 37 ps: the tree stage gave the same figures in both, and the repair at global route left the ACK
  encoder's paths 70 ps worse this time (runs/release-2.rst). An ECO round that only resizes cells reads +2.4 ps on
  the resizer's estimate, but its detailed route has not been seen to converge, so the round stays off.
- Release-2's top (result bus ORed from east to west, stronger engine output drivers, trunk guides on M6 and M7, the
  strap fix of the grid) placed at -0.2 ps, stood at -23.3 ps after the repair at global route, and routed with 0
  violations in 13 passes. On the flow's own extraction (`top-final-3`) it misses setup by 42 ps (TNS -0.28 ns),
  from the east engine of each row into its west result registers, and meets hold at both corners. Its GDS exists,
  and its sign-off run (`signoff-top-4`) had passed lock, size, structure, design, equivalence, placement,
  crossings, bench, gate simulation and coverage at landing; DRC, LVS, routing, slack and the rest had no result
  yet. The last whole sign-off run of a routed top is release-1's (`signoff-top-3`), which failed routing and LVS on
  the strap short that the grid stage has fixed since, and whose DRC had not finished.
- The clock trunks leave their layers near the pins: 287.3 um in release-2's engine and 38.8 um in its top. The
  engine's route stage now moves its trunk guides as the top's does, not yet routed.
- The top's ECO round after extraction stays off: with buffering the resizer stopped on RSZ-0074, and a round that
  only resizes cells had not finished its detailed route when it was stopped (`top-eco-4`).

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
