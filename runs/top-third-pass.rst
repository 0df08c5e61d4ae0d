Top placement, third pass
=========================

The second pass left the top's placement at -653 ps after repair (``top-place-18``), with the west pins spread over
250 um so that the global route could pass the west end. Runs ``top-place-19`` to ``top-place-25`` took it to
-11.4 ps. Every figure is at the slow corner with 5% OCV and an ideal clock, and the engines are timed by the slow view
of ``engine-final-2``, whose SRAMs have a typical view only, so paths through them are estimates.

Timing-driven placement
-----------------------

The timing-driven placer keeps the repair buffers of its last round where they stand. In ``top-place-18`` the result
arbiter's path ran through three of them, each about 300 um long, between cells at both ends of the die::

  place17994/Y (BUFx16f)  134.3  (591.2, 371.8)
  place17992/Y (BUFx16f)  274.2  (459.4, 223.8)
  place17991/Y (BUFx12f)  328.1  (140.8, 219.8)
  -828.8   slack (VIOLATED)   u_res_merge1.engine_grant[1] -> u_res_merge1.lock_engine[0]

Placement is now wirelength-driven, and the repair after it sees the final positions.

Core reset
----------

With the same floorplan and regions, wirelength-driven placement (``top-place-19``) ended at -844 ps and TNS -638 ns.
About 2,000 of the 2,230 failing endpoints started at the core reset synchronizer's second stage, which fed every
synchronous reset of the top in one cycle, from the south centre to both end columns::

  CLASS    24   -843.8 u_core_rst_sync.rst -> u_regs.cfg_init_cwnd[]
  CLASS   512   -433.8 u_core_rst_sync.rst -> u_ev_dist.entry_data[][]
  CLASS   512   -430.9 u_core_rst_sync.rst -> u_res_merge0.store_data[][]

Each unit and each engine now takes a registered copy of the reset (doc/top.rst, "Core reset fan-out"). The copies
are one stage deep, which the minimum reset length of 48 cycles already allowed for, and the bench passes unchanged
(1,994 events per 1,000 cycles, 12 cycles). The same report showed the sample grant running from the arbiter in the
east end column to each engine's tap and back (-195 ps, 48 endpoints), so a copy of each grant bit now stands beside
its tap.

West port registers
-------------------

With the reset fixed, the west region still left the placer's cells spread along the whole column, and repair ended
at -933 ps (``top-place-20``). Fixing each west pin's registers in a line at the pin's height during global placement
(``top-place-21``) gave -437 ps before repair and -226 ps after it, with TNS -19.2 ns. The anchors are found by name:
synthesis names an entry's bit by entry * width + bit, and a first version that matched the bit number alone fixed
only half of the store entries (``top-place-22``).

Result arbiter
--------------

The worst paths of ``top-place-21`` and ``top-place-23`` were inside each row's result arbiter (-226 and -208 ps) and
from the far engines' result valid into the west store (-289 ps, 512 endpoints):

- The arbiter counted its own decisions from the decision registers, which drive the engine pins and were pulled
  toward them. It now keeps a ``decided`` flag beside itself, equal to the OR of the decisions in every cycle. That
  alone did not move the arbiter's cells, which stayed spread along the row (-208 ps, ``top-place-23``). Its
  registers are now fixed at the middle of the row's request pins during global placement, 8 um off the spine's
  middle line.
- The bus valid reached the 528 enables of the store's data registers. The first free store entry now takes the bus
  in every cycle, valid or not, since its data counts only while its valid bit is set, and the data registers have no
  reset.

