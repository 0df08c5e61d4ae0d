Engine rate, ACK encoder and waits at the cipher port and result channel
========================================================================

Five faults were found at the ports of ``qce_top`` at ec945db, all in the engine's RTL. Two of them let a transmit
wait without bound, one at the cipher port and one at the result channel. The fixes went into one new layout of the
engine, and the top follows on the new engine's views.

Faults and fixes
----------------

- **Samples.** ``qce_eng_tx`` offered the lowest-numbered entry in SAMPLE, and a new transmit takes the lowest free
  entry, so a high entry waited while the low ones kept refilling. With the sample port ready one cycle in four and
  masks at 32 cycles, one sample waited 11,987 cycles. A FIFO of entry indices now offers samples in the order in
  which their transmits were accepted.
- **Masked results.** A mask that found the result queue empty went straight in, ahead of masked results already
  waiting, and the lowest-numbered MASKED entry went first. A second FIFO now sends masked results in the order of
  their masks, and a mask goes straight in only when none waits. With this alone, a steady flow of ordered results
  on a slow channel still held masked results, because ``qce_eng_out`` let an ordered result start ahead of them at
  every result boundary. A registered turn flag now lets the oldest masked result in after each ordered result that
  it waited through.
- **Engine rate.** An event issued only while at most two ordered results were in flight, so OPEN and ACKRX ran at
  3 events in 8 cycles. A second snapshot register holds a fourth ordered result, and the credit counts it.
- **ACK encoding rate.** Each frame was searched twice, once to size it and once to emit its ranges. Each group is
  now searched once, and its gaps and lengths wait in a store of 16 groups while the byte packer is busy. A frame of
  r ranges takes ceil(r/2) + 1 cycles back to back.
- **Header latency.** The header of a frame of more than two ranges came one cycle later than the interface's rule,
  because the promise was raised only for frames that fit the first group. The promise is now also raised in the
  cycle that sizes the group before the last.

A promise and another ordered beat cannot meet in one cycle. The promise needs a frame in the scan stage and no range
beats of an earlier frame left (``tail_busy`` clear), and every other ordered beat comes from the scan stage or from
those range beats. This was read from ``qce_eng_ack``, not proved.

Tests
-----

Each case has a test in the bench that failed on ec945db. The runs ``fairness`` (seed 13) and
``engine_rate,ack_rate,ack_latency`` (seed 14) are new. To stay within twelve runs, four earlier runs now share two
(``random_start,registers`` and ``core_reset,apb_reset``). Failing lines on the old RTL::

  626 samples overtook an older sample of their engine, first engine 2, ...
  18 masked results over their bound, worst engine 2, mask in cycle 3682 with 6 older masked results owed, sent after 2550, bound 40
  OPEN on engine 1, 750 events in 2000 cycles, under one every two cycles
  frames of 32 ranges took 3000 cycles for 104 frames, over 18 cycles a frame
  frames later than the limit, ranges (cycles): 3 (14) 4 (14) 5 (15) ... 31 (28) 32 (28)

The fairness run's ordered-flow phase failed on e51c1b4, which had the two FIFOs but not the turn flag::

  91 masked results passed by more ordered results than their bound, worst engine 1, mask in cycle 13586 with 22 older masked results owed, 143 ordered results passed, bound 30

At f7f21cd (``signoff run signoff/qce_top.toml --only design,bench``, 16 of 16 items passed)::

  engine_rate: OPEN on engine 1, 1000 events in 2000 cycles, 500 per 1,000
  engine_rate: ACKRX on engine 6, 1000 events in 2000 cycles, 500 per 1,000
  engine_rate: 40% RX, 30% TX, 30% ACKRX on engine 3, 995 events in 2000 cycles, 497 per 1,000
  ack_rate: 16 ranges on engine 4, 334 frames in 3000 cycles, 8.9 cycles a frame, limit 9
  ack_rate: 32 ranges on engine 2, 177 frames in 3000 cycles, 16.9 cycles a frame, limit 17
  fairness: slow cipher port: 646 samples, longest wait 83 cycles, at most 20 older ones owed, port use 100%
  fairness: slow result channel: 659 masked results, longest wait 96 cycles, at most 24 older ones owed, channel 0 use 100%
  fairness: ordered flow: at most 7 ordered results left while a masked result of their engine waited, 6 over its turns, allowance 7
  figures: bench_events_per_kcycle=1998 bench_latency_cycles=12

