Engine views against flat timing
================================

The top is timed with the engine's Liberty views, and the top's SDC applied its 5% derate to every cell, the
``qce_engine`` views too. This record decides where the engine's derate belongs and sets the top's timing by the views
beside flat timing of both netlists on paths through engine ports.

The derate on the views
-----------------------

The views are written by ``write_timing_model`` in a session that reads the engine's own SDC, derate included. Their
clock-to-output arcs carry the derate: with the top's 5% on them as well, engine 7's ``res_valid`` read 28.6 ps of
slack by the views against 46.5 ps flat. The top's SDC then set the derate of ``qce_engine`` to 1, as it leaves the
SRAMs' own factor to them (afe7775). Sign-off's constraint check refused that in the early run of CI::

  derate/func: qce_engine -early, qce_engine -late: under 5% (depth-based derates need timing.depth_derates)

so the top gives the views its 5% again, and the views must be written without a derate of their own: the other
choice of the two. Until they are, their clock-to-output arcs carry the derate twice. ``scripts/hier_flat_paths.tcl``
prints the worst slack through a list of engine
pins, by the views (``QCE_VIEW=hier``) or flat (``flat``), on the netlists and parasitics of a sign-off run. On the
files of ``signoff-top-6`` and ``signoff-engine-11``, slack in ps, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - pin
     - views, top derate 1.05
     - views, derate 1
     - flat
   * - ``u_engine0/res_valid`` (output)
     - 413.1 / 209.9
     - 431.9 / 221.3
     - 433.2 / 194.3
   * - ``u_engine0/res_data[17]`` (output)
     - 612.1 / 181.8
     - 629.6 / 192.6
     - 612.2 / 173.1
   * - ``u_engine7/res_valid`` (output)
     - 28.6 / 402.4
     - 49.5 / 414.6
     - 46.5 / 386.6
   * - ``u_engine3/smp_data[64]`` (output)
     - 486.2 / 230.9
     - 505.2 / 242.8
     - 470.5 / 234.6
   * - ``u_engine7/ev1_valid`` (input)
     - 31.5 / 332.1
     - 31.5 / 332.1
     - -4.6 / 329.6
   * - ``u_engine5/msk_data[3]`` (input)
     - 388.2 / 285.7
     - 388.2 / 285.7
     - 365.7 / 276.9
   * - ``u_engine2/res_grant`` (input)
     - 595.3 / 150.2
     - 595.3 / 150.2
     - 551.2 / 149.2

The derate decides the output paths at SS and no more. The views are optimistic elsewhere by up to 44 ps for setup
into the engine and 27 ps for hold, and flat timing finds a setup miss (-4.6 ps into engine 7's input queue) that the
views do not show.

Why the views are optimistic
----------------------------

A trial of the view session on engine 7's ``ev1_valid`` (198.8 ps of data, 207.7 ps of capture clock, 17.7 ps of
setup, all derated) found three causes:

- ``write_timing_model`` leaves the derate out of its setup and hold values. Without it the same path gives
  189.3 - 218.7 + 17.7 = -11.7 ps, which is the view's value exactly; setting every derate to 1 in the session
  changed nothing in the file.
- The checks are taken at an ideal input slew. The first hold buffer behind ``ev1_valid`` takes 26.5 ps at 0 ps
  against 46.9 ps at the 59.8 ps that the top delivers, and the scalar checks lose the dependence.
- The fast view takes the latest clock-to-output, 229.4 ps for engine 0's ``res_valid`` against about 202 ps flat.

A view session that reads its checks and clock-to-output delays from its own derated paths, with the checks as tables
over the input slew and the top's clock slew at ``clk``, brought the three input pins within 3 ps of flat timing at
both corners. ``smp_data[64]`` stayed 29 ps optimistic for setup, where the view's output model gives a far smaller
wire delay on the top's long net than flat timing does, not yet explained. Each view session then took about 25
minutes instead of one. That session measures its arcs with the derate, so it needs one change more before the top
can use it: clock-to-output arcs without the derate, which the top then applies, and checks with it, since a cell
derate does not reach a check. The next section gives that change.

``top-route-13`` was placed, clocked and routed with the writer's views and the derate at 1 on them, before the
early run refused it; its ECO and final stages read the SDC with the 5%.

Views measured in the session
-----------------------------

``flow/engine_views.tcl`` now writes every value of the views from its own session. The setup and hold checks are
read with the engine's derate, as tables over five input slews from 10 to 200 ps, because a derate at the top never
reaches a check. The clock-to-output delays and output slews are read with every derate at 1, and the top's SDC gives
them its 5% once. The slow view keeps the latest clock-to-output and the fast view the earliest. Two faults of the
session's own timing turned up on the way:

