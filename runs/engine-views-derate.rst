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
derate does not reach a check. It is not in the flow yet, so the top still reads the writer's views.

``top-route-13`` was placed, clocked and routed with the derate at 1 on the views, before the early run refused it;
its ECO and final stages read the SDC with the 5%.

Not run
-------

- The shift and typical views with the new session, and any top or sign-off run on them.
- Flat timing in CI; it stays one of the own scripts of ``make signoff``, which judges these paths.