.. list-table:: Header latency of an ACK frame, uncontended, in cycles (``ack_latency``)
   :header-rows: 1

   * - ranges
     - 1, 2
     - 3, 4
     - 5, 6
     - 7, 8
     - 15, 16
     - 31, 32
   * - ec945db
     - 12
     - 14
     - 15
     - 16
     - 20
     - 28
   * - f7f21cd
     - 12
     - 13
     - 14
     - 15
     - 19
     - 27

Frames of more than two ranges still miss the specification's 12 cycles. The header carries the frame's range and
byte counts, so it waits for the last group, and the encoder finds two ranges a cycle. This stands in
``signoff/pending`` under ``ack_frame_latency``.

What the tests leave open:

- The ordered-flow check counts in whole results with an allowance of 7 for results already queued. A scratch
  change that let two ordered results in before the oldest masked result passed it, so it catches unbounded waits but
  not an overrun of one or two results.
- The rate runs use one engine and one 2,000-cycle window for each event type.
- The bench's runs now take 50 to 57 s of CPU in all, over the 40 s above which the sign-off notes that gate
  simulation and mutants slow down.

Size
----

Engine synthesis of b75cf97's RTL (the same as f7f21cd's) against ec945db:

.. list-table::
   :header-rows: 1

   * - figure
     - ec945db
     - b75cf97
   * - cells
     - 46,981
     - 54,292
   * - flops
     - 8,446
     - 9,480
   * - SLVT share
     - 15.4%
     - 17.6%

About 560 flops are the group store and 305 the second snapshot register. The two FIFOs add about 170, and the
transmit unit's 20-way header selects, now driven from registers, came out larger.

Layout
------

``engine-final-7`` laid out b75cf97's engine from synthesis in the main build folder (8 threads). Global route read
+14.4 ps at SS but -13.6 ps of hold at FF, on scan paths into one pending entry's header flops behind a clock buffer
whose net the estimate put on low metal. The detailed route went from 22,877 violations after its first pass to 0 in
eight passes (about 1 h 50 min). Extracted, setup was +9.3 ps and hold -1.7 ps, on window bank write data behind an
SLVT inverter. The ECO stage had no hold step, so it took the top's: two inverters went from SLVT to RVT::

  eco: _51001_ INVx1_ASAP7_75t_L to INVx1_ASAP7_75t_R for hold at u_ctx.g_window_bank[0].u_window_bank.u_macro/wd_in[42], 0.8 to 4.9 ps
  slow: setup WNS 9.3 TNS 0.0, hold WNS 11.3 TNS 0.0 (ps)
  fast: setup WNS 166.4 TNS 0.0, hold WNS 2.6 TNS 0.0 (ps)

The project's layout check then showed the outline at 133.542 x 200.340 um. The floorplan had sized the die from
the cell area at 52%, so the larger RTL grew the engine past its frozen 129.384 x 194.130 um, and the top's floorplan
read ``top: 614.196 x 460.890 um``. Both runs were stopped before sign-off, and the check of the floorplan, which
only compared the starting utilization with 52%, had passed in CI (``ci-33``). The floorplan now takes the frozen
outline, and ``check_floorplan`` fails on any other (seen on engine-final-7's placed database: ``CHECK FAILED:
outline 133.542 x 200.340 um is not the frozen 129.384 x 194.130 um``). Its other figures were SLVT 20.36% and
253.7 um of clock trunk wire below M5 and M6 (99.8 um before the repairs).

``engine-final-8`` is the same RTL on the frozen outline. Placement used 56% of the core, and global route gave::

  slow: setup WNS 3.8 TNS 0.0, hold WNS 25.2 TNS 0.0 (ps)
  fast: setup WNS 124.1 TNS 0.0, hold WNS 8.7 TNS 0.0 (ps)
  route: global route overflow 0

