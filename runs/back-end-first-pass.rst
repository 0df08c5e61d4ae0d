First pass through the back end
===============================

Runs ``engine-cts-2``, ``engine-route-1``, ``engine-eco-1`` and ``engine-final-1`` take the engine of
``engine-place-11`` (the frozen RTL) through scan stitching, clock tree, routing, extraction and GDS. Runs
``top-place-5`` to ``top-route-1`` do the same for the top. Every figure here is at the slow corner (SS) for setup and
the fast corner (FF) for hold, with 5% OCV, unless it says otherwise; the SRAMs have a typical view only.

Engine
------

The stitch gave six chains of 1,407 to 1,409 flops, each from its scan pin and back, in one clock domain. The tree is
built with the SRAM clock pins off it, and each SRAM is then hung on the nearest leaf net.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS SS / FF (ps)
     - other
   * - placement and setup repair (``engine-place-11``)
     - -1.8
     - -0.005
     - not timed
     - 46,981 cells, 8,446 flops, SLVT 15.4%
   * - clock tree and hold repair (``engine-cts-2``)
     - +0.1
     - 0
     - +17.3 / +7.9
     - insertion 241 to 297 ps, spread 56 ps
   * - global route, before repair
     - -170.3
     - -15.8
     - -0.1 / -10.5
     - overflow 0
   * - global route, after hold repair
     - -246.4
     - -45.1
     - -2.2 / -33.2
     - trunk guides 7,083 um on M5 and 4,180 um on M6
   * - detailed route, extracted (``engine-route-1``)
     - -229.0
     - -34.4
     - +8.7 / -15.4
     - 2 router violations, 240 slew and capacitance misses
   * - final (``engine-final-1``)
     - -229.0
     - -34.4
     - +8.7 / -15.4
     - insertion 246 to 308 ps at SS, spread 62 ps; 13,664 um2, 56%

The global route first did not converge: with the stock adjustment of 0.25 on every layer, M6 showed 313 of overflow
at 8% usage, because the reserved tracks were taken out of M6's track grid and the adjustment derated what was left a
second time. With no adjustment on M6 (and on M7 at the top) it ended without overflow.

The detailed router took 18,175 violations down to 2 in about 70 minutes on eight threads and 22 GB. The last two are
metal spacing on M4 where a context SRAM's ``read_data[0]`` pin meets the window bank below it, in both side columns::

    violation type: Metal Spacing
      srcs: inst:u_ctx.g_window_bank\[0\].u_window_bank.u_macro net:u_ctx.u_context_high.read_data\[0\]
      bbox = (18.0460, 108.7680) - (18.0700, 108.8160) on Layer M4

The pin sits on the SRAM's lowest edge, so the gap between the two macros of a side column needs to be wider. That is
a floorplan change for the next pass.

Setup fell from +0.1 ps after the tree to -229 ps on extracted wires, with 240 slew and capacitance misses. The ECO
stage (``engine-eco-1``) extracted the routed database, repaired setup, hold and the design rules (2,937 nets to be
routed again) and started an incremental detailed route, which stood at 1.4 million violations after 16 minutes in its
first pass and was stopped. Its repair round is now taken only on request (``QCE_ECO_REPAIR=1``), and the routed
database passes to the final stage. The next pass should repair setup at global route, where the flow does only hold
now, and find why the incremental route lost the existing wires.

Top
---

``top-place-5`` (on engine views from an earlier placement) showed why the first global route of the top did not
converge: 4,497 of overflow with capacity 0, all over engines 5 and 6. ``repair_design`` had placed repeaters on the
straight lines from the south pins to far engine pins, over the engines, and the legalized repeaters then pulled wires
across the engines between two channels. With the south pins kept within the central channel, no rows in the
channels, a repeater for each south net where the channel meets the spine, and the synchronizer pairs placed together,
the overflow fell to 9.

``top-place-6`` to ``top-route-1`` are the top of the frozen RTL, run on engine views written from the engine's clock
tree database (``engine-cts-2``) so that the top could start while the engine was being routed. Its clock tree builder
read an engine insertion of 273 ps (SS) and 193 ps (FF) from those views.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS SS / FF (ps)
   * - placement (``top-place-6``), ideal clock
     - -1,381
     - -303.8
     - not timed
   * - clock tree and repair (``top-cts-1``)
     - -1,257
     - -380.5
     - +10.9 / +5.0

