Second pass through the back end
================================

Runs ``engine-place-12`` to ``engine-final-2`` repeat the engine's back end with the fixes that the first pass called
for, and runs ``top-place-7`` to ``top-cts-4`` find why the top lost a nanosecond at placement and why its global
route did not converge. Every figure is at the slow corner (SS) for setup and the fast corner (FF) for hold, with 5%
OCV, unless it says otherwise. The SRAMs have a typical view only, so figures through them are estimates.

Engine
------

The first pass lost its timing in routing: the clock tree stage left +0.1 ps, the global route read -170 ps before
repair, and the repair there fixed hold only, which took setup to -246 ps. We now repair setup at global route first
(on the routed lengths, 20 ps margin, half the failing endpoints, no last-gasp pass) and slew and capacitance with a
20% margin, ahead of hold. The clock tree stage aims 40 ps above zero. Two more changes came from the sign-off run:

- The window bank below each context SRAM stands 1 um lower. The router's M4 access to the SRAM's lowest pin
  (``read_data[0]``, 48 nm above the SRAM's edge) broke spacing to the abutting bank in both side columns.
- The M5 supply pairs stand 4.32 um apart instead of 5.4 um. The worst drop (0.508%) sat on the M1 rails of the short
  rows beside the SRAM halos, which a strap feeds from one side only.

.. list-table::
   :header-rows: 1

   * - stage
     - first pass
     - second pass
   * - placement, after setup repair
     - -1.8 ps (``engine-place-11``)
     - -2.1 ps, TNS -0.014 ns (``engine-place-12``)
   * - clock tree, after repair
     - +0.1 ps; hold +17.3 / +7.9 ps
     - -17.4 ps, TNS -0.121 ns; hold +17.8 / +7.8 ps (``engine-cts-3``)
   * - global route, before repair
     - -170.3 ps
     - -679.1 ps, TNS -93.9 ns
   * - global route, after repair
     - -246.4 ps (hold repair only)
     - -109.8 ps, TNS -0.798 ns; hold +25.9 / +1.9 ps
   * - detailed route
     - 2 violations
     - 0 violations after 94 minutes on eight threads, peak 23.8 GB (``engine-route-2``)
   * - extracted, final
     - -229.0 ps, TNS -34.4 ns; hold +8.7 / -15.4 ps
     - -28.1 ps, TNS -0.204 ns; hold +18.5 / -7.2 ps (``engine-final-2``)
   * - insertion at SS, extracted
     - 246 to 308 ps, spread 62 ps
     - 234 to 269 ps, spread 35 ps
   * - design area
     - 13,664 um2 (56%)
     - 13,730 um2 (57%)

Before repair, the global route read -679 ps: 207 slew and 6 capacitance misses on routed wires, which the repair's
``repair_design`` fixed first. After the repair the worst paths run from ``u_ctx.u_win.copy_wrap[2]`` into six bits of
``u_ctx.forward_word`` (-110 ps) and from ``u_encoder_largest`` into the encoder's ``snap_edges`` (-19 ps)::

  -109.8 u_ctx.u_win.copy_wrap[2]$_DFFE_PP_ u_ctx.forward_word[244]$_SDFFCE_PP0P_
  -19.4  u_ctx.u_encoder_largest[1]$_DFFE_PP_ u_ctx.u_ack.snap_edges[53]$_DFF_P_

The ECO stage passed the routed database through, as before (its repair round is taken only with
``QCE_ECO_REPAIR=1``).

The whole sign-off run on this database (``signoff-engine-3``) passes lock, size, structure, design, grid,
crossings, equivalence, placement, routing, LVS, DRC, parasitics, corners, bench, coverage, macros, exceptions,
constraints, clocks, SDC, power, IR, gate simulation, mutants and RTL. It is open on slack, slew and the record::

  ir drop/VDD: 0.48829 % (at most 0.5), 3.42 mV at hold827 (109.053, 191.7)
  ir pending/*: nothing fails under the pending row qce_engine:ir: remove the row
  slack setup/func/SS: -0.028116 ns (at least 0), u_ctx.u_win.at_pn_high[2]$_DFFE_PP_/QN to
    u_ctx.forward_word[244]$_SDFFCE_PP0P_/D; 18 of 17501 endpoints miss, by 0.2044 ns in all
  slack hold/func/FF: -0.007154 ns (at least 0), u_ctx.u_window[238]$_DFFE_PP_/QN to
    u_ctx.g_window_bank[3].u_window_bank.u_macro/wd_in[46]; 3 of 17501 endpoints miss, by 0.008239 ns in all
  electrical slew/func/SS: 29 pins over; worst _81333_/A 0.5679 ns (at most 0.32)

Routing and IR failed only because their pending rows were still listed.

The ECO stage's repair round was tried on this routed database in a scratch folder (``engine-eco-2``). It found
-28.1 ps of setup, -7.2 ps of hold and 29 slew and capacitance violations, repaired them and rerouted 253 nets, but
its detailed route jumped to 960,435 violations at 30% of its first pass, as the first back-end pass's round did
with 2,937 nets (1.4 million). Setting the route stage's routing layers and adjustments in the ECO session gave exactly the same count, so
that was not the cause. The round stays off by default. The project's own scripts on the final
database give 20.46% SLVT, 56.6% utilization, an aspect ratio of 0.6665, no shape on the 759 reserved M6 tracks, and
470.3 um of trunk wire below M5 and M6 beyond pin access on 104 trunk nets (was 509.6 um on 121).

Top placement
-------------

``top-place-6`` ended at -1,381 ps and TNS -303.8 ns with about 2,300 failing endpoints. Timing-driven placement
had pulled the result registers toward the engines, the first of them as far as the east end column, and repair then
strung buffers from there back to the west ports::

  -1380.6 u_res_merge0.store_data[0][107]$_DFFE_PP_ res0_data[107]
     wire23696 (577.9, 56.7) BUFx16f  1087.7 ps

We first took the engines' clk-to-output arcs (about 420 ps for ``res_valid`` in the slow view, the engine's own
insertion included) to be the cause, and ``top-place-7`` to ``top-place-10`` gave the top's registers the engines' mean
insertion (250 ps, then 228 ps) as ideal latency. That was wrong. With an ideal clock the timer already puts the
engines' registers on the ideal edge: an engine input's required time moves by the view's clock tree path (the
report's ``macro clock tree delay``, -206.9 ps), and ``res_valid`` left the engine at 205 ps in ``top-place-6``. The
added latency therefore made the paths out of the engines look about 230 ps better than they are and the paths into
them as much worse (-97 ps on the event buses to engines 3 and 7 in ``top-place-10``). Placement no longer sets it.
The clock tree stage times the real tree, so the figures of ``top-cts-2`` to ``top-cts-4`` are real, although their
placements were made under the wrong latency. The other causes in the report were real:

- The west port registers were not held in their end column, as the east ones are. They now are.
- ``core_drained`` gathered the idle flags of all eight engines and both end columns into the configuration enables
  in one cycle (-734 ps). ``qce_regs`` now registers it once. A transfer already judges the drain only from its second
  cycle, and nothing is accepted while it waits, so a drain seen a cycle late is still a drain.
- The core reset's input inverter stayed in the die's south-east corner, 300 um from its pin and its flop (-142 ps in
  ``top-place-7``). An inverter or buffer that feeds a synchronizer's first stage alone now moves with it.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ns)
   * - ``top-place-6``
     - first pass
     - -1,380.6
     - -303.8
   * - ``top-place-7``
     - engine latency, registered drain, west port registers
     - -142.2
     - -0.583
   * - ``top-place-8``
     - synchronizer input inverter
     - -34.4
     - -0.441
   * - ``top-place-9``
     - copy of the tap grants beside the result arbiter, west region 40 um into the spine
     - -5.6
     - -0.081
   * - ``top-place-10``
     - sample register select, engine views of ``engine-final-2`` (228 ps)
     - -97.3
     - -0.257

The figures of ``top-place-7`` to ``top-place-10`` carry the added latency, so they are not comparable with
``top-place-6``.

``top-place-11`` to ``top-place-15`` spread the west pins and their registers over 250 um of the west column (see
the global route below) and showed what had really moved cells in ``top-place-6``. The timing-driven placer keeps the
repair buffers of its last round, and a buffer that drives into a region's registers is left outside the region: in
``top-place-11`` such buffers stood at the two ends of the west column, 300 um from their driver and their loads
(-1,594 ps), as they stood at the foot of the east column in ``top-place-6``. Taking the placer's buffers out
(``top-place-12``) left the core reset's tree to the later repair, which strung chains of 20 buffers onto it
(-905 ps), and repairing without buffering (``top-place-13``) ended at -1,117 ps. With the west region reaching 40 um
into the spine as well, the placer diverged (GPL-0307), both with regions of the "suggested" kind (``top-place-14``)
and with the usual kind (``top-place-15``). Placement now keeps the placer's buffers and the column region, and moves
every buffer or inverter that stands more than 20 um outside the box of the pins it connects to that box's centre
before the repair. Applied to every cell (``top-place-16``), that moved 3,797 cells; applied to buffers and inverters
it moved 1,025 (``top-place-17``) and, with port nets left out of the box, 1,111 (``top-place-18``). All three ended
at about -1.2 ns before repair, with the worst path at the APB read data ports::

  top-place-17   0* ... -1247.884   -160365.9  -1074883.1   2612 prdata[20]
  top-place-18   0* ... -1185.544   -160113.5  -1070627.4   2611 prdata[21]

After repair ``top-place-18`` reported WNS -653 ps and TNS -829 ns, and its path report lists the arbiter of
``qce_res_merge1`` first (``engine_grant[1]`` into ``lock_engine``, -828.8 ps). Its APB read path shows why prdata
misses: the read is combinational from ``paddr`` to ``prdata``, and the two 4 ns port budgets leave 1,967 ps of the
10 ns period for it. The path rises up the central channel, decodes, crosses the register file in the spine and
comes back down, through 50 cells, most of them wire repeaters::

  4150.3 v paddr[9] (in)
  4206.5 v channel_repeater_9/Y (BUFx12f_ASAP7_75t_SL)
  ...
  6231.8 ^ channel_repeater_23/Y (BUFx12f_ASAP7_75t_SL)
  6350.3 ^ prdata[20] (out)
  -383.3   slack (VIOLATED)

The top's placement in this floorplan is therefore open, and the top was not routed in this pass.

The worst path of ``top-place-8`` ran from ``u_res_merge1.tap_grant[1]``, which sits beside engine 5's tap because it
gates 130 bus bits there, through the storage check of the result arbiter 280 um away. ``qce_res_merge`` now keeps a
one-bit copy of "any tap grant" beside the arbiter (``granted``), which equals the OR of ``tap_grant`` in every cycle.

Top clock tree
--------------

With the stock tree builder (``top-cts-2``) the top ended at -120 ps and TNS -97 ns. The builder's macro tree reached
the four end engines' clk pins at 453 to 475 ps and the four middle ones at 355 to 363 ps, and the top's registers
spread over 340 ps. We now build the engine trunk ourselves as an H-tree from the spine's centre: a buffer at the mouth
of the central channel, a root at the middle of the pin columns, a branch in the middle of each half and one buffer
between each north and south pin pair. Every engine pin sees the same buffers and wire lengths, and the eight pins
then lie within 6 ps of each other (361 to 367 ps with placement's wire estimate). The top's registers are split into
four groups by x, one per pin column, each with a tap at its registers' middle fed from its half's branch, and the
builder makes each group's tree. One builder tree over the whole spine (421 by 55 um) had joined leaf clusters to
branches 200 um away and spread its registers over 311 ps. Delay buffers ahead of each tap then bring each group's
mean arrival within 10 ps of the engines' registers' mean (the pins' mean plus the engines' 250 ps).

``top-cts-3`` (this tree, placement of ``top-place-8``) ended at -159 ps and TNS -68.5 ns. The top's registers lay
between 588 and 655 ps, and the engines' registers between 575 and 654 ps (pins plus 214 to 287 ps). The misses were
the arbiter path above, ``cph_sample_ready`` into the sample registers (-80 ps) and the row buses into the west result
registers (-86 ps from engine 4). ``top-cts-4`` tried the end groups 50 ps (west) and 30 ps (east) later than the
engines; it ended worse (-258 ps, TNS -99 ns), because the port budgets follow the mean arrival, which moved with the
large west group, so the offsets were taken out again.

``cph_sample_ready`` reached the 400 sample registers through the pop arithmetic of the store. ``qce_cph_if`` now
forms each register's next value for a pop and for a hold, and the pop selects last. The 256 handed-over tags, which
the same handshake sets, join the sample registers in the east end column.

The port budgets are taken against the register nearest the mean arrival, on its late arrival with 5% OCV, while a
capturing register is timed on its early arrival, and the two share only the trunk. In the worst input path of
``top-cts-4`` the reference register's clock arrived at 724 ps and the capturing sample register's at 611 ps::

  724.4 ^ u_ev_dist.entry_engine[1][5]$_DFFE_PP_/CLK (reference)
  720.0   input external delay
  1721.8 ^ u_cph_if.store_data[0][341]$_DFFE_PP_/CLK (capture, 1111 + 610.8)
  -127.4  slack (VIOLATED)

With 600 to 700 ps of insertion at the top, the input ports lose a share of their budget that an ideal clock did not
show.

Top global route
----------------

The global route of ``top-cts-2`` (``top-route-2``) ran its extra iterations at about 2.5 minutes each and had not
converged after 21. A diagnostic run with three iterations and congestion allowed ended with 17,746 of overflow,
every gcell of it at the west end (x 0 to 50 um, y 175 to 275 um): the 530 west pins (y 198 to 248 um) and the 1,608
west port registers, then held in the 20 um of the end column, with capacity 0 over the engines' corners beside it.
The west region now reaches 40 um into the spine. The route stage now allows congestion in each global route, checks
the last overflow total and stops before detailed routing if it is not 0, instead of running 30 slow iterations into
an error.
