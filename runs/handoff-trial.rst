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
