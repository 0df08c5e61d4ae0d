Hand-off views of the top and a first trial with them
=====================================================

The chip places ``qce_top`` four times, so the top goes out as a hard macro. ``make handoff`` (``handoff-1``) wrote
its views from the main build's ``top-final-5`` database, the one that ``signoff-top-6`` judged. ``make
handoff-trial`` (``handoff-trial-1``) then read only the kit's LEF and the hand-off LEF and Liberty in a fresh
OpenROAD session, as a chip team would. Both ran in a scratch folder at three threads or fewer.

What make handoff wrote
-----------------------

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``qce_top.lef``
     - 597.564 x 448.2 um, 905 signal pins (M3 107, M4 451, M5 83, M6 264), ``VDD`` and ``VSS`` as their M8 (54 and
       55) and M9 (73 and 74) straps, 13,878 obstructions on M1 to M7 with the minimum width as design rule width,
       openings on 2,335 reserved M7 tracks and 8 x 759 reserved M6 tracks, 740 kB
   * - ``qce_top_{slow,fast,typical}.lib``
     - 905 pins, clocks ``clk`` and ``pclk``, 349 setup, 347 hold and 491 clock-to-output arcs, 1.2 MB each
   * - ``qce_top_{slow,fast,typical}_shift.lib``
     - the same pins in scan shift, 369 setup, 367 hold and 459 clock-to-output arcs
   * - ``qce_top_func.sdc``, ``qce_top_shift.sdc``
     - each mode's constraints as written by ``write_sdc``, without the block's input driver
   * - ``qce_top.v``, ``qce_engine.v``, ``qce_*_{slow,fast}.spef``, ``qce_top.gds``
     - copies of the final netlists and extractions of both levels (the engine's one extraction serves both corners)
       and the top's GDS, which holds the engine's GDS in its eight instances

Each view was written in a session of its own, so the fast view has fast delays (clock to ``res0_data[0]`` at the
smallest load: 600.2 ps slow, 455.7 ps typical, 370.9 ps fast). The slow functional session read setup -4.9 ps,
against -20 ps in ``signoff-top-6``, because it times the engines by their plain views, as sign-off does, where the
final stage used copies with the mean clock latency.

Cause and fix: openings that a router could not use
---------------------------------------------------

The first abstract cut openings of the track's width plus the minimum spacing on each side (96 nm on M6 and M7),
but its obstructions were plain rectangles up to hundreds of microns wide. For the kit's spacing table such metal
needs 72 nm, not 32 nm, so the trial's router marked every wire in an opening::

  violation type: Metal Spacing
        srcs: inst:u_top net:chip_engine
        bbox = (81.0130, 159.0720) - (83.8720, 159.1040) on Layer M6

The obstructions now carry ``DESIGNRULEWIDTH`` of the layer's minimum width, which is true next to an opening,
where the top holds only minimum-width wires. The abstract script checks that: any shape of the layout (wire, via
landing, supply shape or pin) that comes within the spacing for its own width of a reserved track closes the
opening around itself. ``scripts/check_abstract.py`` counts obstructions without a design rule width as wide
metal, and on the first abstract it failed every opening and 798 pin clearances.

Cause: three M6 tracks over engine 5
------------------------------------

The top routes M6 in the 1.1 um strip along each engine's east edge that the engine's abstract leaves open. Its
tracks there lie 16 nm from the south row's reserved tracks (18 nm from the north row's), so four channel nets come
within one spacing of a chip wire on three reserved M6 tracks of ``u_engine5``::

  abstract: the M6 shape 293.312 197.184 295.18 197.216 um of the layout closes part of an opening
  MISS abstract_reserved_tracks: qce_top: reserved M6 track of u_engine5 at y 197.152 um is blocked by the M6
  obstruction [293.269, 197.152, 293.387, 197.248] um

The abstract closes those three openings for about 0.1 um each, and the miss stands in signoff/pending. The top's
route stage does not block the engines' reserved M6 tracks, only its own M7 ones, so the fix belongs there: M6
blockages of wire width on each engine's reserved tracks across the engine's whole outline. It has not been made.
Note also that a chip on one 64 nm M6 grid cannot have the reserved tracks of both rows on its tracks, since they
lie 2 nm apart modulo the pitch.