The worst paths are the west result ports. ``repair_design`` buffered the 40 um wire from a west output register to
its pin through repeaters that legalization left as far as the east end column::

    u_res_merge0.store_data[0][107] -> wire23701 (108 um, 202 um) -> wire31006 (578 um, 79 um)
      -> ... -> wire22258 (71 um, 201 um) -> res0_data[107] (0 um, 210 um)   slack -1257.1

The same happened to the counters that feed the register file until they were held in the middle of the spine, and to
the scan links, which are now timed in shift mode only. The next pass should place the top's repair buffers with the
global route in view, or keep the west and east port logic in regions of its own as the east port registers are kept
now.

Sign-off of the engine
----------------------

``signoff-engine-1`` is the first whole ``signoff run signoff/qce_engine.toml`` on ``engine-final-1``, 45 minutes on
eight threads. Its verdict was FAIL, but every check that failed did so only because a pending row still stood for it
(``nothing fails under the pending row``), and those rows are gone::

    PASS  bench        15 of 15 items passed       PASS  mutants      2 of 2 items passed
    PASS  coverage     3 of 3 items passed         FAIL  gatesim      24 of 25 (the pending row alone)
    FAIL  equiv        6 of 7 (the pending row)    FAIL  crossings    2 of 3 (the pending row)
    OPEN  slack        31 of 36: setup -0.22901 ns at SS, 437 of 17501 endpoints; hold -0.015428 ns at FF
    OPEN  electrical   7 of 13: 240 pins over the 0.32 ns slew limit at SS
    OPEN  routing      5 of 18: 13,035 Min_Area on M2, 4,194 Corner_Spacing on M3 and more
    OPEN  drc          2 of 7: 13,721 V1.M2.EN.2 and 1,130 M3.S.6 markers in 52 of 260 windows
    OPEN  ir           0 of 2: 0.508% on VDD, 0.510% on VSS (at most 0.5)
    figures: power_mw=53.679 cell_area_um2=7964.4 wire_length_um=4.5895e+05

The structure check also listed 9 constant sample bits and 96 unread event bits, which are now named under
``[[allow]]`` with their reasons; ``--only structure`` then passed. The routing and DRC markers were the router's min-area and end-of-line patches, missing from the final database
(``note: no wire has a patch``) though the router had ended with two violations. ``routed.odb`` held 94,380 patches
(``RECT`` in its DEF) and ``final.def`` none: the ECO stage, passing the database through, wrote it after its own
extraction, which drops them. It now saves the database before extracting. With the patches back,
``signoff-engine-2`` (``--only routing,drc,lvs`` on the new GDS) passed DRC and LVS, and routing kept only the two M4
markers beside the SRAM pins. The engine-level mutant draw left two survivors that need better tests: the
reset value of ``u_tx.grant_q`` and the frame condition of the encoder's packer registers.

The project's own scripts on the same database: SLVT 18.27% of cells; utilization 56.3%, width to height 0.6665, no
signal shape on the 759 reserved M6 tracks; 509.6 um of trunk wire below M5 and M6 beyond pin access on 121 of the
388 trunk nets, which the detailed router leaves near the pins.

Continuous integration
----------------------

``ci-3`` and ``ci-4`` ran ``.ci/run`` in fresh clones with an empty HOME, in 22 minutes each. ``ci-4`` (on the frozen
RTL and bench): bench 1,994 events per 1,000 cycles and 12 cycles of latency; coverage 100% of 1,272 lines and 100% of
479 branches, with three points excluded for written reasons; mutants 29 of 30 and 18 of 20 caught. Its survivors are
the ``ack_count`` saturation constant, the sample-register tag compare in ``qce_eng_tx`` and the load enable of
``u_stream_id``; each was shown to change no output (a probe over all twelve runs saw no difference), which the proof
inside the check could not settle because it cuts out the SRAMs or runs out of time.

Not run or not checked here: the ECO rounds, the top's routing and GDS, flat timing, the top's sign-off run, and the
scan shift and four-state simulations, which need the top's final netlist.