- A ``set_load`` on an output port is ignored while it is smaller than the capacitance of the net's parasitic
  network, and above it the network is dropped for a lumped load. ``smp_data[64]`` drives 14 fF of engine wire, and
  it read 377.7 ps at every load from 1.44 to 11.52 fF, then 372.8 ps at 23.04 fF with no wire delay at all. The
  trial's tables had this shape. The session now adds each load of the tables to the port's node in a copy of the
  output nets' parasitics and reads that copy again for each load. The Arnoldi calculator also puts the load on the
  node, but its delays rise more steeply with the load than the default calculator's, and with it the four output
  pins read 13 to 37 ps pessimistic for setup.
- The writer gives every output pin the capacitance of the engine's wire behind it, and the top adds that to the load
  of its own net. On ``smp_data[64]`` the top saw 29.2 fF, of which 14.2 fF was the pin's own and 15.0 fF its net and
  load pin. The measured tables already drive that wire, so output pins are now written with no capacitance.

With both faults removed, ``smp_data[64]`` moved from 29 ps optimistic in the trial to 5.3 ps pessimistic.

The values come from pin properties instead of one path search for each port, edge and check. On 42 ports both gave
the same checks to within 0.001 ps, and took 40 ms against 45 s at one input slew. A view session now takes under six
minutes instead of about 25 (slow 342 s, fast 340 s, shift and typical sessions 309 to 336 s). In a run of the slow
shift session with times printed (303 s), reading the database took 96 s, the writer 24 s, the checks at five input
slews 25 s and the eight loads of the output tables 128 s, nearly all of it in the timing update after each read of
the parasitics. We kept the five input slews, since two fewer would save about 10 s.

On the same files as above, with the top's SDC at 5% on the views, slack in ps, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - pin
     - writer's views
     - measured views
     - flat
   * - ``u_engine0/res_valid`` (output)
     - 413.1 / 209.9
     - 431.5 / 195.7
     - 433.2 / 194.3
   * - ``u_engine0/res_data[17]`` (output)
     - 612.1 / 181.8
     - 610.0 / 174.5
     - 612.2 / 173.1
   * - ``u_engine7/res_valid`` (output)
     - 28.6 / 402.4
     - 44.1 / 388.2
     - 46.5 / 386.6
   * - ``u_engine3/smp_data[64]`` (output)
     - 486.2 / 230.9
     - 465.2 / 240.2
     - 470.5 / 234.6
   * - ``u_engine7/ev1_valid`` (input)
     - 31.5 / 332.1
     - -1.6 / 328.6
     - -4.6 / 329.6
   * - ``u_engine5/msk_data[3]`` (input)
     - 388.2 / 285.7
     - 368.2 / 276.3
     - 365.7 / 276.9
   * - ``u_engine2/res_grant`` (input)
     - 595.3 / 150.2
     - 553.7 / 148.8
     - 551.2 / 149.2

Six pins are within 3 ps of flat timing at both corners. The inputs stay up to 3.0 ps optimistic for setup, as in
the trial. ``smp_data[64]`` is 5.3 ps pessimistic for setup and 5.6 ps optimistic for hold, so its arrival at the top
is about 5 ps late at both corners. Its top net is mostly one segment of 1.7 kOhm with 3.3 fF at each end, while a
table over lumped loads at the pin charges the engine's wire as if all of the net's capacitance sat on the pin. At SS
the path to the first top buffer reads, flat and then by the views::

     Cap    Slew   Delay    Time   Description
   27.73  116.19   41.58  618.90 v u_engine3/_43266_/Y (INVx3_ASAP7_75t_R)
          220.30   67.43  686.33 v wire5754/A (BUFx6f_ASAP7_75t_L)

   15.02  179.33  409.79  669.85 v u_engine3/smp_data[64] (qce_engine)
          192.32   24.89  694.75 v wire5754/A (BUFx6f_ASAP7_75t_L)

A table over one load cannot model the resistance of the top's net behind the engine's wire, so we leave this pin as
it is. Hold through an engine output with long wires on both sides of the pin can read about 6 ps optimistic by the
views.

Not run
-------

- Any top or sign-off run on the new views, and the comparison with flat timing in shift mode. The six view sessions
  were run alone, not through make, and each view reads into OpenSTA without a message.
- The early run and CI on the changed views.
- The copy of the parasitics was made only from this engine's ``final.spef``. Its three guards (capacitance not in pF,
  no capacitance on a port's node, fewer output nets than outputs) were seen to fail on small hand-written files.
- Flat timing in CI; it stays one of the own scripts of ``make signoff``, which judges these paths.
