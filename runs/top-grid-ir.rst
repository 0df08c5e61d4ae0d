Top grid: static IR drop
========================

``signoff-top-6`` read 2.21% on VDD and 2.16% on VSS against the top's 2.5%, where release-2 (``signoff-top-5``) had
read 0.93% and 0.99%. Between the two the grid stage had changed which M7 straps and M7 to M8 vias stand over the
engines (runs/repair-rounds.rst). These runs looked for the cause and changed the grid.

Where the drop is
-----------------

In the voltage file of ``signoff-top-6`` the worst points are the engines themselves, one node each. The top's own
cells read at most 6.5 mV on VDD (0.93%) and 7.3 mV on VSS (1.04%), in the spine::

  u_engine0,VDD,M1,89.7480,345.6340,0.684539
  u_engine4,VDD,M1,89.7480,102.5600,0.684539
  u_engine7,VDD,M1,507.9240,102.5600,0.685340
  u_engine3,VDD,M1,507.9240,345.6340,0.685356
  u_engine5,VDD,M1,229.1400,102.5600,0.689024
  ...
  wire2923,VDD,M1,177.5520,246.2400,0.693486

The current file shows how the engines are fed. Each of an engine's 94 VDD and 93 VSS pins (M6, 32 nm wide, all from
1.35 to 128.034 um) takes its share of the engine's 53.7 mW at the middle of the pin, so the engine's 76.7 mA enters
the grid along one line at its centre. In the west column the M6 segments that end at x = 89.748 um, on 188 pins,
carry 0.153 A, the current of engines 0 and 4. Near that line the current runs through the M6 pin to the nearest VIA67, up an M7 strap
to the nearest M8 strap of its net, and along M8 to the M9 straps of the nearest bump column::

  M6,89.2160,250.4020,M6,89.7480,250.4020,6.955e-04
  M6,89.7480,250.4020,M6,90.2400,250.4020,7.528e-04
  M6,89.2160,250.4020,M7,89.2160,250.3500,4.878e-04

The drop follows the distance from an engine's centre to the nearest bump column of the rail, by about 0.35 mV for
each um, and a strap right over the centre saves about 1 mV:

.. list-table:: ``signoff-top-6``
   :header-rows: 1

   * - engines
     - VDD bump column
     - VDD drop
     - VSS bump column
     - VSS drop
   * - 0 and 4
     - 18.7 um
     - 15.5 mV
     - 9.3 um
     - 11.5 and 11.7 mV
   * - 1 and 5
     - 6.1 um
     - 11.0 mV
     - 21.9 um
     - 14.2 and 14.3 mV
   * - 2 and 6
     - 6.5 um
     - 10.1 mV
     - 21.5 um
     - 15.0 and 15.1 mV
   * - 3 and 7
     - 19.1 um
     - 14.6 mV
     - 8.9 um
     - 12.2 and 12.4 mV

Release-2's grid
----------------

Via counts over each engine and the spine, read from the databases (vias, with cuts in parentheses):

.. list-table::
   :header-rows: 1

   * - region
     - layer
     - release-2's grid
     - ``signoff-top-6``
     - new grid
   * - engines 0 to 3, each
     - M6 to M7
     - 23,047 to 23,141
     - 23,095 to 23,189
     - 23,842 to 23,843
   * -
     - M7 to M8
     - 6,048 to 6,072 (127,008 to 127,512)
     - 6,048 to 6,072 (127,008 to 127,512)
     - 8,304 to 8,368 (215,904 to 217,568)
   * -
     - M8 to M9
     - 768 (150,528)
     - 768 (150,528)
     - 1,040 (247,520)
   * - engines 4 to 7, each
     - M6 to M7
     - 23,063 to 23,157
     - 23,095 to 23,189
     - 23,842 to 23,843
   * -
     - M7 to M8
     - 6,174 to 6,199 (129,654 to 130,179)
     - 6,064 to 6,088 (127,344 to 127,848)
     - 8,304 to 8,368 (215,904 to 217,568)
   * -
     - M8 to M9
     - 784 (153,664)
     - 784 (153,664)
     - 1,040 (247,520)
   * - spine
     - M6 to M7
     - 12,224
     - 12,224
     - 12,224
   * -
     - M7 to M8
     - 864 (18,144)
     - 864 (18,144)
     - 1,152 (29,952)
   * -
     - M8 to M9
     - 882 (172,872)
     - 882 (172,872)
     - 1,176 (279,888)

