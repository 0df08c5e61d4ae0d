Integration notes
=================

``qce_top`` is a hard macro of 597.564 x 448.200 um that routes signals on M1 to M7 and takes its supply on M8 and M9.
Its eight engines sit in two rows around a horizontal spine, the north row mirrored (MX). Events and results enter
and leave on the west edge, the cipher block's samples and masks on the east edge, and APB, clocks, resets and scan
on the south edge. Nothing connects on the north edge. The ports and their protocols are specified in
``doc/interface.rst``. These notes give what the chip needs around them.

Figures name the run that gave them (``runs/runs.rst``). The pin table and most figures come from ``top-final-7``,
which ``signoff-top-7`` judged, and the hand-off views from ``top-final-8``, which differs from it in the clock tree's
leaf nets and in threshold voltages. Some figures below are from the earlier top ``top-final-5``
(``signoff-top-6``), as their tables say. The top is not signed off (see `Estimates and misses`_).

Pins and clocks
---------------

The table below is written from the final database by ``scripts/pin_table.tcl`` (``make pins``). Positions are pin
centres in um from the lower-left corner of the die, along the edge. A bus stands in one row per group of pins, so a
bus that is split along an edge has two rows. Note that ``res1_data`` is split this way on the west edge: bits 104 to
100 and bit 0 sit below the ``res0`` group and the rest above the ``ev0`` group. The two supply pins ``VDD`` and ``VSS``
are the M9 straps (see `Power`_).

.. include:: pins.rst

The core clock enters at the ``clk`` pin on the south edge (x = 298.953 um, M3). Repeaters in the central channel
take it up to the spine, where an H-tree on M6 and M7 gives each engine's clock pin the same buffers and wire. Delay
buffers ahead of each group of the top's registers bring the group's mean arrival to the engines' mean register
arrival. The ``pclk`` tree is small and serves only the register file and its synchronizers.

.. list-table:: Clock arrival from the pin, flat over both levels (``own-scripts-3``)
   :header-rows: 1

   * - corner
     - ``clk`` registers (70,328)
     - SRAM clock pins (48)
     - register skew
   * - SS
     - 494.1 to 557.7 ps
     - 519.7 to 558.9 ps
     - 63.6 ps
   * - FF
     - 310.1 to 367.0 ps
     - 338.4 to 368.6 ps
     - 56.8 ps

We set the port budgets against the clock's arrival at a register near the mean of the port registers, not at the
pin. ``signoff-top-7`` puts that mean at 520.1 ps (SS), 398.3 ps (TT) and 328.8 ps (FF) for ``clk``, with every
port register within 23.7 ps of it, and at 188.9 ps, 140.4 ps and 114.2 ps for ``pclk``.

The Liberty views hold the top's own clock tree inside their arcs, counted from the ``clk`` and ``pclk`` pins, so
the macro must be timed with propagated clocks. With an ideal clock OpenSTA takes the view's ``min_clock_tree_path``
off every check and clock-to-output arc of the macro, and at the fast corner it takes the slow view's figure
(``handoff-sta-1``). The ``min_clock_tree_path`` and ``max_clock_tree_path`` figures are no earliest and latest
arrival (at FF they are 287.9 ps and 171.8 ps) and give no reference latency.

The chip's registers that face the ports must see their clock inside the window below, counted from the clock's
arrival at the macro's pin. Anywhere in the window every port of both modes meets setup and hold at that corner with
the budgets of `Resets and port budgets`_. The windows are measured on the hand-off views alone
(``handoff-trial-10``). The mean arrivals above lie inside them, and we recommend balancing to the middle.

