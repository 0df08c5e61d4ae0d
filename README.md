# Perpignan-QCE: QUIC connection emulation block

`qce_top` emulates the transport state of 2,048 QUIC connections for one 400G port pair of the load-tester ASIC. Packet
events arrive on two 128-bit channels at the west edge, are hashed to eight identical connection engines (`qce_engine`,
a hardened partition with six SRAMs each), and leave as results on two 128-bit channels. Transmit results carry a
protected header, so the engines exchange header samples and masks with the chip's cipher block at the east edge.
Registers are reached over APB. The target is ASAP7 at 900 MHz (SS, 0.63 V, 100 C).

![routed engine](runs/engine_final.png)

The picture is the routed engine (run `engine-route-1`): the context SRAM and window bank columns on the side edges,
two window banks at the centre of the far edge and the pins on the north edge. The routed top is described in
[runs/back-end-first-pass.rst](runs/back-end-first-pass.rst).

## Targets and results

Figures name the run that gave them; the runs are in [runs/runs.rst](runs/runs.rst). Timing is at the slow corner
with scan flops, clock gates, 5% OCV and 33 ps setup uncertainty. The SRAMs have a typical view only, so every figure
that passes through them is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, workload run | at least 1,980 events per 1,000 cycles | 1,994 | `ci-4` (bench) |
| event-to-result latency, no contention | at most 12 cycles | 12 for every result kind | `ci-4` (bench) |
| coverage of lines and branches | 90% each | 100% and 100% (three points excluded with reasons) | `ci-4` |
| mutants caught | 85% of 30, 70% of 20 in control logic | 96.7% and 90% (29 of 30, 18 of 20) | `ci-4` |
| engine setup at placement | within 5% of the period (-0.055 ns) | -0.0018 ns, TNS -0.005 ns | `engine-place-11` |
| engine setup and hold after the clock tree | met | setup +0.0001 ns; hold +17 ps (SS), +8 ps (FF) | `engine-cts-2` |
| engine setup and hold after routing, extracted | met | setup -0.229 ns (TNS -34.4 ns); hold -15 ps at FF | `engine-route-1` |
| engine clock tree | skew within 100 ps, insertion within 595 ps (flat) | engine alone: 246 to 308 ps at SS (spread 62 ps) on extracted wires; flat not measured | `engine-final-1` |
| engine routing, DRC and LVS | no overflow, no DRC | global route 0 overflow; 2 M4 spacing markers beside two SRAM pins; DRC and LVS pass | `engine-route-1`, `signoff-engine-2` |
| top setup after its clock tree | met | -1.257 ns (TNS -380.5 ns); the top's global route did not converge | `top-cts-1` |
| SLVT share of cells | at most 35% | engine 18.27% (final netlist); top 16.9% (synthesis) | `engine-final-1` |
| engine size | about 26,000 cells (estimate) | 46,981 cells, 8,446 flops, at `ACK_RANGES_PER_CYCLE` = 2 | `engine-place-11` |
| outlines (frozen) | engine 3:2, top 4:3 | engine 129.384 x 194.130 um; top 597.564 x 448.200 um | `engine-place-11`, `top-place-6` |
| static IR drop | 3% a rail (2.5% top, 0.5% partition) | engine 0.508% VDD, 0.510% VSS; top not measured | `signoff-engine-1` |
| clock trunk wire below the allowed layers | 0 um | engine 509.6 um on 121 of 388 trunk nets; top not routed | `engine-final-1` |
| block signal shapes on reserved tracks | 0 | engine 0 on 759 reserved M6 tracks; top not routed | `engine-final-1` |
| engine power, workload run | | 53.7 mW (estimate: typical-only SRAM views) | `signoff-engine-1` |

## Status

The RTL is frozen as of this revision: both outlines above follow from it and are frozen with it. A later RTL change
needs a reason from a report, a review or a failing test.

The design is not signed off. What stands:

- The whole RTL at full size, the reference model and a twelve-run self-checking testbench that passes, with
  coverage and mutants through `signoff`, and two Murphi models that pass (`make model`).
- Constraints for both levels and both modes, and the flow of both levels from synthesis through scan stitching,
  clock tree, routing, extraction and GDS, with the engine's views written one corner and mode a session.
- The project's own checks: the scan shift simulation through every chain, the four-state reset simulation, flat
  timing of both modes and corners with flat skew and insertion, the SLVT share, and the layout check of
  utilization, aspect ratios, channels, trunk wire and reserved tracks. `make signoff` runs them after both sign-off
  runs.
- CI (`make ci`) runs the bench, coverage and mutants, the engine's flow through placement with its checks, and
  `signoff --early` on both levels.

What is open (each item with its figure in [signoff/pending](signoff/pending)):

- The routed engine misses setup by 229 ps and fast-corner hold by 15 ps on extracted parasitics, although it met
  both after the clock tree. The ECO stage's repair round is in the flow, but its detailed route did not converge in
  this run, so it is taken only on request (`QCE_ECO_REPAIR=1`) and the routed database passes through.
- The engine's first whole sign-off run (`signoff-engine-1`) is open on IR (0.51% against 0.5%), slack and slew, and
  on two M4 spacing markers beside two SRAM pins; bench, gate simulation, equivalence, crossings, coverage, mutants,
  clocks, power and structure pass, and DRC and LVS pass since the ECO stage keeps the router's patches
  (`signoff-engine-2`).
- The top reached its clock tree at -1.257 ns: repair buffers on the west result ports were legalized as far as the
  east end column, and its global route then did not converge. The top has no route, GDS or sign-off run yet, so the
  scan shift and four-state simulations and flat timing, which need its final netlist, have not run either.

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
| `make signoff` | both levels to GDS, both sign-off runs, the project's own scripts and a summary (build/signoff/summary.txt); several hours |
| `make model` | the Murphi models (outside CI) |

Runs use eight threads, fixed in the Makefile, so that they repeat.