The two grids differ by the 110 or 111 vias that each south engine lost on the M8 strap across its north edge and by the
30 to 48 VIA67 that the untrimmed core straps add. To measure it, release-2's grid stage was run on a copy of the
final database of ``signoff-top-6`` after its VDD and VSS wiring was taken off, and ``signoff run --only ir`` judged
it (``ir-grid-1``): 2.19% on VDD and 2.14% on VSS, with the engines within 0.3 mV of ``signoff-top-6``. So the grid
change did not raise the drop. Release-2's 0.93% VDD equals the drop of the top's own cells alone, and a run without
the engine's sign-off folder beside it read 0.87% on ``top-final-1`` (runs/top-fourth-pass.rst), so ``signoff-top-5``
most likely counted none of the engines' power.

Fix
---

The grid stage now draws:

- M8 and M9 straps 2.0 um wide, the widest wire of both layers (LEF MAXWIDTH). M8 stands at a 6 um pitch with the
  1.0 um spacing that the deck asks between long edges (each net a third of M8, a fifth before). Its offset (1.5 um)
  keeps the top strap 0.44 um inside the core, where the M7 straps end. M9 keeps its centres, and
  ``scripts/bump_sources.tcl`` writes the same bump file from the new grid database.
- an M7 strap in every slot within 2 um of an engine's supply pin centre, the other net from its left neighbour, so
  each net has a strap every 0.5 um there (62 straps more over the eight engines).

A first try with the M8 offset at 2.0 um put the top VDD strap at 441.13 to 443.13 um, past the core's edge at
443.07 um. A query of the M7 to M8 vias found 72 whose M7 strap did not reach 11 nm beyond the cut, and the kit's
deck on a window there found V7.M7.EN.1. It was not measured further.

On the same database, with the grid stage's own output drawn in (``ir-grid-2``; its supply shapes on M6 to M9 and V6
to V8 are identical to those of the grid stage run on ``taps.odb``)::

  Net              : VDD
  Worstcase IR drop: 8.76e-03 V
  Percentage drop  : 1.25 %
  Net              : VSS
  Worstcase IR drop: 1.02e-02 V
  Percentage drop  : 1.46 %

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-top-6``
     - ``ir-grid-1`` (release-2's grid)
     - ``ir-grid-2`` (new grid)
   * - VDD
     - 2.21% (``u_engine4``)
     - 2.19% (``u_engine0``)
     - 1.25% (``u_engine4``, 8.8 mV)
   * - VSS
     - 2.16% (``u_engine6``)
     - 2.14% (``u_engine6``)
     - 1.46% (``u_engine6``, 10.2 mV)
   * - top's own cells, VDD and VSS
     - 6.5 and 7.3 mV
     - 6.5 and 7.2 mV
     - 5.5 and 6.0 mV

``signoff run --only grid`` passes on the measurement database (7 of 7 items). The grid stage's own checks pass: 1,972 M7 straps and 277,757 M7 via landings with none too close to a reserved
track. A query of the new grid found 0 of 69,008 M7 to M8 vias without 11 nm of M7 beyond both ends of the cut, and no
VDD shape within spacing of a VSS shape on M6 to M9 (closest: 1.012 um on M6, 0.224 um on M7, 1.0 um on M8, more than 1 um on M9). The
kit's deck on six windows of the grid's own shapes (M6 to M9, V6 to V8: both engine row edges, the core's top and
bottom edges, two pin centre bands) found only V7.M8.AUX.2, as on the grid of ``signoff-top-6``.

Not run
-------

- No top has been placed, routed or signed off on the new grid. The M7 straps at the pin centres take about 0.5% of
  the M7 tracks over each engine, and the top's M7 wire was 3.1 mm in ``signoff-top-6``.
- DRC of a whole top on the new grid (two hours) and LVS.
- The engine drop depends on the check feeding each pin at its middle. An engine draws its current along the whole
  pin, which the engine's own run (0.41%) covers.