.. list-table:: Latency of the chip's port registers after the macro's clock pin (``handoff-trial-10``)
   :header-rows: 1

   * - clock
     - corner
     - window
     - middle
     - lower edge set by
     - upper edge set by
   * - ``clk``
     - SS
     - 360.8 to 551.6 ps
     - 456.2 ps
     - east output setup
     - east input setup
   * - ``clk``
     - FF
     - 250.3 to 361.3 ps
     - 305.8 ps
     - west input hold
     - west output hold
   * - ``pclk``
     - SS
     - -4.7 to 361.2 ps
     - 178.3 ps
     - APB input hold
     - ``scan_out[59]`` hold in shift
   * - ``pclk``
     - FF
     - 8.8 to 223.0 ps
     - 115.9 ps
     - APB input hold
     - ``scan_out[59]`` hold in shift

Each edge can be balanced on its own. For ``clk`` the west edge closes from 348.7 to 579.4 ps at SS and from 250.3 to
361.3 ps at FF, the east edge from 360.8 to 551.6 ps and from 244.0 to 373.6 ps, and the scan ports (shift only) from
305.4 to 817.6 ps and from 187.1 to 515.1 ps. With the chip's registers at the middle the least port slack is
+95.4 ps of setup at SS (east input and output) and +55.5 ps of hold at FF (west input and output). At the mean
arrivals above it is 31.5 ps (east input setup at SS) and 32.5 ps (west output hold at FF).

The chip must also:

- keep the chip's registers that face a port close to one arrival, because any offset between them comes out of
  the window above
- treat ``clk`` and ``pclk`` as asynchronous, with no timed path between them

Resets and port budgets
-----------------------

Both resets are asynchronous at the pins and synchronous inside, so each needs its clock running while it is asserted.
Each may be asserted and released at any time and in either order. Neither touches the other domain's registers.
Outside its reset either clock may stop for any time, and ``doc/interface.rst`` (Resets) gives what the block does
meanwhile.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - why
   * - ``rst_n``
     - 48 ``clk`` cycles
     - every mask for a sample sent before the reset must arrive while the mask input is still in reset
   * - ``presetn``
     - 4 ``pclk`` cycles
     - the synchronizer, the asynchronous edge and the register file's reset

At power-up both resets can be asserted together, with both clocks running. The chip needs no fixed wait after
release, because ``ev0_ready`` and ``ev1_ready`` stay low until the register file has been transferred to the core.
The delays before the first event and the APB behaviour after each reset are specified in ``doc/interface.rst``
(Resets).

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded with 5 fF in our constraints
(``flow/qce_top.sdc``). Every port meets a buffer of its own beside its pin, and each south pin's wire has repeaters
in the central channel. The budgets below are maximum external delays against the mean arrivals above. Each minimum
is 0, so hold at the ports is checked as if the chip's side added no delay and needed no hold time.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - input
     - output
     - what it assumes of the chip
   * - west
     - ``ev0_*``, ``ev1_*``, ``res0_*``, ``res1_*``
     - ``clk``
     - 445 ps
     - 500 ps
     - the event source and the result sink have registers balanced to our ``clk`` arrival
   * - east
     - ``cph_*``
     - ``clk``
     - 720 ps
     - 720 ps
     - the cipher block is across the die and times both directions from its last round stage, so each 720 ps
       covers that stage's clock-to-output or setup and the whole wire to our pins
   * - south
     - APB (``psel`` to ``pslverr``)
     - ``pclk``
     - 4 ns
     - 4 ns
     - an APB master in the ``pclk`` domain at 100 MHz
   * - south
     - ``scan_en``, ``scan_in[58:0]``, ``scan_out[58:0]``
     - ``clk``
     - 4 ns
     - 4 ns
     - 40% of the 10 ns shift period, in shift mode only
   * - south
     - ``scan_in[59]``, ``scan_out[59]``
     - ``pclk``
     - 4 ns
     - 4 ns
     - as above, for the chain of the ``pclk`` registers
   * - south
     - ``rst_n``, ``presetn``
     - none
     -
     -
     - the wire to the first synchronizer stage is bounded by one period of its domain (1.111 ns and 10 ns) and has
       no hold check

In functional mode ``scan_en`` must be held at 0. The constraints set it by case analysis, and ``scan_in`` and
``scan_out`` are not timed in that mode. In scan shift every port is budgeted at 40% of the shift period.