``top-place-24`` tried the placement without the register file's region: the event counters spread again
(-1,833 ps on ``results_sent``), so the region stays.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS before repair (ps)
     - WNS (ps)
     - TNS (ns)
     - failing endpoints
   * - ``top-place-18``
     - second pass, timing-driven
     - -1,185.5
     - -653
     - -829.3
     - n/r
   * - ``top-place-19``
     - wirelength-driven
     - -1,284.6
     - -843.8
     - -638.3
     - 2,230
   * - ``top-place-20``
     - reset copies, sample grant copies
     - -1,150.1
     - -933.5
     - -490.7
     - 2,446
   * - ``top-place-21``
     - west registers fixed at their pins
     - -437.2
     - -226.0
     - -19.2
     - 337
   * - ``top-place-22``
     - ``decided`` flag, store data without reset, half of the store entries fixed
     - -481.0
     - -286.8
     - -175.3
     - 1,455
   * - ``top-place-23``
     - every store entry fixed
     - -438.5
     - -288.8
     - -114.8
     - 911
   * - ``top-place-24``
     - as ``top-place-23`` without the register file region
     - -2,199.3
     - -1,832.6
     - -107.4
     - 928
   * - ``top-place-25``
     - arbiter registers fixed, store data written in every cycle
     - -381.6
     - -11.4
     - -0.026
     - 2

``top-place-19`` to ``top-place-24`` ran in scratch folders at 3 to 6 threads with the scripts of their time. The
build's own run of ``top-place-25`` at 8 threads gave the same figures as the scratch run at 6 (-381.588 ps before
repair, -4.065 ps in repair's last line, -11.36 ps and TNS -26.01 ps in the final report).

Scan flops
----------

The top swaps its flops for scan flops and stitches its chains after placement. The swap and the legalization that
follows took the placed top from -11.4 to -110.4 ps (TNS -14.1 ns). The stitch stage now repairs setup once more,
which left -3.25 ps on one endpoint (``top-stitch-25``). That is the top's placed timing with scan flops, clock gates,
5% OCV and 33 ps of uncertainty, within the goal of -55 ps.

Clock tree and global route
---------------------------

The tree stage (``top-cts-5``) built the engine H-tree and the four register groups (1,639, 309, 90 and 722
registers from west to east) on ``top-stitch-25``. After its repair it read setup -59.8 ps (TNS -0.43 ns) at the slow
corner and hold +24.2 ps (SS) and +5.2 ps (FF). With placement's wire estimate the engine clk pins lie at 365.6 to
368.5 ps and the top's registers at 579 to 669 ps; the engines' own registers follow their pins by 207 to 249 ps
(slow view).

The global route (``top-route-4``) overflowed in one gcell of the spine's middle, (287.3, 202.4) on the horizontal
layers, and its extra iterations cleared it. Usage was 16% in all, M7 0.9%. Before repair it read -183.8 ps
(TNS -56.4 ns); after repair, -526.6 ps (TNS -12.4 ns). The worst path ends at engine 4's ``msk_valid`` from the mask
input register in the east end column, through a 213 fF net from a repair buffer in the spine's middle::

     1  213.2   75.7   38.1 1298.8 v wire6/Y (BUFx5_ASAP7_75t_SL)
               2125.9  709.0 2007.7 v u_engine4/msk_valid (qce_engine)
  -526.6   slack (VIOLATED)

That net's distinct guides add up to about 270 um (M4 102 um, M6 92 um, M2 and M3 61 um, M5 16 um), which would give
about 50 fF, while the database holds each of its guides three to four times. Whether the estimate after the incremental routes reads the repeated guides
was not settled. The next paths are the engine 3 requests into the row 0 arbiter (-458 ps), on wires that the router
put on M2 and M3. Detailed routing was started on this result, to reach a routed top and its sign-off run.

Detailed route and the M7 supply straps
---------------------------------------

The detailed route of ``top-route-4`` ended its first pass with 68,898 violations and its second with 32,953, about
40 minutes a pass at 8 threads, where the engine's had fallen from 18,878 to 2,654. It was stopped in its third pass.
The top's grid dropped a via stack from every M7 strap to every M2 rail that the strap crossed, and VDD and VSS
straps stood every fourth gap between reserved tracks (1.0 um): 573 straps and 191,329 via landings, about 100,000 of
them over the spine and end columns (2.8 to the um2), where every stack takes M3 to M6 at its rail. The straps now
stand every sixteenth gap (4.1 um), with 144 straps and 48,521 landings.