The stage was run again from the same global route, which gave the same figures. The detailed route went from
23,749 violations after its first pass to 0 in six passes, and the ECO stage found nothing to repair on the extracted
database::

  slow: setup WNS 4.6 TNS 0.0, hold WNS 21.3 TNS 0.0 (ps)
  fast: setup WNS 127.7 TNS 0.0, hold WNS 4.9 TNS 0.0 (ps)
  eco: nothing to repair

The final database uses 60.8% of the core, with 64,739 standard cells, 20.53% of them SLVT. The register tree's
insertion is 248.5 to 284.4 ps at SS. The layout check reads 219.4 um of clock trunk wire below M5 and M6, most of it
on the pending entries' header clock nets and a few leaf nets of the register tree, so that target is still missed.
The check of the floorplan passes on the outline (``outline: 129.384 x 194.130 um``) with 55.4% used at the start.

Engine sign-off
---------------

``signoff-engine-15`` ran on engine-final-8's files with ``--record`` and passed 27 checks, equivalence, LVS, DRC,
gate simulation, slack at every corner and mode (+4.6 ps setup, +4.9 ps hold) and the bench among them. Two failed::

  fail slew/func/TT: 69.842 ps (at most 60), u_tx.g_entry[3].mask_q[2]$_DFF_P_/CLK; 37 of 9480 pins over
  fail drop/VSS: 0.50343 % (at most 0.5), 3.52 mV at hold6230 (108.999, 191.43)

The 37 clock pins are mask registers of six pending entries. The tree builder placed each entry's leaf buffer
(``clkbuf_2_0_0_u_tx.g_entry[n].mask_clk``, BUFx12 SLVT) beside one register of its cluster at y = 112 um, while the
other seven or eight sit at y = 155 to 170 um. The buffer's output slew is 14 ps, and the 50 um of leaf wire takes the
far pins to 70 ps. The ECO stage now looks for leaf nets with two or more registers over 40 um from their driver and
puts a buffer of the driver's cell at the centre of those registers. On this database that is one leaf net of each of
the 20 entries' mask clocks.

The stage was run on engine-final-8's routed database in a scratch folder (``engine-eco-9``, 8 threads), with the
flow's script. It placed the 20 buffers, moved no other cell, and destroyed the wires of 403 nets (the buffers' own
and those of 267 cells within 1 um). The detailed route went from 1,759 violations after its first pass through 368, 330 and 6 to 0 after five passes
(about 85 minutes). The stage's own timing on its extracted database::

  slow: setup WNS 4.9 TNS 0.0, hold WNS 21.6 TNS 0.0 (ps)
  fast: setup WNS 127.8 TNS 0.0, hold WNS 0.1 TNS 0.0 (ps)

Read at TT with the typical libraries on that database and its SPEF, the worst register clock pin slew is 40.8 ps
(a short OpenSTA script of our own, register clock pins only, not the sign-off check). Hold at FF kept only 0.1 ps.
The final stage, the views and the engine's sign-off were not run on this database, and the main build folder still
holds engine-final-8 without the buffers.

The drop misses by 0.003 points at a hold buffer near the north edge. The engine has 64,739 cells on the frozen
outline against 46,981 before the repairs, and the grid was not changed for them.

The top on these views
----------------------

``top-route-20`` built the top from its floorplan on engine-final-8's LEF and views. The engines' registers now take
their clock 243.5 ps after the engine pin at SS, so the top's four register groups needed three to seven delay
buffers each to reach the engines' mean. The tree stage ended at -45.9 ps, and global route read -126.2 ps before
repair and -48.7 ps after it. The worst paths are the cipher port's inputs. ``cph_sample_ready`` reaches the sample
data registers through about 20 levels of enable logic and buffering, and the 720 ps input budget counts from the
port's reference register, which the tree clocks 81 ps later than the sample data registers at SS (most of it the 5%
derate on two 550 ps clock paths, which share no reconvergence credit with a port). The run was stopped in the
global route's hold repair, so its detailed route and the new marker rounds of the route stage were not exercised.
