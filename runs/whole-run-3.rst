Whole run whole-run-3: both levels from a fresh clone
=====================================================

This is the third whole run of ``make -j2 signoff`` from a fresh clone with an empty build folder, after the trial
runs release-1 and release-2. It is meant as the release candidate: the engine's sign-off runs with ``--release``, and
the top's with ``--record``, since ``runs/signoff.csv`` has no row for the top yet and a release run compares its
figures with that file. The command line was::

  make -j2 signoff ENGINE_SIGNOFF_FLAGS=--release TOP_SIGNOFF_FLAGS=--record TOP_SIGNOFF_JOBS=12

The clone was made from b8e8c89, whose Makefile lets the top's sign-off wait for the hand-off views that its
``rebuilt`` check reads. In a clean build folder the top's run would otherwise start before ``build/handoff/`` exists.
The flow used eight threads throughout, the engine's sign-off four jobs beside the top's flow.

Engine
------

The engine's flow gave the same placement as ``engine-final-5`` (46,981 cells, 8,446 flops, 18,499 violations after
the router's first pass), and the ECO stage swapped two cells::

  slow: setup WNS -8.1 TNS -20.7, hold WNS 17.1 TNS 0.0 (ps)
  eco: 2 cells to swap to a faster threshold voltage
  slow: setup WNS 7.5 TNS 0.0, hold WNS 17.1 TNS 0.0 (ps)
  fast: setup WNS 170.1 TNS 0.0, hold WNS 3.1 TNS 0.0 (ps)

Its release run (``signoff-engine-14``) passed::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS qce_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check is not applicable in the clone, which has no copy of the locked limits beside it. ``signoff lock`` in
the main checkout passes (``LOCK PASS``, 0 of 2 locked files missing or changed), and the clone's locked files are
the same commit's.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-engine-11`` (recorded)
     - ``signoff-engine-14``
   * - setup at SS, hold at FF
     - +7.8 ps, +3.1 ps
     - +7.5 ps, +3.1 ps
   * - IR drop, power on the workload run
     - 0.41%, 53.67 mW
     - 0.41%, 53.67 mW
   * - wire length, router violations
     - 457,452 um, 0
     - 457,453 um, 0
   * - mutants, control mutants
     - 100%, 95%
     - 100%, 95%

Each stage of the engine took longer than on the machine of ``engine-final-5``. Synthesis to global route took
27 minutes, but the detailed route took 2 hours 5 minutes (nine passes), and the engine was done with its views after
2 hours 43 minutes, against 1 hour 22 minutes for the whole of ``engine-final-5``. The release run took 60 minutes.

Top
---

The top's placement came out as in ``top-route-17`` (-7.4 ps), its tree at -0.0 ps, and the global route at -9.1 ps
(TNS -26.1 ps) with 0 overflow, 2.3 ps worse than ``top-route-18``::

  global route slow: setup WNS -9.1 TNS -26.1, hold WNS 48.1 TNS 0.0 (ps)
  global route fast: setup WNS 139.8 TNS 0.0, hold WNS 19.7 TNS 0.0 (ps)

The detailed route had 23,990 violations after its first pass (24,133 in ``top-route-18``), so the top of this run is
not the database that the committed hand-off views were written from.

The router then took the violations down to 3 by its tenth pass (23,990, 5,769, 4,262, 409, 124, 65, 27, 27, 5, 3) and kept 3 Metal Spacing markers on M6 through
every later pass::

  [INFO DRT-0195] Start 20th guides tiles iteration.
      Completing 100% with 3 violations.
  [INFO DRT-0199]   Number of violations = 3.
  Viol/Layer          M6
  Metal Spacing        3

``top-route-18`` had reached 0 in 13 passes on the same scripts. Each late pass took about 1.4 minutes, against 20 to
45 minutes for each of the first three, so the stage runs to the router's last pass before it writes the database
and its marker report.

Not reached
-----------

- The top's ECO, final stage and views, its sign-off run with ``--record``, and the project's own scripts on this
  build (flat timing, scan shift, four-state simulation, layout checks, abstract check).
- The release runs of both levels with the top's figures recorded, so no release was made from this run.
- The hand-off views stay those of ``top-final-8``. A new top changes its abstract, so its views must be copied into
  ``handoff/`` (``make handoff-update``) before its sign-off run, whose ``rebuilt`` check compares the two.
