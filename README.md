# Perpignan-QCE: QUIC connection emulation block

`qce_top` emulates the transport state of 2,048 QUIC connections for one 400G port pair of the load-tester ASIC. Packet
events arrive on two 128-bit channels at the west edge, are hashed to eight identical connection engines (`qce_engine`,
a hardened partition with six SRAMs each), and leave as results on two 128-bit channels. Transmit results carry a
protected header, so the engines exchange header samples and masks with the chip's cipher block at the east edge.
Registers are reached over APB. The target is ASAP7 at 900 MHz (SS, 0.63 V, 100 C).

![placed engine](runs/engine_placed.png)

The picture is the engine after placement and setup repair (run `engine-place-4`): the context SRAM and window bank
columns on the side edges, two window banks at the centre of the far edge, the pins on the north edge and the M6
supply straps.

## Targets and results

Figures name the run that gave them; the runs are in [runs/runs.rst](runs/runs.rst). Timing is at the slow corner
with scan flops, clock gates, 5% OCV and 33 ps setup uncertainty, at placement with ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| sustained throughput, workload run | at least 1,980 events per 1,000 cycles | 1,990.5 | `ci-2` (bench) |
| event-to-result latency, no contention | at most 12 cycles | 12 for every result kind | `ci-2` (bench) |
| 900 MHz, engine setup slack at placement | within 5% of the period (-0.055 ns) on the way to 0 | -0.372 ns, TNS -87.7 ns | `engine-place-4` |
| 900 MHz, top setup slack at placement | within 5% of the period on the way to 0 | -0.0002 ns, TNS -0.0004 ns, on engine views with ideal clocks | `top-place-4` |
| SLVT share of cells | at most 35% | engine 13.9%, top 19.3% (synthesized netlists) | `engine-place-4`, `ci-1` |
| engine size | about 26,000 cells (estimate) | 50,337 cells, 7,597 flops, at `ACK_RANGES_PER_CYCLE` = 2 | `engine-place-4` |
| top's own logic | about 14,000 cells (estimate) | 14,590 cells | `ci-1` |
| partition outline and start | 3:2, 52% utilization | 128.898 x 193.320 um, 52% by construction | `engine-place-4` |
| top outline and channels | 4:3, channels within 12 um | 595.620 x 446.850 um, 10 um channels, 49.95 um spine | `top-place-4` |
| mutants caught | 85% of 30, 70% of 20 in control logic | 90.0%, 95.0% | `ci-2` |
| clock skew, insertion delay | 100 ps, 595 ps | not measured: no clock tree yet | |
| static IR drop | 3% a rail (2.5% top, 0.5% partition) | not measured | |
| clock trunk wire below the allowed layers | 0 um | not measured: not routed | |
| block signal shapes on reserved tracks | 0 | not routed; no supply strap on a reserved track | `ci-2` (floorplan check) |

## Status

The design is not signed off. What stands:

- The whole RTL at full size, the reference model and a twelve-run self-checking testbench that passes, with mutants
  and coverage through `signoff`, and two Murphi models that pass (`make model`).
- Constraints for both levels and both modes, and the flow through placement of both levels: the engine's floorplan,
  scan flop swap, taps, M6 supply straps off the reserved tracks, placement and setup repair; the top's floorplan,
  engine views, M7 to M9 grid, taps and placement.
- CI (`make ci`) runs the bench and mutants, the engine's flow through placement with its checks, and
  `signoff --early` on both levels.

What is open (each item with its figure in [signoff/pending](signoff/pending)):

- The engine misses the placement goal by 317 ps. Its worst paths now run from the ACK encoder into the result queue
  (`u_out.data`, -372 ps) and through the encoder itself (-360 ps). The context pipeline is at -57 ps on three
  endpoints.
- Clock trees, routing, GDS, hand-off views and every sign-off check after placement; scan stitching and the project's
  own scripts for scan shift, four-state simulation, flat timing, SLVT, skew, insertion delay, trunk wire and reserved
  tracks.
- The RTL is not frozen, so neither outline is frozen.

## Documents

- [doc/plan.rst](doc/plan.rst): the plan, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, formats, registers, resets; the specification that the testbench checks
- [doc/engine.rst](doc/engine.rst) and [doc/top.rst](doc/top.rst): interfaces inside the engine and to the register file
- [doc/model.rst](doc/model.rst): the Murphi models and what they found
- [doc/design_review.rst](doc/design_review.rst): review findings, fixes and the runs that cover them
- [runs/runs.rst](runs/runs.rst): the runs table and a record of each run that decided something

## Tools and commands

The project needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`, platform asap7), Yosys with read_slang, Verilator,
KLayout, and the machine's `signoff` command, which is the project's sign-off. `rumur` (Debian package) runs the Murphi
models.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and mutants through `signoff`, the engine's flow through placement with its checks, and `signoff --early` on both levels |
| `make engine` | the engine from synthesis through placement and setup repair (build/qce_engine/) |
| `make top` | the engine's views, then the top's synthesis, floorplan, grid, taps, placement and checks (build/qce_top/); the checks stop on the unstitched scan outputs for now |
| `make model` | the Murphi models (outside CI) |
