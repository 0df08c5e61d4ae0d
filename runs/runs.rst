Runs
====

One row for each run that decided something. Setup is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 33 ps
setup uncertainty, with ideal clocks up to placement and the built tree after it; hold is given at both corners where
it was timed; "n/r" means the stage was not reached. Areas are the placer's design area
(standard cells and macros). Each run has a record beside this file. The runs named release-1 and release-2 were
whole trial runs of ``make -j2 signoff`` from a clean clone, and neither was a release.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - engine-synth-1
     - qce_engine
     - synthesis
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 52,534 cells
     - `engine-first-placement.rst`
   * - engine-place-1
     - qce_engine
     - placement, timing-driven, 10 passes of setup repair
     - -0.534
     - -666.9
     - not timed
     - n/r
     - n/r
     - 12,770
     - `engine-first-placement.rst`
   * - engine-place-2
     - qce_engine
     - placement, slew and capacitance repair only
     - -1.322
     - -1,542
     - not timed
     - n/r
     - n/r
     - 12,619
     - `engine-first-placement.rst`
   * - engine-synth-2
     - qce_engine
     - synthesis, ``ACK_RANGES_PER_CYCLE`` = 2
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 47,350 cells
     - `ci-first.rst`
   * - top-place-3
     - qce_top
     - placement with setup repair, engines as the engine-place-2 views
     - +0.007
     - 0
     - not timed
     - n/r
     - n/r
     - top cells 3,112 of 47,646 in the top's rows
     - `top-first-placement.rst`
   * - engine-place-3
     - qce_engine
     - placement and setup repair, RTL before the update-stage change
     - -0.758
     - -969.7
     - not timed
     - n/r
     - n/r
     - n/r
     - `engine-update-stage.rst`
   * - engine-place-4
     - qce_engine
     - placement and setup repair, select stage after the SRAM read
     - -0.372
     - -87.7
     - not timed
     - n/r
     - n/r
     - n/r
     - `engine-update-stage.rst`
   * - top-place-4
     - qce_top
     - placement with setup repair, engines as views of the engine-place-4 RTL
     - -0.0002
     - -0.0004
     - not timed
     - n/r
     - n/r
     - n/r
     - `top-first-placement.rst`
   * - engine-place-5
     - qce_engine
     - placement and setup repair, six scan chains, encoder as before
     - -0.357
     - -81.4
     - not timed
     - n/r
     - n/r
     - n/r
     - `engine-encoder-and-queues.rst`
   * - engine-place-6
     - qce_engine
     - placement and setup repair, encoder select register and header promise
     - -0.063
     - -13.3
     - not timed
     - n/r
     - n/r
     - n/r
     - `engine-encoder-and-queues.rst`
   * - engine-place-7
     - qce_engine
     - placement and setup repair, registered prefix
     - -0.062
     - -19.0
     - not timed
     - n/r
     - n/r
     - n/r
     - `engine-encoder-and-queues.rst`
   * - engine-place-8
     - qce_engine
     - placement and setup repair, header held
     - -0.078
     - -22.6
     - not timed
     - n/r
     - n/r
     - n/r
     - `engine-encoder-and-queues.rst`
   * - engine-place-9
     - qce_engine
     - placement and setup repair, queue, transmit and context changes (separate clone)
     - -0.004
     - -0.006
     - not timed
     - n/r
     - n/r
     - n/r
     - `engine-encoder-and-queues.rst`
   * - engine-place-10
     - qce_engine
     - placement and setup repair
     - -0.004
     - -0.005
     - not timed
     - n/r
     - n/r
     - 46,884 cells
     - `engine-encoder-and-queues.rst`
   * - engine-cts-1
     - qce_engine
     - clock tree and hold repair on engine-place-10
     - -0.133
     - -0.226
     - +20 ps SS, +8 ps FF
     - n/r
     - n/r
     - n/r
     - `engine-encoder-and-queues.rst`
   * - engine-place-11
     - qce_engine
     - placement and setup repair, frozen RTL
     - -0.0018
     - -0.005
     - not timed
     - n/r
     - n/r
     - 46,981 cells, 13,075
     - `back-end-first-pass.rst`
   * - engine-cts-2
     - qce_engine
     - clock tree and hold repair
     - +0.0001
     - 0
     - +17 ps SS, +8 ps FF
     - n/r
     - n/r
     - n/r
     - `back-end-first-pass.rst`
   * - engine-route-1
     - qce_engine
     - global and detailed route, extracted
     - -0.229
     - -34.4
     - +9 ps SS, -15 ps FF
     - 0
     - 2
     - n/r
     - `back-end-first-pass.rst`
   * - engine-eco-1
     - qce_engine
     - ECO repair round, stopped in its detailed route
     - n/r
     - n/r
     - n/r
     - n/r
     - 1.4 million at 16 min
     - n/r
     - `back-end-first-pass.rst`
   * - engine-final-1
     - qce_engine
     - fill, extraction, GDS, views
     - -0.229
     - -34.4
     - +9 ps SS, -15 ps FF
     - 0
     - 2
     - 13,664 (56%)
     - `back-end-first-pass.rst`
   * - top-place-5
     - qce_top
     - placement and global route on earlier engine views, channel repeaters
     - n/r
     - n/r
     - n/r
     - 9 (was 4,497)
     - n/r
     - n/r
     - `back-end-first-pass.rst`
   * - top-place-6
     - qce_top
     - placement, frozen RTL, engine views of engine-cts-2
     - -1.381
     - -303.8
     - not timed
     - n/r
     - n/r
     - 206,421 with engines
     - `back-end-first-pass.rst`
   * - top-cts-1
     - qce_top
     - clock tree and repair
     - -1.257
     - -380.5
     - +11 ps SS, +5 ps FF
     - n/r
     - n/r
     - n/r
     - `back-end-first-pass.rst`
   * - ci-3
     - both
     - make ci in a fresh clone, 22 min
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `back-end-first-pass.rst`
   * - ci-4
     - both
     - make ci in a fresh clone, 22 min: bench 1,994 and 12, coverage 100%, mutants 96.7% and 90%
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `back-end-first-pass.rst`
   * - signoff-engine-1
     - qce_engine
     - whole sign-off run on engine-final-1: open on structure, routing, ir, drc, lvs, slack, electrical, record
     - -0.229
     - -34.4
     - -15 ps FF, -4 ps TT
     - 0
     - 13,035 Min_Area M2 and more
     - cells 7,964
     - `back-end-first-pass.rst`
   * - signoff-engine-2
     - qce_engine
     - routing, DRC and LVS on the GDS with the router's patches kept: DRC and LVS pass
     - n/r
     - n/r
     - n/r
     - 0
     - 2 (M4 spacing beside two SRAM pins)
     - n/r
     - `back-end-first-pass.rst`
   * - engine-place-12
     - qce_engine
     - placement and setup repair, window banks 1 um lower, M5 supply pairs 4.32 um apart
     - -0.002
     - -0.014
     - not timed
     - n/r
     - n/r
     - 12,739 (53%)
     - `second-pass.rst`
   * - engine-cts-3
     - qce_engine
     - clock tree, repair with 40 ps setup margin
     - -0.017
     - -0.121
     - +17.8 ps SS, +7.8 ps FF
     - n/r
     - n/r
     - 13,625 (56%)
     - `second-pass.rst`
   * - engine-route-2
     - qce_engine
     - global route with setup, slew and hold repair, detailed route
     - -0.110 (global route)
     - -0.798 (global route)
     - +25.9 ps SS, +1.9 ps FF (global route)
     - 0
     - 0
     - 13,730 (57%)
     - `second-pass.rst`
   * - engine-final-2
     - qce_engine
     - extraction, GDS and views; insertion 234 to 269 ps at SS
     - -0.028
     - -0.204
     - +18.5 ps SS, -7.2 ps FF
     - 0
     - 0
     - 13,730 (57%)
     - `second-pass.rst`
   * - top-place-7
     - qce_top
     - placement with engine latency (wrong, see record), registered drain, west port registers
     - -0.142
     - -0.583
     - not timed
     - n/r
     - n/r
     - 204,737 with engines
     - `second-pass.rst`
   * - top-place-8
     - qce_top
     - synchronizer input inverter moved with its first stage
     - -0.034
     - -0.441
     - not timed
     - n/r
     - n/r
     - 204,737 with engines
     - `second-pass.rst`
   * - top-cts-2
     - qce_top
     - stock clock tree on top-place-8
     - -0.120
     - -97.2
     - +19.8 ps SS, +4.9 ps FF
     - n/r
     - n/r
     - n/r
     - `second-pass.rst`
   * - top-route-2
     - qce_top
     - global route of top-cts-2, three iterations, congestion allowed
     - n/r
     - n/r
     - n/r
     - 17,746 (west end column)
     - n/r
     - n/r
     - `second-pass.rst`
   * - top-cts-3
     - qce_top
     - engine H-tree and four register groups on top-place-8
     - -0.159
     - -68.5
     - +19.5 ps SS, +5.0 ps FF
     - n/r
     - n/r
     - n/r
     - `second-pass.rst`
   * - top-place-9
     - qce_top
     - copy of the tap grants beside the arbiter, west region into the spine
     - -0.006
     - -0.081
     - not timed
     - n/r
     - n/r
     - n/r
     - `second-pass.rst`
   * - top-cts-4
     - qce_top
     - clock tree with the end groups 50 and 30 ps late (taken out again)
     - -0.258
     - -99.4
     - +25.0 ps SS, +5.2 ps FF
     - n/r
     - n/r
     - 205,324 with engines
     - `second-pass.rst`
   * - top-place-10
     - qce_top
     - sample register select, views of engine-final-2, engine latency still set
     - -0.097
     - -0.257
     - not timed
     - n/r
     - n/r
     - n/r
     - `second-pass.rst`
   * - ci-7
     - both
     - make ci in a fresh clone, 21 min: bench 1,994 and 12, coverage 100%, mutants 96.7% and 90%
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `second-pass.rst`
   * - top-route-3
     - qce_top
     - global route diagnostic on the clock tree of top-place-10 (west region 40 um into the spine), three iterations
     - n/r
     - n/r
     - n/r
     - 91,639 (west end, x 25 to 100 um)
     - n/r
     - n/r
     - `second-pass.rst`
   * - top-place-11
     - qce_top
     - west pins spread over 250 um, west registers in the column over the same span
     - -1.594
     - -1,692.8
     - not timed
     - n/r
     - n/r
     - n/r
     - `second-pass.rst`
   * - top-place-12
     - qce_top
     - placer's repair buffers taken out at the end
     - -0.906
     - -605.7
     - not timed
     - n/r
     - n/r
     - n/r
     - `second-pass.rst`
   * - top-place-13
     - qce_top
     - as top-place-12, setup repair without buffering
     - -1.117
     - -769.5
     - not timed
     - n/r
     - n/r
     - n/r
     - `second-pass.rst`
   * - top-place-14
     - qce_top
     - regions of the suggested kind, west region 40 um into the spine
     - n/r (GPL-0307)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `second-pass.rst`
   * - top-place-15
     - qce_top
     - regions of the usual kind, west region 40 um into the spine, stray cells moved
     - n/r (GPL-0307)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `second-pass.rst`
   * - top-place-16
     - qce_top
     - column region, every stray cell moved (3,797)
     - -1.242 before repair (stopped)
     - -805.6
     - not timed
     - n/r
     - n/r
     - n/r
     - `second-pass.rst`
   * - ci-8
     - both
     - make ci in a fresh clone, 19 min: bench 1,994 and 12, coverage 100%, mutants 96.7% and 90%
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `second-pass.rst`
   * - signoff-engine-3
     - qce_engine
     - whole sign-off run on engine-final-2: open on slack, electrical and record; the rest passes
     - -0.028
     - -0.204
     - +18.5 ps SS, -7.2 ps FF
     - 0
     - 0
     - cells 8,031 um2
     - `second-pass.rst`
   * - top-place-17
     - qce_top
     - stray buffers and inverters moved (1,025)
     - -1.248 before repair (stopped)
     - -1,074.9
     - not timed
     - n/r
     - n/r
     - n/r
     - `second-pass.rst`
   * - top-place-18
     - qce_top
     - as top-place-17, port nets left out of the stray box (1,111 moved)
     - -0.653 (-1.186 before repair)
     - -829.3
     - not timed
     - n/r
     - n/r
     - n/r
     - `second-pass.rst`
   * - engine-eco-2
     - qce_engine
     - ECO repair round on engine-route-2 in a scratch folder, stopped in its detailed route
     - -0.028 before
     - -0.204 before
     - -7.2 ps FF before
     - n/r
     - 960,435 at 30% of the first pass
     - n/r
     - `second-pass.rst`
   * - top-place-19
     - qce_top
     - wirelength-driven placement, column region
     - -0.844
     - -638.3
     - not timed
     - n/r
     - n/r
     - 205,091 with engines
     - `top-third-pass.rst`
   * - top-place-20
     - qce_top
     - core reset copies and sample grant copies
     - -0.934
     - -490.7
     - not timed
     - n/r
     - n/r
     - 206,140 with engines
     - `top-third-pass.rst`
   * - top-place-21
     - qce_top
     - west port registers fixed at their pins
     - -0.226
     - -19.2
     - not timed
     - n/r
     - n/r
     - 205,125 with engines
     - `top-third-pass.rst`
   * - top-place-22
     - qce_top
     - arbiter's decided flag, store data without reset, half the store entries fixed
     - -0.287
     - -175.3
     - not timed
     - n/r
     - n/r
     - 205,220 with engines
     - `top-third-pass.rst`
   * - top-place-23
     - qce_top
     - every store entry fixed
     - -0.289
     - -114.8
     - not timed
     - n/r
     - n/r
     - 205,220 with engines
     - `top-third-pass.rst`
   * - top-place-24
     - qce_top
     - as top-place-23 without the register file region
     - -1.833
     - -107.4
     - not timed
     - n/r
     - n/r
     - 205,346 with engines
     - `top-third-pass.rst`
   * - top-place-25
     - qce_top
     - result arbiter registers fixed, store data written in every cycle
     - -0.011
     - -0.026
     - not timed
     - n/r
     - n/r
     - 205,165 with engines
     - `top-third-pass.rst`
   * - top-stitch-25
     - qce_top
     - scan flops and chains on top-place-25, setup repair
     - -0.003
     - -0.003
     - not timed
     - n/r
     - n/r
     - 205,474 with engines
     - `top-third-pass.rst`
   * - ci-10
     - both
     - make ci in a fresh clone, 22 min: bench 1,994 and 12, coverage 100%, mutants 96.7% and 90%
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `top-third-pass.rst`
   * - top-cts-5
     - qce_top
     - engine H-tree and register groups on top-stitch-25
     - -0.060
     - -0.43
     - +24.2 ps SS, +5.2 ps FF
     - n/r
     - n/r
     - 205,700 with engines
     - `top-third-pass.rst`
   * - top-route-4
     - qce_top
     - global route and repair of top-cts-5
     - -0.527 (-0.184 before repair)
     - -12.4
     - +24.1 ps SS, +5.5 ps FF
     - 0
     - n/r
     - n/r
     - `top-third-pass.rst`
   * - top-route-4 detailed
     - qce_top
     - detailed route of top-route-4 on the dense M7 grid, stopped in its third pass
     - n/r
     - n/r
     - n/r
     - 0
     - 32,953 after two passes
     - n/r
     - `top-third-pass.rst`
   * - top-route-5
     - qce_top
     - as top-route-4 with M7 straps every 4.1 um
     - -0.102 (-0.197 before repair)
     - -1.7
     - +24.2 ps SS, +5.1 ps FF
     - 0
     - 0 after 14 passes
     - n/r
     - `top-third-pass.rst`
   * - engine-eco-3
     - qce_engine
     - ECO repair round on the rebuilt engine-route-2, one detailed-route pass for its report
     - -0.028 before
     - -0.198 before
     - -7.2 ps FF before
     - n/r
     - 2,125,181 at 90% of the first pass, then stopped on a broken net
     - n/r
     - `top-third-pass.rst`
   * - ci-11
     - both
     - make ci in a fresh clone on 744f29a: bench 1,994 and 12, coverage 100%, mutants 96.7% and 90%
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `top-third-pass.rst`
   * - engine-eco-4
     - qce_engine
     - ECO repair round with the routed database extracted in a session of its own
     - -0.028 before
     - -0.198 before
     - -7.2 ps FF before
     - n/r
     - 766, 370 and 360 at 90% of the third pass, then DRT-1231 on an untouched pin
     - n/r
     - `top-third-pass.rst`
   * - ci-12
     - both
     - make ci in a fresh clone on 03c70d7: bench 1,994 and 12, coverage 100%, mutants 96.7% and 90%
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `top-third-pass.rst`
   * - top-route-6
     - qce_top
     - as top-route-5 with pin openings in the engine abstract, stopped in pin access (DRT-0073)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `top-third-pass.rst`
   * - top-final-1
     - qce_top
     - extraction, netlist and GDS of top-route-5
     - -0.065
     - -5.7
     - +22.0 ps SS, +4.2 ps FF
     - 0
     - 0
     - 205,708 with engines
     - `top-third-pass.rst`
   * - ci-13
     - both
     - make ci in a fresh clone on 6e6323e: bench 1,994 and 12, coverage 100%, mutants 96.7% and 90%
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `top-third-pass.rst`
   * - signoff-top-1
     - qce_top
     - whole sign-off run on top-final-1, stopped: no typical view of the engine
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `top-third-pass.rst`
   * - signoff-top-2
     - qce_top
     - whole sign-off run on top-final-1 (open: slack, electrical, clocks, IR, crossings, constrained)
     - -0.065
     - -5.70
     - met at every corner
     - 0
     - running at this row
     - n/r
     - `top-third-pass.rst`
   * - so-cross-2
     - qce_top
     - signoff --only crossings,constrained on top-final-1 with the new entries and the pclk chain ports on pclk: both pass
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `top-fourth-pass.rst`
   * - ir-engine-straps-1
     - qce_top
     - signoff --only ir on top-final-1 with M7 straps every second gap over the engines drawn in by script: 2.15% VDD, 2.13% VSS
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `top-fourth-pass.rst`
   * - top-place-26
     - qce_top
     - placement with channel rows open to the placer: stopped, DPL-0036 (28 cells in the channel rows)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `top-fourth-pass.rst`
   * - top-place-27
     - qce_top
     - placement, channel rows under a blockage during global placement
     - -0.055
     - -0.289
     - n/r
     - n/r
     - n/r
     - n/r
     - `top-fourth-pass.rst`
   * - top-place-28
     - qce_top
     - placement, channel rows out during global placement, 325 port buffers
     - -0.062
     - -0.409
     - n/r
     - n/r
     - n/r
     - 205,229 with engines
     - `top-fourth-pass.rst`
   * - top-stitch-28
     - qce_top
     - scan stitch of top-place-28
     - -0.079
     - -0.519
     - n/r
     - n/r
     - n/r
     - n/r
     - `top-fourth-pass.rst`
   * - top-cts-6
     - qce_top
     - tree of top-stitch-28: stopped, ODB-0362 (a port buffer on the clk port)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `top-fourth-pass.rst`
   * - top-cts-7
     - qce_top
     - tree with clk and pclk left unbuffered: stopped, RSZ-3009 in shift hold repair (dont_touch port buffers)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `top-fourth-pass.rst`
   * - top-cts-8
     - qce_top
     - tree with port buffers free for repair; 2 branch sinks buffered
     - -0.0765
     - -0.440
     - +22.8 ps SS, +5.0 ps FF
     - n/r
     - n/r
     - n/r
     - `top-fourth-pass.rst`
   * - ci-14
     - both
     - make ci in a fresh clone on d5ec371 in 18 min: bench 1,994 and 12, coverage, mutants, engine flow through placement, early runs
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `top-fourth-pass.rst`
   * - release-1 engine (trial run)
     - qce_engine
     - whole trial run, not a release: make -j2 signoff from a clean clone of 68ac29e, 12 threads: synthesis to GDS and views (detailed route 18,495 to 0 violations in 8 passes, 64 min)
     - -0.037
     - -0.219
     - +14.3 ps SS, -3.3 ps FF
     - 0
     - 0
     - 13,676 cells and macros at 56%
     - `top-fourth-pass.rst`
   * - signoff-engine-4
     - qce_engine
     - release-1's whole engine sign-off: 23 pass; gatesim fails (seed 3, 12 tests); open slack, electrical, record; lock N/A in the clone's folder, passed alone
     - -0.037
     - -0.219
     - -3.3 ps FF (2 endpoints)
     - n/r
     - pass
     - n/r
     - `top-fourth-pass.rst`
   * - top-route-7
     - qce_top
     - release-1's top at global route: 0 overflow, -163.3 ps before repair; the setup repair stopped, GRT-0228 (edge usage 65535) in its first pass
     - n/r
     - n/r
     - n/r
     - 0
     - n/r
     - n/r
     - `top-fourth-pass.rst`
   * - top-route-7b
     - qce_top
     - the same repair on release-1's tree without buffer removal (scratch): ended at -72.6 ps
     - -0.0726
     - -0.878
     - +24.4 ps SS, +5.0 ps FF
     - n/r
     - n/r
     - n/r
     - `top-fourth-pass.rst`
   * - gatesim-engine-1
     - qce_engine
     - signoff --only gatesim on release-1's engine with the patched bench: 24 of 24 pass
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `top-fourth-pass.rst`
   * - ci-15
     - both
     - make ci in a fresh clone on 6f65cf1 (patched bench): exit 0, with the specification lock compared
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `top-fourth-pass.rst`
   * - top-cts-9
     - qce_top
     - tree of top-stitch-28 with a clk buffer in the channel rows halfway up: register target 534.4 ps instead of 542.0 ps
     - -0.0765
     - -0.441
     - +22.8 ps SS, +5.0 ps FF
     - n/r
     - n/r
     - n/r
     - `top-fourth-pass.rst`
   * - release-1 top (trial run)
     - qce_top
     - placement, stitch and tree on release-1's engine views: -84.8 ps, -83.7 ps, then -76.2 ps (TNS -0.25 ns) after the tree
     - -0.0762
     - -0.250
     - +22.2 ps SS, +5.1 ps FF
     - n/r
     - n/r
     - n/r
     - `top-fourth-pass.rst`
   * - top-route-8
     - qce_top
     - release-1's route stage on 7119233: -32.8 ps after repair at global route; detailed route 23,838 to 0 violations in 16 passes (1 h 42 min)
     - -0.0328
     - -0.273
     - +24.4 ps SS, +5.0 ps FF
     - 0
     - 0
     - n/r
     - `top-fourth-pass.rst`
   * - top-final-2
     - qce_top
     - release-1's extraction, netlist and GDS
     - -0.0738
     - -8.43
     - +19.7 ps SS, -3.0 ps FF (1 endpoint)
     - 0
     - 0
     - 205,728 with engines
     - `top-fourth-pass.rst`
   * - signoff-top-3
     - qce_top
     - release-1's whole top sign-off run on top-final-2: lock, size, structure, design, equiv, bench, placement, crossings, gatesim, coverage, power, rtl, mutants, grid, macros, parasitics, corners, IR (2.15%, 2.13%), exceptions, clocks, constrained and SDC pass; slack and electrical open; routing and LVS fail on one VDD to VSS short; DRC running at this row
     - -0.074
     - -8.43
     - -3.0 ps FF (1 endpoint)
     - 0
     - running
     - 205,728 with engines
     - `top-fourth-pass.rst`
   * - release-1 own (trial run)
     - both
     - make signoff-own on release-1 (run on its own beside the top's DRC): SLVT 20.88% and 10.58%; layout checks; flat func setup -68.9 ps SS, hold -3.3 ps FF, skew 55.0 ps, insertion 559.0 ps
     - -0.069
     - -8.79
     - -3.3 ps FF
     - n/r
     - n/r
     - n/r
     - `top-fourth-pass.rst`
   * - ci-16
     - both
     - make ci in a fresh clone on 818e22d (bus order, engine output drivers, top hold margin): exit 0 in 18 min
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `release-2.rst`
   * - top-place-29
     - qce_top
     - scratch top on release-1's engine views with the result bus ORed from east to west: placement
     - -0.005
     - -0.013
     - not timed
     - n/r
     - n/r
     - n/r
     - `release-2.rst`
   * - trunk-guides-1
     - qce_top
     - release-1's routed top, the four engine pair nets with guides moved to M7 and routed again (3 threads, 81 min): 0 violations; trunk wire below M6 and M7 236.2 to 80.5 um
     - n/r
     - n/r
     - n/r
     - n/r
     - 0
     - n/r
     - `release-2.rst`
   * - release-2 engine, first attempt (trial run)
     - qce_engine
     - whole trial run, not a release: make -j2 signoff from a clean clone of 818e22d, 12 threads: global route after repair -115.3 ps with 4,294 hold buffers (20 ps margin); stopped in detailed route
     - -0.115
     - -7.60
     - +21.1 ps SS, +2.5 ps FF
     - 0
     - n/r
     - n/r
     - `release-2.rst`
   * - release-2 engine route (trial run)
     - qce_engine
     - the same from the route stage with a 10 ps hold margin (52241ba): -117.5 ps at global route after repair, 214 hold buffers
     - -0.1175
     - -8.40
     - +20.3 ps SS, +7.7 ps FF
     - 0
     - running
     - n/r
     - `release-2.rst`
   * - top-eco-1 to -3
     - qce_top
     - ECO repair round on release-1's routed top: RSZ-0074 (a global route missing a pin) in the incremental router's mode, also after a new global route; with placement estimates for changed nets the resizer crashed (signal 11)
     - -0.0738
     - -8.43
     - -3.0 ps FF
     - n/r
     - n/r
     - n/r
     - `release-2.rst`
   * - top-eco-4
     - qce_top
     - the round with setup repair by sizing only: 185 resized, 33 pin swaps, 42 hold buffers, 721 nets routed again; detailed route 3,015 violations after its first pass, stopped for memory
     - n/r
     - n/r
     - n/r
     - n/r
     - 3,015 (pass 1)
     - n/r
     - `release-2.rst`
   * - engine-eco-5
     - qce_engine
     - the engine's round, setup by sizing only, on release-1's routed engine: 3 buffers for 26 slew and capacitance misses, 4 resized and 1 pin swap took the setup estimate from -36.9 to +4.2 ps, 149 hold buffers; 6,456 nets routed again; stopped for memory at 30% of the first pass
     - +0.0042 (estimate)
     - 0
     - +10.0 ps (estimate)
     - n/r
     - n/r
     - n/r
     - `release-2.rst`
   * - release-2 engine (trial run)
     - qce_engine
     - make -j2 signoff from a clean clone (818e22d, the route stage from 52241ba), 12 threads: synthesis to GDS and views; detailed route 18,552 to 0 violations; extracted at the ECO stage -111.9 ps, hold -2.4 ps FF
     - -0.112
     - -7.98
     - +17.6 ps SS, -2.4 ps FF
     - 0
     - 0
     - 13,632 cells and macros at 56%
     - `release-2.rst`
   * - signoff-engine-5
     - qce_engine
     - release-2's whole engine sign-off: 25 pass (lock, gatesim 24 of 24, DRC, LVS, IR 0.41%); open slack, electrical (15 slew pins at SS), record
     - -0.112
     - -7.98
     - -2.4 ps FF (2 endpoints)
     - n/r
     - pass
     - n/r
     - `release-2.rst`
   * - engine-eco-6
     - qce_engine
     - the round by sizing only on release-2's routed engine: 21 resized and 2 pin swaps took the setup estimate from -111.9 to +2.4 ps, 105 hold buffers; 121 cells changed, 2,849 neighbours, 5,257 nets routed again; 8,568 violations at 90% of the first pass after 55 min at 3 threads, stopped
     - +0.0024 (estimate)
     - 0
     - +10.0 ps (estimate)
     - n/r
     - 8,568 (pass 0, 90%)
     - n/r
     - `release-2.rst`
   * - ci-17
     - both
     - make ci in a fresh clone on 4f9dcf3 (trunk guides in both route stages, engine hold margin 10 ps): exit 0 in 25 min
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `release-2.rst`
   * - trunk-guides-2
     - qce_engine
     - release-2's routed engine, 33 trunk nets with guides moved to M5 and M6 and routed again (3 threads): 445 violations after the first pass, stopped for time
     - n/r
     - n/r
     - n/r
     - n/r
     - 445 (pass 0)
     - n/r
     - `release-2.rst`
   * - top-route-9
     - qce_top
     - release-2's top route stage (a51b627): -184.5 ps before repair, -23.3 ps after it, 0 overflow, trunk guides on 6 nets; detailed route 22,214 to 0 violations in 13 passes
     - -0.0233
     - -0.103
     - +39.1 ps SS, +14.8 ps FF
     - 0
     - 0
     - n/r
     - `release-2.rst`
   * - top-final-3
     - qce_top
     - release-2's top, ECO stage passing through, final and GDS, on the flow's extraction; layout check 38.8 um trunk wire, 0 reserved-track shapes; SLVT 13.29%
     - -0.042
     - -0.280
     - +36.0 ps SS, +4.3 ps FF
     - 0
     - 0
     - 79.9% utilization
     - `release-2.rst`
   * - signoff-top-4
     - qce_top
     - release-2's top sign-off run, started after top-final-3: lock, size, structure, design, equiv, placement, crossings, bench, gatesim (24 of 24) and coverage pass; ended by a stop of the machine (signoff-top-5 ran again)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `release-2.rst`
   * - signoff-engine-6
     - qce_engine
     - release-2's engine sign-off run again, in the trial run's last part: 25 pass; slack, electrical and record open
     - -0.112
     - -7.98
     - -2.4 ps FF
     - 0
     - pass
     - 56.5% utilization
     - `release-2.rst`
   * - signoff-top-5
     - qce_top
     - release-2's top sign-off run: 23 pass; routing and LVS fail only on stale pending rows; DRC (349 V7.M7.EN.1), slack, electrical, levels, record open; IR 0.93% and 0.99%
     - -0.042
     - -0.276
     - +3.9 ps
     - 0
     - 349 (V7.M7.EN.1, sampled)
     - 79.9% utilization
     - `release-2.rst`
   * - own-scripts-2
     - both
     - flat timing in both modes and corners, SLVT, layout checks on release-2
     - -0.110 (flat)
     - -62.05 (flat)
     - -2.4 ps FF (flat)
     - n/r
     - n/r
     - n/r
     - `release-2.rst`
   * - engine-gr-1
     - qce_engine
     - global route of release-2's tree with a second repair round (4 threads, no detailed route)
     - +0.016
     - 0
     - +10.0 ps FF
     - 0
     - n/r
     - n/r
     - `repair-rounds.rst`
   * - engine-route-3
     - qce_engine
     - route stage of 6ee3e3e on release-2's tree (8 threads): global route +16.3 ps, detailed route 18,510 to 0 in nine passes
     - +0.016 (GR)
     - 0 (GR)
     - +10.0 ps FF (GR)
     - 0
     - 0
     - 57% utilization
     - `repair-rounds.rst`
   * - top-gr-1
     - qce_top
     - third repair round at the top's global route: ended by the memory limit
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `repair-rounds.rst`
   * - top-gr-2
     - qce_top
     - third setup round with 20 ps margin and 20% slew margin at the top's global route, on release-2's tree: worse, not adopted (the slew margin is)
     - -0.035 (GR)
     - -3.98 (GR)
     - +15.1 ps FF
     - 0
     - n/r
     - n/r
     - `repair-rounds.rst`
   * - grid-v7-1
     - qce_top
     - grid stage of b7c382a on release-2's placed top: 0 of 50,232 M7 to M8 vias at a strap end (714 before)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `repair-rounds.rst`
   * - engine-final-3
     - qce_engine
     - ECO (passed through), final stage, GDS and views of engine-route-3, flow extraction
     - -0.008
     - -0.020
     - +3.1 ps FF
     - 0
     - 0
     - 57% utilization
     - `repair-rounds.rst`
   * - signoff-engine-7
     - qce_engine
     - sign-off run of engine-final-3: 25 pass; electrical fails only on its stale pending row (no slew miss left); slack open
     - -0.008 (3 endpoints)
     - -0.020
     - met (+3.1 ps FF)
     - 0
     - pass
     - 56.5% utilization
     - `repair-rounds.rst`
   * - engine-eco-7
     - qce_engine
     - threshold voltage swap only, on engine-route-3 with its extraction (scratch): 2 cells swapped, no routing
     - +0.008
     - 0
     - +3.1 ps FF
     - n/r
     - n/r
     - n/r
     - `repair-rounds.rst`
   * - signoff-engine-8
     - qce_engine
     - sign-off run of the engine with the resizer's own swaps (19df523, clone), stopped: routing, LVS and parasitics fail on five nets without wires
     - n/r
     - n/r
     - n/r
     - 0
     - 5 opens
     - n/r
     - `repair-rounds.rst`
   * - engine-final-4
     - qce_engine
     - ECO with swaps made in a session of their own (bb0037e, clone), final stage, GDS and views; flow extraction
     - +0.008
     - 0
     - +3.1 ps FF
     - 0
     - 0
     - 57% utilization
     - `repair-rounds.rst`
   * - signoff-engine-9
     - qce_engine
     - routing, LVS, parasitics, slack and electrical of engine-final-4 (--only): all met; the two fails are the removed pending rows
     - +0.008
     - 0
     - +3.1 ps FF
     - 0
     - routing and LVS pass
     - n/r
     - `repair-rounds.rst`
   * - top-route-10
     - qce_top
     - main build: the top from its grid stage (b7c382a grid, 20% repair margin) on engine-final-3's views (8 threads): cts -82.1 ps, global route -24.4 ps after repair, 0 overflow; detailed route 22,812 to 0 violations in 14 passes
     - -0.024 (GR)
     - -0.084 (GR)
     - +14.4 ps FF (GR)
     - 0
     - 0
     - n/r
     - `repair-rounds.rst`
   * - ci-18
     - both
     - CI in a fresh clone of 81d14e4 with an empty HOME: pass in 1,185 s
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `repair-rounds.rst`
   * - ci-19
     - both
     - CI in a fresh clone of bb0037e with an empty HOME: pass in 1,062 s
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `repair-rounds.rst`
   * - top-final-4
     - qce_top
     - final stage of top-route-10, flow extraction: worst path u_cph_if.engine_grant[0] into u_cph_if.store_data[0][52]; trunk wire 40.2 um, 0 reserved-track shapes, 0 vias at strap ends
     - -0.050
     - -0.461
     - +36.9 ps SS, +1.2 ps FF
     - 0
     - 0
     - 79.9% utilization
     - `repair-rounds.rst`
   * - ci-20
     - both
     - CI in a fresh clone of e3de104 with an empty HOME: pass in 1,056 s
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `repair-rounds.rst`
   * - signoff-engine-10
     - qce_engine
     - whole sign-off run of the engine that main builds (ECO stage rebuilt in the main build: the same two swaps as engine-final-4), with --record: 27 checks pass, record fails only on its stale pending row
     - +0.008
     - 0
     - +3.1 ps FF
     - 0
     - DRC and LVS pass
     - 8,004.2 cells
     - `bus-taps-and-top-eco.rst`
   * - signoff-engine-11
     - qce_engine
     - whole sign-off run of the same engine after the record: SIGNOFF PASS, 28 checks pass
     - +0.008
     - 0
     - +3.1 ps FF
     - 0
     - DRC and LVS pass
     - 8,004.2 cells
     - `bus-taps-and-top-eco.rst`
   * - top-gr-3
     - qce_top
     - scratch folder, four threads: bus tap grant registers and their buffer trees fixed beside the engines' data pins; stopped after global route, worst path the drain flag
     - -0.044 (GR)
     - -0.127 (GR)
     - +13.7 ps FF (GR)
     - 0
     - n/r
     - n/r
     - `bus-taps-and-top-eco.rst`
   * - top-place-30
     - qce_top
     - scratch folder: tap grants, sample arbiter registers and drain flag gates fixed during global placement; wire length 1.95e6 um against 1.45e6; stopped after placement
     - -0.846
     - -499.3
     - not timed
     - n/r
     - n/r
     - n/r
     - `bus-taps-and-top-eco.rst`
   * - top-place-31
     - qce_top
     - scratch folder: tap grants and drain flag gates fixed during global placement; sample arbiter spread out; stopped after placement
     - -0.508
     - n/r
     - not timed
     - n/r
     - n/r
     - n/r
     - `bus-taps-and-top-eco.rst`
   * - top-gr-4
     - qce_top
     - scratch folder: tap grants and sample arbiter registers fixed during global placement (-13.4 ps at placement); stopped after global route
     - -0.066 (GR)
     - -14.16 (GR)
     - +15.0 ps FF (GR)
     - 0
     - n/r
     - n/r
     - `bus-taps-and-top-eco.rst`
   * - top-eco-5
     - qce_top
     - scratch copy of top-route-10's routed database: threshold voltage swaps picked with 5 ps margin (62 cells); +5.4 ps by the resizer's figure, -8.4 ps (TNS -26.6 ps) in a new session with the same extraction
     - -0.008
     - -0.027
     - +1.2 ps FF
     - 0
     - n/r
     - n/r
     - `bus-taps-and-top-eco.rst`
   * - top-eco-6
     - qce_top
     - as top-eco-5 with 25 ps margin (83 cells): +22.4 ps by the resizer's figure, +11.1 ps in a new session
     - +0.011
     - 0
     - +1.2 ps FF
     - 0
     - n/r
     - n/r
     - `bus-taps-and-top-eco.rst`
   * - top-gr-5
     - qce_top
     - scratch folder: grant trees fixed, drain flag gates moved onto their register after global placement; stopped after global route, worst path cph_sample_ready into the east store
     - -0.005 (GR)
     - -0.072 (GR)
     - +13.1 ps FF (GR)
     - 0
     - n/r
     - n/r
     - `bus-taps-and-top-eco.rst`
   * - ci-21
     - both
     - CI in a fresh clone of 9dbf98c with an empty HOME: pass
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `bus-taps-and-top-eco.rst`
   * - top-route-11
     - qce_top
     - main build, six threads, 53da3d8: the top from its placement with the tap grants fixed, on the engine of signoff-engine-11: global route as top-gr-3, 0 overflow; detailed route 0 violations in 13 passes
     - -0.044 (GR)
     - -0.127 (GR)
     - +13.7 ps FF (GR)
     - 0
     - 0
     - n/r
     - `bus-taps-and-top-eco.rst`
   * - top-final-5
     - qce_top
     - ECO (535 threshold voltage swaps) and final stage of top-route-11, flow extraction; the stage's checks failed on the SDC's own scan and reset exceptions, since fixed in the check
     - -0.019
     - -0.041
     - +32.3 ps SS, -3.5 ps FF
     - 0
     - 0
     - 79.9% utilization
     - `bus-taps-and-top-eco.rst`
   * - signoff-top-6
     - qce_top
     - whole sign-off run of top-final-5: 25 checks pass, among them LVS, routing and IR (2.21%); slack, electrical and record open; DRC and levels fail only on pending rows written before the run
     - -0.020
     - -0.046
     - -3.5 ps FF, 2 endpoints
     - 0
     - 0 (judged classes)
     - n/r
     - `bus-taps-and-top-eco.rst`
   * - own-scripts-3
     - both
     - make signoff-own on signoff-engine-11 and signoff-top-6: SLVT 20.78% and 14.68%; flat func setup -17.6 ps, hold -3.5 ps at FF, skew 63.6 ps, insertion 557.7 ps; trunk wire 98.9 and 39.1 um
     - -0.018 (flat)
     - -0.065 (flat)
     - -3.5 ps FF (flat)
     - n/r
     - n/r
     - n/r
     - `bus-taps-and-top-eco.rst`
   * - ci-22
     - both
     - CI in a fresh clone of f510d8e with an empty HOME: pass
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `bus-taps-and-top-eco.rst`
   * - top-gr-6
     - qce_top
     - scratch folder, two threads, top-gr-5's tree: route stage with scan_en released for repair_design and 25 ps of hold margin; stopped after global route
     - -0.004 (GR)
     - -0.065 (GR)
     - +23.4 ps FF (GR)
     - 0
     - n/r
     - n/r
     - `bus-taps-and-top-eco.rst`
   * - ci-23
     - both
     - CI in a fresh clone of b1c78a8 with an empty HOME, beside the top's DRC and detailed route: pass in about 27 minutes
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `bus-taps-and-top-eco.rst`
   * - top-route-12
     - qce_top
     - clone at f218c2d, six threads: tap grants and drain flag gates; global route as top-gr-5, detailed route 0 violations in 16 passes
     - -0.005 (GR)
     - -0.072 (GR)
     - +13.1 ps FF (GR)
     - 0
     - 0
     - n/r
     - `bus-taps-and-top-eco.rst`
   * - top-final-6
     - qce_top
     - ECO (543 swaps) and final stage of top-route-12, flow extraction: worst rst_merge[0] into u_res_merge0.tap_grant[3]
     - -0.029
     - -0.031
     - +26.6 ps SS, -6.3 ps FF
     - 0
     - 0
     - n/r
     - `bus-taps-and-top-eco.rst`
   * - ci-24
     - both
     - CI in a fresh clone of a61713a with an empty HOME, machine otherwise idle: pass in about 25 minutes
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `bus-taps-and-top-eco.rst`
   * - ir-grid-1
     - qce_top
     - IR check alone on signoff-top-6's final database with release-2's grid stage redrawn: 2.19% VDD, 2.14% VSS
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `top-grid-ir.rst`
   * - ir-grid-2
     - qce_top
     - IR check alone on the same database with the new grid (2.0 um M8 and M9, M7 in every slot at the engine pin centres): 1.25% VDD, 1.46% VSS
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `top-grid-ir.rst`
   * - trunk-layers-1
     - qce_engine
     - engine-route-3's routed database, 4 threads: trunk nets alone with routing layers M5-M6; DRT-0255 at the M1 pins, killed for memory at 28.9 GB
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `engine-clock-trunk.rst`
   * - engine-trunk-1
     - qce_engine
     - trunk stage of ba5b4c5 on engine-route-3's routed database, 4 threads: stopped in pin access, since the router's vias began at V5
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `engine-clock-trunk.rst`
   * - engine-trunk-2
     - qce_engine
     - trunk stage of c7be539, 4 threads: 0 violations at 10% of the first pass, killed for memory at 11.5 GB
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `engine-clock-trunk.rst`
   * - trunk-alone-1
     - qce_engine
     - as engine-trunk-2 with every other net's wires removed: 612 violations at 90% of the first pass, killed for memory at 13.8 GB
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `engine-clock-trunk.rst`
   * - views-flat-1
     - qce_top
     - signoff-top-6's and signoff-engine-11's netlists and parasitics, scripts/hier_flat_paths.tcl: the top by the engine's views against flat timing on 7 engine pins; views up to 44 ps optimistic for setup into the engine, flat -4.6 ps into engine 7's input queue
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `engine-views-derate.rst`
   * - top-place-32
     - qce_top
     - main build, new cipher unit and tap resets, new grid, tap reset copies fixed during global placement: row 1's arbiter count logic in the east end column, legalized wire length 1.02e6 um
     - -0.553
     - -84.3
     - not timed
     - n/r
     - n/r
     - n/r
     - `cipher-port-register.rst`
   * - top-place-33
     - qce_top
     - as top-place-32 with the tap reset copies moved after global placement: -727 ps before repair
     - n/r
     - n/r
     - not timed
     - n/r
     - n/r
     - n/r
     - `cipher-port-register.rst`
   * - top-place-34
     - qce_top
     - scratch folder, as top-place-33 with the port register in the east region: detailed placement failed on 4 repeaters (DPL-0036)
     - n/r
     - n/r
     - not timed
     - n/r
     - n/r
     - n/r
     - `cipher-port-register.rst`
   * - top-place-35
     - qce_top
     - scratch folder, as top-place-34 with a 300 um search, 4 threads; copied into the main build
     - -0.022
     - -0.113
     - not timed
     - n/r
     - n/r
     - n/r
     - `cipher-port-register.rst`
   * - top-place-36
     - qce_top
     - scratch folder, RTL before the change (top-route-11's taps), new grid
     - -0.043
     - -0.043
     - not timed
     - n/r
     - n/r
     - n/r
     - `cipher-port-register.rst`
   * - top-place-37
     - qce_top
     - scratch folder, tap resets without the new cipher unit, new grid
     - +0.000
     - 0.000
     - not timed
     - n/r
     - n/r
     - n/r
     - `cipher-port-register.rst`
   * - top-place-38
     - qce_top
     - scratch folder, new cipher unit with the port register in the east region, grid before the change: detailed placement failed on 4 repeaters
     - n/r
     - n/r
     - not timed
     - n/r
     - n/r
     - n/r
     - `cipher-port-register.rst`
   * - top-eco-7
     - qce_top
     - scratch folder, top-route-11's routed database, hold buffer round after the swaps (margin 10 ps): 4 buffers, killed for memory in its first route pass
     - n/r
     - n/r
     - +12.2 ps (resizer)
     - n/r
     - 26 at 40%
     - n/r
     - `top-hold-eco.rst`
   * - top-eco-8
     - qce_top
     - hold round alone on top-eco-7's swapped database: first pass 44 min, 48 violations; stopped at DRT-1231 in the second
     - n/r
     - n/r
     - +12.2 ps (resizer)
     - n/r
     - 46
     - n/r
     - `top-hold-eco.rst`
   * - top-eco-9
     - qce_top
     - scratch folder, top-route-11's routed database, ECO stage with hold by a slower threshold voltage (target 0 ps): 533 swaps, 3 for hold
     - -0.019
     - -0.041
     - +2.1 ps FF
     - n/r
     - n/r
     - n/r
     - `top-hold-eco.rst`
   * - handoff-1
     - qce_top
     - make handoff on top-final-5's database (scratch folder, three threads): abstract, Liberty at SS, FF and TT in both modes, SDC of each mode; the abstract check closes 3 of 6,072 reserved M6 tracks over u_engine5
     - -0.005 (view session)
     - n/r
     - -3.5 ps FF (view session)
     - n/r
     - n/r
     - n/r
     - `handoff-trial.rst`
   * - handoff-trial-1
     - qce_top
     - make handoff-trial (scratch folder, three threads): fresh session on the hand-off LEF and Liberty, ports timed against the budgets (worst setup -43.9 ps east in at SS, worst hold -74.1 ps east out at FF), two chip nets routed over the top inside corridor blockages
     - n/r
     - n/r
     - n/r
     - n/r
     - 19
     - n/r
     - `handoff-trial.rst`
   * - ci-25
     - both
     - CI in a fresh clone of 22a5645 with an empty HOME: fail, the top's early run refused the SDC's derate of 1 on qce_engine (derate/func and derate/shift: under 5%)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `engine-views-derate.rst`
   * - ci-26
     - both
     - CI in a fresh clone of 60737a5 with an empty HOME, beside the top's detailed route: pass
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `engine-views-derate.rst`
   * - ci-27
     - both
     - CI in a fresh clone of e1cea4b with an empty HOME, beside the top's detailed route: pass
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `mutant-survivors.rst`
   * - views-flat-2
     - qce_top
     - views-flat-1's files with the slow and fast functional views of the measuring session (c4b845a), the top's SDC at 5% on them: six of the seven pins within 3 ps of flat timing at both corners, smp_data[64] 5.3 ps pessimistic for setup at SS and 5.6 ps optimistic for hold at FF
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `engine-views-derate.rst`
   * - ci-28
     - both
     - CI in a fresh clone of 4a6a59e with an empty HOME, beside the top's detailed route: pass
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `engine-views-derate.rst`
   * - top-route-13
     - qce_top
     - main build, 8 threads, cipher port register, tap reset copies, new grid, scan_en released, 25 ps hold margin: global route; detailed route at 719 violations after six passes when the session ended
     - -0.034
     - -0.513
     - +19.1 ps FF (global route)
     - 0
     - 719 after pass 6
     - n/r
     - `cipher-port-register.rst`
   * - engine-final-5
     - qce_engine
     - main build from synthesis on a new machine (8 threads, fb1b433's engine scripts): placement -237.12 ps before repair, tree -18.0 ps, global route +16.3 ps, detailed route 18,499 to 0 violations, ECO 2 threshold voltage swaps, final stage, GDS and the six views; 1 h 22 min from synthesis to views; the same figures as signoff-engine-11's engine
     - +0.008
     - 0
     - +3.1 ps FF
     - 0
     - 0
     - 46,981 cells
     - `result-arbiter-room.rst`
   * - signoff-engine-12
     - qce_engine
     - whole sign-off run of engine-final-5 (make signoff-engine, 4 jobs): SIGNOFF PASS, 30 checks
     - +0.008
     - 0
     - +3.1 ps FF
     - 0
     - 0
     - 46,981 cells
     - `result-arbiter-room.rst`
   * - top-route-14
     - qce_top
     - main build on engine-final-5, room registers in the west column (0b2adc7): placement -262.7 ps, tree -239.7 ps, u_res_merge1.decided west to the select gates and back; stopped at global route
     - -0.240 (tree)
     - -13.9 (tree)
     - +5.0 ps FF (tree)
     - n/r
     - n/r
     - n/r
     - `result-arbiter-room.rst`
   * - top-route-15
     - qce_top
     - as top-route-14, select gates moved to decided after global placement: placement -306.9 ps, rst_merge[1] into row 1's arbiter; stopped after placement
     - -0.307
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `result-arbiter-room.rst`
   * - top-route-16
     - qce_top
     - room registers at the arbiter, granted slot counted as stored (eaeeba8): placement -299.3 ps, a 450 um wire into u_engine7/ev1_valid whose repeaters the setup repair removed; stopped after placement
     - -0.299
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `result-arbiter-room.rst`
   * - top-route-17
     - qce_top
     - as top-route-16, no buffer removal in the setup repair of placement, stitch and tree: placement -7.4 ps, tree -0.0 ps, global route -6.8 ps (ev0_data[123] into u_ev_dist.entry_engine), 0 overflow; detailed route running
     - -0.007 (GR)
     - -0.012 (GR)
     - +19.6 ps FF (GR)
     - 0
     - n/r
     - n/r
     - `result-arbiter-room.rst`
   * - ci-29
     - both
     - CI in a fresh clone of 8614d0b with an empty HOME, on four cores beside the top's detailed route: pass in 18 min (bench 1,994 and 12, coverage, mutants 96.7% and 90%, engine flow through placement, early runs)
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - `result-arbiter-room.rst`
