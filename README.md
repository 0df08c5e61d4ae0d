# Perpignan-QCE: QUIC connection emulation block

`qce_top` emulates the transport state of 2,048 QUIC connections for one 400G port pair of the load-tester ASIC. Packet
events arrive on two 128-bit channels at the west edge, are hashed to eight identical connection engines (`qce_engine`,
a hardened partition with six SRAMs each), and leave as results on two 128-bit channels. Transmit results carry a
protected header, so the engines exchange header samples and masks with the chip's cipher block at the east edge.
Registers are reached over APB. The target is ASAP7 at 900 MHz (SS, 0.63 V, 100 C).

![routed top](runs/top_final.png)

The picture is the routed top of release-1, the first `make signoff` from a clean clone: the eight engines in two rows
around the spine, the event and result port registers in the west end column, the cipher port registers in the east
end column, and the APB and clock wires rising through the central channel from the south pins, with a short stack of
repeater rows halfway up. The routed engine is in [runs/engine_final.png](runs/engine_final.png) (run
`engine-final-2`). The runs are described in [runs/second-pass.rst](runs/second-pass.rst),
[runs/top-third-pass.rst](runs/top-third-pass.rst) and [runs/top-fourth-pass.rst](runs/top-fourth-pass.rst).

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
| engine setup and hold after routing, extracted | met | setup -0.037 ns (10 endpoints, TNS -0.219 ns); hold -3.3 ps at FF (2 endpoints) | `signoff-engine-4` (release-1) |
| clock skew and insertion, flat | skew within 100 ps, insertion within 595 ps | 55.0 ps and 559.0 ps at SS | release-1 |
| engine routing, DRC and LVS | no overflow, no DRC | global route 0 overflow, 0 router violations after 8 passes; DRC and LVS pass | release-1, `signoff-engine-4` |
| engine slew | 0.32 ns | 26 pins over at SS (worst 0.787 ns, nine of them on one tie net) | `signoff-engine-4` |
| static IR drop | 3% a rail (2.5% top, 0.5% partition) | engine 0.41% VDD, 0.39% VSS; top 2.15% VDD, 2.13% VSS with the straps over the engines (4.87% and 4.63% without) | `signoff-engine-4`, `signoff-top-3`, `signoff-top-2` |
| top setup at placement | within 5% of the period (-0.055 ns) | -0.003 ns, TNS -0.003 ns, with scan flops | `top-stitch-25` |
| top setup and hold after its clock tree | met | setup -0.060 ns (TNS -0.43 ns); hold +24 ps SS, +5 ps FF | `top-cts-5` |
| top routing | no overflow, no DRC | global route 0 overflow; detailed route 0 violations after 16 passes; one VDD to VSS short on M7 (grid fixed since, not rebuilt); DRC not finished | `top-route-8`, `signoff-top-3` |
| top setup and hold after routing, extracted | met | setup -0.074 ns (485 endpoints, TNS -8.43 ns); hold -3.0 ps at FF on one scan link | `signoff-top-3` (release-1) |
| SLVT share of cells | at most 35% | engine 20.88%, top 10.58% (final netlists) | release-1 |
| engine size | about 26,000 cells (estimate) | 46,981 cells, 8,446 flops, at `ACK_RANGES_PER_CYCLE` = 2 | `engine-place-12` |
| outlines (frozen) | engine 3:2, top 4:3 | engine 129.384 x 194.130 um; top 597.564 x 448.200 um | `engine-place-12`, `top-place-6` |
| clock trunk wire below the allowed layers | 0 um | engine 383.0 um, top 236.2 um | release-1 |
| block signal shapes on reserved tracks | 0 | engine 0, top 0 | release-1 |
| engine power, workload run | | 53.6 mW (estimate: typical-only SRAM views) | `signoff-engine-4` |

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
- The engine built from a clean clone by `make -j2 signoff` (release-1) and its whole sign-off run
  (`signoff-engine-4`): lock, size, structure, design, grid, crossings, equivalence, placement, routing, LVS, DRC,
  parasitics, corners, bench, coverage, macros, exceptions, constraints, clocks, SDC, power, IR, mutants and RTL
  pass.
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

- The engine misses setup by 37 ps on 10 endpoints and fast-corner hold by 3.3 ps on 2, and 26 pins break the slew
  limit, on extracted parasitics (`signoff-engine-4`). Nine of those pins hang on one tie net, which the placement
  now splits, and the route stage's hold margin is now 20 ps; neither change has been rebuilt yet. The ECO repair
  round stays off, since its detailed route stopped on a pin without access (engine-eco-4).
- The engine's gate simulation failed from one random start in `signoff-engine-4`, on a check of the bench that
  applied before any reset had reached the logic. The bench now leaves that state free (runs/top-fourth-pass.rst).
- The top of release-1 (channel rows with a second repeater on every south wire, a buffer at every port, leaf
  buffers for registers on clock branch nets, M7 straps over the engines) is routed to GDS, and its whole sign-off run
  (`signoff-top-3`) had not finished its DRC at landing. Of the rest, everything passes but slack (setup -74 ps on
  485 endpoints, hold -3.0 ps on one scan link at FF), electrical (4 slew pins, down from 72), and routing and LVS,
  which find one VDD to VSS short on M7: the straps over the engines overlapped core straps of the other net. The grid
  stage now leaves those slots to the core grid, and a rebuilt grid has no overlap, but the top has not been routed
  again. Flat timing on release-1 misses setup by 69 ps at SS and hold by 3.3 ps at FF; flat skew (55.0 ps) and
  insertion (559.0 ps) are within their limits.
- Since release-1, the engine's placement splits its tie net and its route stage takes a 20 ps hold margin, and the
  top's tree buffers the clk wire halfway up the channel (`top-cts-9`); none of these has been through a full build.
- The clock trunks leave their layers near the pins: 383.0 um in the engine and 236.2 um in the top (release-1).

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