Every port budget is met in ``signoff-top-7``, the east input with the cipher port register (setup +2.3 ps at SS
over the whole top).

Power
-----

The top's supply grid is drawn by ``flow/top_grid.tcl``. The M8 and M9 straps carry the supply, and the M9 straps are
the macro's supply pins:

.. list-table:: Upper grid (``top-final-5``)
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of each net and first centre
     - straps
   * - M9
     - vertical
     - 1.6 um
     - 8 um, VSS from x = 7.022 um, VDD from x = 11.022 um
     - 73 VDD, 74 VSS, over the core height
   * - M8
     - horizontal
     - 1.6 um
     - 8 um, VSS from y = 7.130 um, VDD from y = 11.130 um
     - 54 VDD, 55 VSS, over the core width

Below them, single M7 straps of minimum width stand on the middle one of the three free tracks between two reserved
tracks. Over the spine and the end columns they stand every sixteenth gap, VDD and VSS in turn, and drop to the M1
and M2 rails. Over the engines they stand every second gap and land on the engines' M6 supply pins. No supply shape
lies on a reserved track.

The chip must feed the M9 straps from bumps. The IR analysis models them as follows, and
``scripts/bump_sources.tcl`` writes the model into ``signoff/qce_top.bumps.toml`` from the grid database:

- each rail has bumps on a 50 um grid, VDD centred from (25, 25) um and VSS from (50, 50) um
- each bump is a 16 um square pad that stays inside the die
- a bump feeds its rail at points every 4 um along each M9 strap of the rail under its pad, two straps a pad

On this die that is 108 VDD bumps (864 points) and 88 VSS bumps (704 points). A chip with a coarser bump grid or
fewer straps under a bump will see more drop than the figures below.

.. list-table:: Static IR drop at 0.7 V, workload activity
   :header-rows: 1

   * - level
     - VDD
     - VSS
     - limit
     - run
   * - top (engines counted at their own power)
     - 1.25%, 8.8 mV in ``u_engine4``
     - 1.48%, 10.4 mV at a clock buffer in the spine
     - 2.5%
     - ``signoff-top-7``
   * - engine
     - 0.41%, 2.9 mV
     - 0.39%, 2.8 mV
     - 0.5%
     - ``signoff-engine-11``

The levels add to at most 1.87% against the specification's 3% a rail. The top's analysis counts 445.0 mW, of which
429.4 mW are the eight engines at 53.67 mW each.

For IR analysis each SRAM counts an allowance of 3 mW per 256x64 and 5 mW per 256x128 (``[power.macro_mw]`` of
``signoff/qce_engine.limits.toml``). The engine's run adds the allowance to the 2.56 mW that the SRAMs' typical view
gives on the workload run, so each 256x64 counts 5.56 mW and each 256x128 7.57 mW. The six SRAMs make 37.4 mW of the
engine's 53.67 mW, and 22 mW of that is the allowance.

Reserved tracks and scan
------------------------

Every fourth M7 track over the top and every fourth M6 track over each engine is left free for chip nets that cross
the block. The positions follow the kit's technology LEF (M6 and M7 at a 0.064 um pitch) and the track grids as
built:

.. list-table::
   :header-rows: 1

   * - layer
     - over
     - free tracks (centres, top's frame)
     - count
   * - M7 (vertical)
     - the whole die
     - x = 0.016 + 0.256 n um, 0.016 to 597.520 um
     - 2,335
   * - M6 (horizontal)
     - each south-row engine (R0)
     - y = 5.152 + 0.256 n um, 5.152 to 199.200 um
     - 759
   * - M6 (horizontal)
     - each north-row engine (MX)
     - y = 443.042 - 0.256 n um, 443.042 to 248.994 um
     - 759

In the engine's own frame the M6 tracks are at y = 0.016 + 0.256 n um. Note that the engine is 194.130 um high, which
is not a whole number of M6 pitches, so the mirrored north row does not keep the south row's phase. Modulo the
0.064 um pitch, the south row's tracks fall at 0.032 um and the north row's at 0.034 um in the top's frame, while the
top's own M6 track pattern starts at 0.016 um. A chip that routes on them needs a track pattern of its own for each
row.

With the platform's M6 and M7 track patterns (offset 0.016 um, pitch 0.064 um) the openings fall on the chip's
tracks when the top's origin lies on a multiple of 0.064 um in x, which serves every M7 opening, and 0.048 um beyond a
multiple of 0.064 um in y, which serves the south row's M6 openings. The north row's M6 openings then lie 2 nm off
the chip's tracks.

OpenROAD's global router gives the gcells over the top no capacity in the openings (``handoff-grt-1``), so it sends
chip nets round the top or spreads them over neighbouring openings with jogs. A chip net over the top needs route
guides on its own openings, and each of its pins must stand on its reserved track. In ``handoff-trial-10`` the top
stands at (5.056, 5.040) um on a die 5 um larger on each side, with such guides and a gcell grid of 1.024 um whose
edges lie midway between openings. Both chip nets routed with no marker in two passes of the detailed router.
``chip_cross`` runs on the reserved M7 track at x = 149.264 um across the whole top, and ``chip_engine`` rises on
those at x = 39.952 and 140.048 um to the reserved M6 track at y = 111.392 um over ``u_engine4``, with one V6 via at
each crossing.

The chip finds these tracks in the abstract LEF of ``qce_top``, which leaves openings in its obstructions on the
reserved tracks. Inside the layout each reserved track is covered by a blockage of wire width, which keeps both
routers off it. The project's layout check finds no signal shape of either level on a reserved track
(``own-scripts-3``).

The design has full scan. Scan flops have a QN output only, so a chain of an odd number of flops inverts its data. The
chains keep to one clock domain, and shift at 100 MHz with ``scan_en`` at 1 and both clocks at 10 ns:

.. list-table:: Scan chains (``own-scripts-3``)
   :header-rows: 1

   * - chains
     - flops
     - clock
     - data
   * - 0 to 47, engine ``e`` holds ``6e`` to ``6e+5``
     - 1,408 (chains ``6e`` to ``6e+3``) or 1,407 (``6e+4`` and ``6e+5``)
     - ``clk``
     - 1,407 flops invert
   * - 48 to 50, the top's ``clk`` registers
     - 920 each
     - ``clk``
     - not inverted
   * - 51, the register file
     - 216
     - ``pclk``
     - not inverted

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, 70,544 flops in all. The scan shift simulation flushed all
52 chains in 2,880 shift cycles on the final netlists. ``scan_en`` also drives the test enable of every clock gate.

Estimates and misses
--------------------

These figures are estimates:

- Every timing path through an SRAM rests on the fakeram's typical-only view, with 10% derate each way in place of
  5%.
- Power is measured at TT on the workload run's activity, which comes from a simulation without cell delays, so glitch
  power is left out. The SRAM power is the typical view's figure plus the allowance above.
- The IR drop rests on that power and on the bump model above.

Some checks are limited by the kit. ASAP7 has no LVS deck, so LVS traced the GDS metal and vias to the cell pins and
extracted no devices. The kit has no antenna rules. The DRC deck ran on 540 of the die's 2,700 windows.

The top is not signed off. Its misses stand in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - key
     - miss
     - run
   * - ``qce_top:clocks``
     - 3 of 3,003 clock pins at up to 82.3 ps of slew at TT against 60 ps, on one 105 um leaf net
     - ``signoff-top-7``
   * - ``qce_top:electrical``
     - 1 repeater input at 0.3277 ns of slew at SS against 0.32 ns
     - ``signoff-top-7``
   * - ``qce_top:record``
     - no signed-off run, so the top's figures are not recorded
     - ``signoff-top-7``
   * - ``clock_trunk_wire``
     - 99.8 um in the engine and 50.0 um in the top below the clock layers
     - ``own-scripts-4``

The engine is signed off (``signoff-engine-13``, SIGNOFF PASS).
