# Perpignan-QCE: QUIC connection emulation block

`qce_top` emulates the transport state of 2,048 QUIC connections for one 400G port pair of the load-tester ASIC. Packet
events arrive on two 128-bit channels at the west edge, are hashed to eight identical connection engines (`qce_engine`,
a hardened partition with six SRAMs each), and leave as results on two 128-bit channels. Transmit results carry a
protected header, so the engines exchange header samples and masks with the chip's cipher block at the east edge.
Registers are reached over APB. The target is ASAP7 at 900 MHz (SS, 0.63 V, 100 C).

![routed top](runs/top_final.png)

The picture is the routed top of `top-route-11` (main build folder, 53da3d8): the eight engines in two rows around
the spine, the event and result port registers in the west end column, the cipher port registers in the east end
column, and the APB and clock wires rising through the central channel from the south pins, with a short stack of
repeater rows halfway up. The routed engine of release-2 is in [runs/engine_final.png](runs/engine_final.png). The
runs are described in [runs/second-pass.rst](runs/second-pass.rst), [runs/top-third-pass.rst](runs/top-third-pass.rst),
[runs/top-fourth-pass.rst](runs/top-fourth-pass.rst), [runs/release-2.rst](runs/release-2.rst),
[runs/repair-rounds.rst](runs/repair-rounds.rst), [runs/bus-taps-and-top-eco.rst](runs/bus-taps-and-top-eco.rst),
[runs/top-grid-ir.rst](runs/top-grid-ir.rst), [runs/cipher-port-register.rst](runs/cipher-port-register.rst),
[runs/top-hold-eco.rst](runs/top-hold-eco.rst), [runs/engine-views-derate.rst](runs/engine-views-derate.rst),
[runs/engine-clock-trunk.rst](runs/engine-clock-trunk.rst) and [runs/handoff-trial.rst](runs/handoff-trial.rst).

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
| engine setup and hold after routing, extracted | met | setup +7.8 ps at SS, hold +3.1 ps at FF, both modes, after two threshold voltage swaps by ECO (release-2 read -112 ps) | `signoff-engine-11` |
| engine slew | 0.32 ns | no pin over (release-2: 15 pins, worst 0.435 ns) | `signoff-engine-11` |
| engine routing, DRC and LVS | no overflow, no DRC | global route 0 overflow, 0 router violations; DRC and LVS pass | `engine-route-3`, `signoff-engine-11` |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, figures recorded in runs/signoff.csv | `signoff-engine-11` |
| clock skew and insertion, flat | skew within 100 ps, insertion within 595 ps | 63.6 ps and 557.7 ps at SS | `own-scripts-3` |
| static IR drop | 3% a rail (2.5% top, 0.5% partition) | engine 0.41%; top 2.21% VDD, 2.16% VSS, worst inside the west and east engines; with the wider M8 and M9 straps and the engine pin centre straps drawn into that top, 1.25% and 1.46% (release-2's 0.93% and 0.99% did not come from its grid, see runs/top-grid-ir.rst) | `signoff-engine-11`, `signoff-top-6`, `ir-grid-2` |
| top setup at placement | within 5% of the period (-0.055 ns) | -0.022 ns, TNS -0.113 ns, with the cipher port register (release-2: -0.003 ns at the scan stitch) | `top-place-35` |
| top setup and hold at global route | met | setup -0.034 ns (TNS -0.51 ns, 29 endpoints, row 0's result arbiter), hold +19.1 ps at FF, 0 overflow (top-route-11: -0.044 ns) | `top-route-13` |
| top routing | no overflow, no DRC | global route 0 overflow, 0 router violations; routing, DRC and LVS pass (release-2's 349 via enclosure markers at strap ends are gone with the new grid) | `top-route-11`, `signoff-top-6` |
| top setup and hold after routing, extracted | met | setup -0.020 ns on 4 endpoints (TNS -0.046 ns) after 535 threshold voltage swaps; hold -3.5 ps at FF on 2 endpoints | `signoff-top-6` |
| top slew | 0.32 ns | 16 scan enable pins at up to 0.326 ns at SS | `signoff-top-6` |
| flat timing, both modes | met | func setup -17.6 ps at SS; hold -3.5 ps at FF in both modes, the top's own paths; shift setup met | `own-scripts-3` |
| SLVT share of cells | at most 35% | engine 20.78%, top 14.68% (final netlists) | `own-scripts-3` |
| engine size | about 26,000 cells (estimate) | 46,981 cells, 8,446 flops, at `ACK_RANGES_PER_CYCLE` = 2 | `engine-place-12` |
| outlines (frozen) | engine 3:2, top 4:3 | engine 129.384 x 194.130 um; top 597.564 x 448.200 um | `engine-place-12`, `top-place-6` |
| clock trunk wire below the allowed layers | 0 um | engine 98.9 um, top 39.1 um (release-1: 383.0 and 236.2 um) | `own-scripts-3` |
| block signal shapes on reserved tracks | 0 | engine 0, top 0 | `own-scripts-3` |
| engine power, workload run | | 53.7 mW (estimate: typical-only SRAM views) | `signoff-engine-11` |

The figures of `signoff-engine-11`, `top-route-11`, `signoff-top-6` and `own-scripts-3` come from the main build
folder, where make rebuilt the engine's ECO stage and the top from its placement; they are not from a whole run in a
clean clone. Such whole runs were made twice as trials of the flow, under the names release-1 and release-2, and
neither is a release. Release-2's figures are in [runs/release-2.rst](runs/release-2.rst).

## Status

The RTL is frozen, and both outlines above are frozen with it. Later RTL changes were made only for paths in a
timing report of the top. Three are in runs/second-pass.rst: `qce_regs` registers `core_drained`, `qce_res_merge`
keeps a copy of its tap grants beside the arbiter, and `qce_cph_if` lets the port's ready select last. Four are in
runs/top-third-pass.rst: a registered copy of the core reset for each top unit and engine, copies of the sample
grants beside the engines' taps, the result arbiter's own `decided` flag, and result store data that has no reset
and takes the bus in every cycle. One is in runs/release-2.rst: each row's result bus is ORed from the east engine to
the west one, so that its gate chain ends beside the west registers (release-1's top missed setup by 74 ps there).
Two are in runs/cipher-port-register.rst: the cipher port's ready reaches only a port register in its cycle, and each
bus tap grant has a reset copy of its own. Both were proved against the previous units (`make formal`).

The design is not signed off. What stands:

- The whole RTL at full size, the reference model and a twelve-run self-checking testbench that passes, with
  coverage and mutants through `signoff`, two Murphi models that pass (`make model`), and induction proofs of the
  last RTL change (`make formal`). The four surviving mutants cannot change a port (runs/mutant-survivors.rst).
- Constraints for both levels and both modes, and the flow of both levels from synthesis through scan stitching,
  clock tree, routing, ECO, extraction and GDS, with the engine's views written one corner and mode a session.
  The top's ECO stage meets setup and hold by threshold voltage swaps alone (runs/top-hold-eco.rst).
- The engine that main builds is signed off: its whole run gives SIGNOFF PASS with 28 checks (`signoff-engine-11`),
  setup +7.8 ps at SS and hold +3.1 ps at FF in both modes after two threshold voltage swaps by ECO, and its figures
  are recorded in runs/signoff.csv. See runs/repair-rounds.rst and runs/bus-taps-and-top-eco.rst.
- The last top judged by a whole run (`top-route-11`, `signoff-top-6`) passes equivalence, bench, gate simulation,
  crossings, coverage, mutants, grid, IR, power, routing, DRC, LVS, levels and the constraint checks.
- The top with this session's changes (`top-route-13`: cipher port register, tap reset copies, wider M8 and M9
  straps) reached global route at -34.4 ps (TNS -0.51 ns) with 0 overflow and +19.1 ps hold at FF; its detailed
  route was running when these figures were written.
- The hand-off views of the top (`make handoff`, [handoff/](handoff/README.rst)), its integration notes
  ([doc/integration.rst](doc/integration.rst)) and an own check of its abstract.
- Release-2, a whole trial run of `make -j2 signoff` from a clean clone (not a release), with both sign-off runs, the
  project's own scripts and the summary (runs/release-2.rst).
- CI (`make ci`) runs the bench, coverage and mutants, the engine's flow through placement with its checks, and
  `signoff --early` on both levels.

What is open (each item with its figure in [signoff/pending](signoff/pending)):

- The top missed setup by 20 ps on 4 endpoints behind `cph_sample_ready` and hold by 3.5 ps at FF on 2 endpoints of
  a result arbiter (`signoff-top-6`). The cipher port register and the hold swaps address both; at global route
  the worst path of `top-route-13` is row 0's result arbiter, from the west store's count through its adder
  (-34.4 ps).
- 16 scan enable pins of the top read up to 0.326 ns against the 0.32 ns slew limit (`signoff-top-6`). The route
  stage now releases scan_en for its repair; `top-route-13` is the first top routed with it.
- Flat timing misses where the top does (setup -17.6 ps, hold -3.5 ps). The engine's views were up to 44 ps
  optimistic for setup into the engine, where flat timing reads -4.6 ps. The view stage now measures them in its own
  session, with checks derated and arcs left to the top's 5%, within 3 ps of flat timing on six of seven ports and
  5.3 ps on the seventh (runs/engine-views-derate.rst); no top has been built on them yet.
- Clock trunk wire runs below its layers: 98.9 um in the engine and 39.1 um in the top. In the engine it lies
  mostly on M4 under the M6 guides of the pending table's header trees, where the detailed router left the guides
  (runs/engine-clock-trunk.rst). A stage that routes the straying trunk nets again with M2 to M4 blocked away from
  their pins (`flow/engine_trunk.tcl`, not in the flow) took a routed engine from 99.8 to 54.9 um but ended with 10
  router violations (`engine-trunk-20`).
- The top's abstract closes 3 of the 6,072 reserved M6 tracks over the engines in part, where four channel nets of
  the top run on M6 within one spacing of them along `u_engine5`'s east edge (`handoff-1`,
  [runs/handoff-trial.rst](runs/handoff-trial.rst)). The committed hand-off views come from `top-final-5` and are
  to be written again from the signed-off top.
- The top has no recorded figures, since it has no signed-off run.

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