``top-route-5`` repeats the run on that grid. Placement, scan stitch and the tree gave the same figures to the ps
(-11.36 ps, -3.25 ps and -59.8 ps). The global route again cleared its overflow in extra iterations, at 15.7% usage.
It read -196.7 ps before repair and -101.6 ps after it (TNS -1.7 ns), against -526.6 ps on the dense grid, with the
mask input register into the row 0 arbiter as the worst path. Its detailed route had 9,496 violations at 40% of the
first pass, against 28,915 at the same point on the dense grid, and ended its passes with these counts:

.. list-table::
   :header-rows: 1

   * - pass
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - violations
     - 23,922
     - 5,526
     - 4,714
     - 638
     - 293
     - 234
     - 197
     - 128
     - 77
     - 51
     - 18
     - 6
     - 6
     - 0

The third pass ended close to the 5,096 engine signal pins, and the engine abstract's M3 and M5 obstruction covers
those pins, so the views stage was given openings that cut each pin out of it. On the same placement with that
abstract (``top-route-6``) the router's pin access stopped::

  [ERROR DRT-0073] No access point for u_engine4/cfg_ack_every[1] (qce_engine).
  [ERROR DRT-0073] No access point for u_engine0/cfg_ack_every[1] (qce_engine).

The fourth pass of ``top-route-5`` had meanwhile fallen to 638 without the openings, so they were taken out again. The route ended clean after 14
passes, in 2 h 24 min at 8 threads (peak 12.7 GB), with 952,439 um of wire: M2 293,030 um, M3 224,149 um and M4
249,736 um.

Engine rebuild and ECO round
----------------------------

Checksums of the stage inputs named the build folder by its absolute path, so the engine's stamps written under one
folder did not hold under another, and the engine was rebuilt from its floorplan. The rebuild at 8 threads gave the
same GDS and LEF as ``engine-final-2`` (equal SHA-256) and the same worst slacks (-28.1 ps SS, -7.2 ps FF); its timing
views differed from the earlier ones by about 0.01 ps in some table entries. The build keeps the views of
``engine-final-2``, with which the top runs above were made. Checksums now name the build folder ``build/``.

The ECO stage's repair round had been left off, since its detailed route reached about a million violations at 30%
of its first pass (``engine-eco-2``). ``engine-eco-3`` repeated it on the rebuilt database and ran one pass to read the
report: 960,841 violations at 30% and 2,125,181 at 90%, with the markers that it printed on M2 and M3
(nets such as ``u_tx.header_in[29]``), after which the router stopped on a broken net. The stage extracted the routed database in the same session
before the repair, and extraction drops the router's patches from the database in memory, so the detailed route
found them missing everywhere. The ECO stages now extract the routed database in a session of their own and read its
SPEF. With that change (``engine-eco-4``) the same 255 nets gave 268 violations at 30% of the first pass, 766 after it
and 370 after the second. At 90% of the third pass the router stopped::

  [ERROR DRT-1231] Pin u_tx.g_entry\[17\].mask_q\[31\]$_DFF_P_/D does not have access point

That pin's cell was not touched by the repair. The round now also reroutes the nets of every cell within 1 um of a
new, resized or moved cell (123 cells and 2,886 neighbours, 5,270 nets in ``engine-eco-5``), which was still routing
when this was written. The round stays off by default.

Routed top
----------