Trial
-----

The trial places the top 50 um inside a larger die, on a grid that puts its openings on the die's own M6 and M7
tracks, and blocks M2 to M7 around the top but for a 4 um corridor to each chip pin, so that the chip nets cannot
go round it. The abstract shows 2,333 whole M7 openings (the two at the die's edges are cut by the edge) and 759 M6
openings above the south-west engine. ``chip_cross`` joins pins on the south and north edges of the die on one M7
opening. ``chip_engine`` joins two pins on the south edge, 100 um apart below the south-west engine, so it must rise
on one M7 opening, run on an M6 opening over the engine and come down another.

The ports are timed with the slow view for setup and the fast one for hold. The chip's registers are clocked by
virtual clocks whose latency is the mean of the earliest and latest clock tree path that the view gives, as a chip
tree balanced against the macro would clock them::

  trial: slow insertion clk 352.1 ps, pclk 158.0 ps
  trial: fast insertion clk 222.2 ps, pclk 104.7 ps

.. list-table::
   :header-rows: 1

   * - interface
     - budget (ps)
     - ports
     - setup slack at SS (ps)
     - hold slack at FF (ps)
   * - west in
     - 445
     - 260
     - 11.5
     - 465.0
   * - west out
     - 500
     - 268
     - 703.0
     - -73.4
   * - east in
     - 720
     - 50
     - -43.9
     - 478.7
   * - east out
     - 720
     - 137
     - 487.3
     - -74.1
   * - APB in
     - 4,000
     - 47
     - 785.6
     - 250.4
   * - APB out
     - 4,000
     - 34
     - 785.6
     - 84.0

The APB figures are one path, the combinational read from ``psel``, ``penable`` and ``paddr`` to ``prdata``, which
spends both budgets in one ``pclk`` period. The east input misses by 43.9 ps, where the top's own sign-off reads
-20 ps on ``cph_sample_ready`` (``signoff-top-6``), and both outputs miss hold at FF by 74 ps. These figures move
one for one with the latency that the chip gives its own registers, and the block's SDC measures its budgets from
the register nearest its mean clock arrival, not from the mean of the view's earliest and latest path. The model's
earliest clock-to-output at FF lies about 157 ps after the clock pin, while its mean insertion is 222 ps, so a chip
tree that is balanced to the mean misses hold on the outputs. The chip team needs that reference latency with the
views. It is not in the Liberty.

The router did not show the openings usable. Without the corridor blockages the detailed router finished with 0
violations, but both nets went round the top: ``chip_cross`` rose on M7 at x = 49.536 um, west of the top's edge at
50.048 um. With the blockages (``handoff-trial-1``) six passes left 19 markers::

  [INFO DRT-0199]   Number of violations = 1400.
  ...
  [INFO DRT-0199]   Number of violations = 25.
  [INFO DRT-0199]   Number of violations = 19.
  trial: 19 router violations
  trial: no route on chip_cross M7 199.312, chip_engine M7 90.000, chip_engine M7 190.096, chip_engine M6

- 12 shorts, 2 spacing markers and 1 end-of-line marker lie against the trial's own corridor blockages outside
  the top, or in a via stack that drops to M3 at the top's south edge (x = 181.1 um, y = 50.03 um).
- 4 M6 spacing markers lie over the north row (y = 470 to 473 um), where ``chip_cross`` jogged between two M7
  openings on M6. The north row's reserved M6 tracks lie 2 nm off the die's M6 grid once the south row's are on
  it, as noted above.
- ``chip_cross`` did not keep to one opening: it zigzags between the M7 openings at x = 177.024 and 177.280 um with
  short M6 jogs, because the global router counts every opening one track wide as full (overflow on M6 and M7 in
  every run) and its guides spread the nets over neighbouring openings.

So the trial does not yet show that a chip router uses the openings. No marker lies on the M7 openings or on the
M6 openings over the south row that the nets used, and a global router that sees no capacity in the openings, as
OpenROAD's does with this abstract, sends chip nets round the block. The next steps are a trial with route guides that
follow one opening (a first attempt with guides 4 um wide took 33 minutes for its first pass and was stopped) and a
statement of the reserved track positions for the chip's router.

What was not run
----------------

- No sign-off run read the new ``[[rebuilt]]`` or ``[[fault]]`` entries. The fault's command fails on a clean copy
  as long as the three M6 openings stay closed.
- The trial's router stops after six passes, each of which takes minutes on this die. It timed the ports with the
  slow and fast views only, in the functional mode.
- Pin clearances hold the layer's minimum spacing. A wide shape of the top near a pin is not looked for.

Second trial on the views of top-final-8
----------------------------------------

We ran the trial again, unchanged, on the committed views, which now come from ``top-final-8``
(``handoff-trial-2``, three threads, 19 min 19 s, 6.7 GB at most). It failed as ``handoff-trial-1`` did::

  trial: slow insertion clk 363.6 ps, pclk 159.5 ps
  trial: fast insertion clk 229.9 ps, pclk 106.6 ps
  trial: interface, ports, setup slack at SS, hold slack at FF (ps)
  trial: west in    260  setup     -6.6  hold    484.3
  trial: west out   268  setup    711.3  hold    -91.0
  trial: east in     50  setup    -34.4  hold    490.6
  trial: east out   137  setup    507.5  hold    -78.7
  trial: APB in      47  setup    631.3  hold    240.6
  trial: APB out     34  setup    631.3  hold    117.6
  [INFO DRT-0199]   Number of violations = 1400.
  [INFO DRT-0199]   Number of violations = 47.
  [INFO DRT-0199]   Number of violations = 34.
  [INFO DRT-0199]   Number of violations = 25.
  [INFO DRT-0199]   Number of violations = 25.
  [INFO DRT-0199]   Number of violations = 19.
  trial: 19 router violations
  trial: no route on chip_cross M7 199.312, chip_engine M7 90.000, chip_engine M7 190.096, chip_engine M6
  FAIL handoff_trial

The markers are of the same kinds as before (12 shorts, 6 spacing, 1 end of line). ``chip_cross`` again zigzags
between the M7 openings at x = 177.024 and 177.280 um with M6 jogs, and ``chip_engine`` runs on M2 at y = 24.8 um
through the blockages south of the top instead of over the engine. The last pass alone took 9 min 55 s.

Cause: an ideal clock at the macro
----------------------------------

The port slacks were not the views' own figures. With an ideal clock on the macro's clock pin, OpenSTA takes the
view's ``min_clock_tree_path`` off every check and every clock-to-output arc of the macro. ``report_checks`` on
``handoff-trial-2``'s die and constraints (``handoff-sta-1``) shows it on the worst west input::

  1111.00 1111.00   clock clk (rise edge)
     0.00 1111.00   clock network delay (ideal)
   -33.00 1078.00   clock uncertainty
     0.00 1078.00   clock reconvergence pessimism
          1078.00 ^ u_top/clk (qce_top)
  -222.39  855.61   macro clock tree delay
   -53.62  801.99   library setup time
            -6.61   slack (VIOLATED)

The 222.39 ps is the slow view's ``min_clock_tree_path``, and it is taken at the fast corner too. At FF the report
gives the arc to ``cph_sample_data[6]`` as 159.17 ps, and 381.56 ps with a propagated clock (``handoff-sta-2``), 222.39
ps more. So the inputs lost 222 ps of setup at SS and the outputs 222 ps of hold at FF. The chip's latency, the mean
of the views' two clock tree figures, meant nothing either, because these figures are no earliest and latest path.
The fast view gives 287.9 ps as ``min_clock_tree_path`` and 171.8 ps as ``max_clock_tree_path`` for ``clk``, and the
typical view 344.5 and 199.2 ps.

Fix: a latency window from the views
------------------------------------

The trial now propagates the macro's clocks, so that its arcs are read as written. The same west input then reads
+215.8 ps with the chip's registers at 363.6 ps (``handoff-sta-2``). The chip's registers are virtual clocks whose
latency counts from the macro's clock pin, which takes the trial's clock port with no latency. The trial first times
every interface with them at 0 ps. Each check then moves one for one with the latency (input setup and output hold
lose what it gains, output setup and input hold gain it), so each interface meets setup and hold over a range of
latencies at each corner, and the ranges meet in one window per clock and corner. The scan shift views are timed in a
session of their own, since the two modes list different arcs, and with both read OpenSTA warned of every arc that one
mode's views lack (STA-1111). That session narrows the functional window with its own ports, budgeted at 40% of the 10
ns shift period as in the block's constraints, and hands it back. The chip's registers are then put at the middle of
the window, and every interface is timed again with setup at SS and hold at FF.

The ranges and windows, from ``handoff-trial-10`` (the shift session's lines are alike, with the scan ports)::

  trial: func SS west in       closes from   348.7 to   579.4 ps
  trial: func SS west out      closes from   157.1 to   582.5 ps
  trial: func SS east in       closes from   346.4 to   551.6 ps
  trial: func SS east out      closes from   360.8 to   622.0 ps
  trial: func SS APB in        closes from    -4.7 to  5003.4 ps
  trial: func SS APB out       closes from -5002.4 to   585.2 ps
  trial: func FF west in       closes from   250.3 to   587.3 ps
  trial: func FF west out      closes from  -149.6 to   361.3 ps
  trial: func FF east in       closes from   244.0 to   493.7 ps
  trial: func FF east out      closes from    69.4 to   373.6 ps
  trial: func FF APB in        closes from     8.8 to  5387.3 ps
  trial: func FF APB out       closes from -5382.6 to   373.8 ps
  trial: func clk at SS: every port closes with the chip registers from 360.8 to 551.6 ps, set to 456.2 ps
  trial: func pclk at SS: every port closes with the chip registers from -4.7 to 361.2 ps, set to 178.3 ps
  trial: func clk at FF: every port closes with the chip registers from 250.3 to 361.3 ps, set to 305.8 ps
  trial: func pclk at FF: every port closes with the chip registers from 8.8 to 223.0 ps, set to 115.9 ps

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - window (ps)
     - lower edge set by
     - upper edge set by
     - mean register arrival, ``signoff-top-7`` (ps)
   * - ``clk``
     - SS
     - 360.8 to 551.6
     - east out setup
     - east in setup
     - 520.1
   * - ``clk``
     - FF
     - 250.3 to 361.3
     - west in hold
     - west out hold
     - 328.8
   * - ``pclk``
     - SS
     - -4.7 to 361.2
     - APB in hold
     - ``scan_out[51]`` hold in shift
     - 188.9
   * - ``pclk``
     - FF
     - 8.8 to 223.0
     - APB in hold
     - ``scan_out[51]`` hold in shift
     - 114.2

The block's constraints measure the budgets from its register nearest the mean arrival, and those arrivals lie in
every window. They are ``top-final-7``'s, while the views come from ``top-final-8``, whose tree differs in its leaf
nets. The views alone give the window and not that arrival. From the window edges, a chip that balances its
registers to the mean arrivals keeps 31.5 ps at the east input (setup at SS) and 32.5 ps at the west outputs (hold at
FF).

.. list-table:: Port slack with the chip's registers at the middle of the window (``handoff-trial-10``, ps)
   :header-rows: 1

   * - interface
     - ports
     - functional budget
     - setup at SS, func
     - hold at FF, func
     - setup at SS, shift
     - hold at FF, shift
   * - west in
     - 260
     - 445
     - 123.2
     - 55.5
     - 5,457.2
     - 55.5
   * - west out
     - 268
     - 500
     - 299.1
     - 55.5
     - 5,688.1
     - 55.5
   * - east in
     - 50
     - 720
     - 95.4
     - 61.8
     - 5,704.4
     - 61.8
   * - east out
     - 137
     - 720
     - 95.4
     - 67.8
     - 5,704.4
     - 67.8
   * - APB in
     - 47
     - 4,000
     - 4,825.1
     - 107.1
     - 4,825.1
     - 107.1
   * - APB out
     - 34
     - 4,000
     - 5,180.7
     - 257.8
     - 5,180.7
     - 257.8
   * - APB in to out
     -
     - 4,000 each
     - 631.3
     - 240.6
     - 631.3
     - 240.6
   * - scan in, chains 0 to 50
     - 51
     - 4,000 in shift
     -
     -
     - 5,355.5
     - 118.7
   * - scan out, chains 0 to 50
     - 51
     - 4,000 in shift
     -
     -
     - 5,381.8
     - 209.3
   * - ``scan_in[51]``
     - 1
     - 4,000 in shift
     -
     -
     - 5,742.6
     - 118.1
   * - ``scan_out[51]``
     - 1
     - 4,000 in shift
     -
     -
     - 5,766.1
     - 107.1

The combinational APB read does not move with the latency, since both of its ends are chip registers.

Cause: no global route capacity in the openings
-----------------------------------------------

A global route alone on ``handoff-trial-2``'s die and blockages (``handoff-grt-1``) shows why the nets strayed. Each
of the 786 gcells over the top that ``chip_cross`` crosses reads no vertical capacity::

  violation type: Vertical congestion
        srcs: net:chip_cross
        comment: capacity:0 usage:1 overflow:1

Without the blockages, on a die 5 um larger than the top on each side (``handoff-grt-2``), the global router sends
``chip_cross`` round the west side of the top at x = 4.0 to 4.6 um and ``chip_engine`` along the south edge of the
die on M6, with no overflow. In ``handoff-grt-1`` the guides also cross 191 gcells without capacity outside the top,
through the corridor blockages, and the 12 shorts of ``handoff-trial-2`` lie there or at the top's south edge.

Fix: guides of the trial's own
------------------------------

The trial no longer runs the global router and lays no blockages. It writes its own guides, one opening wide, on
exactly the openings that each net must take: the M7 opening of ``chip_cross`` from the south to the north edge of
the die, and for ``chip_engine`` two M7 openings from the south edge up to the M6 opening and that M6 opening between
them. Each chip pin stands on its reserved M7 track, and the die leaves 5 um around the top instead of 50 um. The
routing layers are M6 and M7. Three runs failed on memory before this worked:

- ``read_guides`` lays a gcell grid of its own from the guides, 96 nm by 117 um here (``GCELLGRID X 32 DO 6329 STEP
  96``), and the detailed router's track assignment took 4 min and grew to 11.9 GB before the run was stopped
  (``handoff-trial-3``)
- a grid of ours laid before ``read_guides`` was replaced by that one, and the run was stopped at 8.0 GB
  (``handoff-trial-4``)
- with our grid laid again after it, ``read_guides`` alone had taken 4.0 GB (4,104 MB after it against 116 MB
  before), and track assignment passed 8.8 GB (``handoff-trial-5``, stopped)

The guides now go straight into the database, and the gcell grid is 1.024 um, four reserved-track pitches, with its
edges midway between two openings on M6 and on M7. Each gcell column then holds four openings, so the router may take
another reserved M6 track in the guide's row, and the check accepts any reserved M6 track of ``u_engine4``, the
south-west engine.
``handoff-trial-6`` routed both nets with 0 markers after two passes::

  [INFO DRT-0199]   Number of violations = 1313.
  [INFO DRT-0199]   Number of violations = 0.
  trial: 0 router violations
  trial: chip_cross M7 154.304 0.356 154.336 457.876 um
  trial: chip_engine M7 44.992 0.356 45.024 116.448 um
  trial: chip_engine M7 145.088 0.356 145.120 116.448 um
  trial: chip_engine M6 44.992 116.416 145.120 116.448 um
  trial: chip_engine via VIA67 at 45.008 116.432 um
  trial: chip_engine via VIA67 at 145.104 116.432 um
  trial: chip_engine runs on the reserved M6 track at y 116.432 um
  PASS handoff_trial

``handoff-trial-6`` took 7 min 4 s and 6.0 GB. ``handoff-trial-10``, with the pin check moved to the routing session
and the pass limit below, repeated its lines one for one in 7 min 40 s and 6.1 GB, and so did ``handoff-trial-12`` on
27503e3, whose changes since are comments (7 min 13 s, 6.1 GB). The top stands at (5.056, 5.040)
um, so ``chip_cross`` runs on the reserved M7 track at x = 149.264 um of the top and ``chip_engine`` on those at
39.952 and 140.048 um and on the reserved M6 track at y = 111.392 um of the top (track 415 of the south row).

The trial now fails, and names the fault, when a chip pin is off a reserved M7 track, when markers remain, when a
wire over the top is off the centre line of its net's openings or wider than the wire, when a via over the top is
not a V6 via where two of its openings cross, when ``chip_cross`` does not cover the top's whole height on its
opening, or when ``chip_engine`` does not run along one reserved M6 track from one M7 opening to the other and rise
to it on both. Two inputs in ``tests/cases/`` make it fail (``QCE_TRIAL_CASE``):

- ``trial_pin_off_track.tcl`` moves the north pin of ``chip_cross`` one M7 pitch east (``handoff-trial-8``, 5 min
  21 s). The router jogs back to the opening in the 5 um north of the top, with 0 markers, and the trial fails on the
  pin::

    case: chip_cross_north moved to x 154.384 um
    trial: chip_cross_north at x 154.384 um is not on a reserved M7 track
    FAIL handoff_trial

- ``trial_wrong_opening.tcl`` puts the guide and checks of ``chip_cross`` one opening east of its pins
  (``handoff-trial-11``, 10 min 2 s, 7.3 GB). The router changes opening on M6 over the top and keeps one marker
  there through all eight passes::

    violation type: Metal Spacing
          srcs: inst:u_top net:chip_cross
          bbox = (154.2930, 256.0340) - (154.6030, 256.0640) on Layer M6
    trial: 1 router violations remain (trial_drc.rpt)
    trial: chip_cross leaves its openings: M6 154.304 256.064 154.592 256.096 um
    trial: chip_cross leaves its openings: M7 154.304 4.928 154.336 256.096 um
    trial: chip_cross leaves its openings: VIA67 at 154.320 256.080 um
    trial: chip_cross leaves its openings: VIA67 at 154.576 256.080 um
    trial: chip_cross does not run on its M7 opening at x 154.576 um across the whole top
    FAIL handoff_trial

The same case without a limit on the router's passes kept its marker to the twelfth pass, 40 s each, and was stopped
(``handoff-trial-9``), so the trial stops after eight passes. ``handoff-trial-7`` ran the first case while the pin
check was still in both sessions, and the shift session then failed on the pin as well. The check now runs in the
routing session alone. ``handoff-trial-8`` ran before the pass limit, which does not change its result, since its
route was clean after two passes.

.. list-table:: Before and after
   :header-rows: 1

   * -
     - ``handoff-trial-2``
     - ``handoff-trial-10``
   * - die
     - 697.6 x 548.2 um, corridor blockages on M2 to M7
     - 607.6 x 458.2 um, no blockages
   * - chip net route
     - global route, then six detailed passes on M2 to M7
     - the trial's guides, two detailed passes on M6 and M7
   * - router markers
     - 19
     - 0
   * - ``chip_cross``
     - zigzags between two M7 openings with M6 jogs
     - one M7 opening from edge to edge of the die
   * - ``chip_engine``
     - M2 south of the top
     - two M7 openings and one M6 opening of ``u_engine4``
   * - macro clock
     - ideal, minus the slow view's 222.4 ps at both corners
     - propagated, arcs as written
   * - chip registers (``clk``, SS and FF)
     - 363.6 and 229.9 ps, mean of the views' clock tree figures
     - 456.2 and 305.8 ps, middle of the window of both modes
   * - worst port setup at SS
     - -34.4 ps, east in
     - +95.4 ps, east in and east out
   * - worst port hold at FF
     - -91.0 ps, west out
     - +55.5 ps, west in and west out
   * - modes timed
     - func
     - func and shift
   * - run time, memory
     - 19 min 19 s, 6.7 GB
     - 7 min 40 s, 6.1 GB
   * - result
     - FAIL
     - PASS

All of these ran at three threads in scratch folders on the committed views, with the platform's OpenROAD.

What was not run in these trials
--------------------------------

- No global router was shown to use the openings. The trial's guides stand in for a chip router that is given the
  reserved tracks, and routing over the north row, whose M6 openings need an M6 track pattern of their own, was not
  tried.
- Only two chip nets were routed, one on M7 across the top and one on M6 over ``u_engine4``.
- The windows take setup and hold at both corners, but the slack table gives setup at SS and hold at FF only. The
  typical views were not read.
- ``rst_n`` and ``presetn`` were not timed, and ``scan_en`` is a constant in both modes.
- The inputs have no driver, the outputs 5 fF, and the chip wires no parasitics.
- No views were written again and no sign-off run was made.