The ECO stage passed the routed database through, and the final stage (``top-final-1``) read setup -65.3 ps
(TNS -5.7 ns) at the slow corner and hold +22.0 ps (SS) and +4.2 ps (FF) on extracted wires, with the engines by
their views. The first sign-off run on it found the netlist reading as a loop through every south output port
(``prdata``, ``pready``, ``pslverr`` and the rest, 82 nets): the channel repeater of an output port had moved the
port to a new net and left the driver's net with the port's name, which the netlist writer joins to the port. The
final stage now renames such nets (82 here), and placement keeps each port on its own net for the next run. The
first stream of the top's GDS also stopped on the empty fakeram cells in the engine's GDS, which the top now allows,
as the engine's stream does.

Sign-off and the project's scripts on the routed top
----------------------------------------------------

The first whole sign-off run on ``top-final-1`` (``signoff-top-1``) needed a typical view of every macro, which the
engine did not have, and stopped most checks on it; the views stage now also writes the engine's typical view. The
second (``signoff-top-2``) passed lock, size, design, equivalence, RTL, placement, bench, coverage and mutants. Its
structure check then failed only on ten unread APB inputs (``paddr[1:0]`` and ``pwdata[31:24]``), which are now
listed with their reason, and a rerun of that check passed. Its crossing check found 264 crossings without an entry
(the scan input ports into the engines' scan inputs, and engine sample bits into the east store, both taken as
asynchronous), the reset entry of shift mode matching nothing left, and the pclk chain's last flop reaching
``scan_out[51]`` without a qualifier; those stay open.

The project's scripts on the same files (``make signoff-own``):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - SLVT share
     - top 11.60%, engine 20.46% (limit 35%)
   * - layout, top
     - utilization 79.9%, aspect 1.3333, channels 10.008 um, 0 shapes on reserved M7 tracks, 235.0 um of trunk wire
       below M6 and M7 (45 um on each of the four engine pair nets)
   * - flat timing, func, slow
     - setup -69.4 ps (TNS -6.84 ns), hold +19.9 ps, skew 75.6 ps, insertion 598.6 ps (limit 595 ps)
   * - flat timing, func, fast
     - setup +136.8 ps, hold -7.2 ps (TNS -0.066 ns), skew 58.5 ps, insertion 390.5 ps
   * - flat timing, shift, slow
     - setup +798.2 ps, hold +19.9 ps
   * - flat timing, shift, fast
     - setup +1,172.5 ps, hold -7.2 ps (TNS -0.066 ns)
   * - scan shift simulation
     - 52 chains flushed in 2,880 shift cycles, pass
   * - four-state simulation
     - 7 control outputs known for 64 pclk cycles after reset, pass

The second run's other results: setup -65.3 ps at the slow corner on 304 of 5,008 endpoints (TNS -5.70 ns, worst
``u_engine4/res_data[43]`` into ``u_res_merge1.store_data[0][43]``), hold met at every corner, which the flat run
does not repeat at the fast corner (-7.2 ps inside the engines, where the engine's own run had -7.2 ps as well);
72 pins over the slew limit at SS, the worst at the channel repeaters' inputs (0.741 ns), since each south input
crosses the rowless central channel unbuffered; one register clock pin over the 60 ps clock slew limit at TT
(``u_res_merge0.tap_grant[0]``, 97.9 ps); and a scan link from ``clk`` into the ``pclk`` chain at
``u_regs.events_copy[21]`` that has no bound. Gate simulation, parasitics, corners, LVS (traced), power, grid,
macros, routing, exceptions and SDC passed.

Static IR drop on the top came out at 4.87% on VDD and 4.63% on VSS, against 2.5%, worst over engines 0 and 6. The
engines take their supply from the M7 straps above their M6 pins, and those straps now stand every 4.1 um, a single
minimum-width wire each, a quarter of the dense grid's. The dense grid was not analysed for drop. A grid with dense
M7 straps over the engines and sparse ones over the top's own rows, where the via stacks hurt the routing, is the
next step.

The DRC of the top's GDS was still running when this record was written, so ``signoff-top-2`` has no DRC result.
