Runs
====

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 33 ps
setup uncertainty and ideal clocks; "n/r" means the stage was not reached. Areas are the placer's design area
(standard cells and macros). Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - engine-synth-1
     - qce_engine
     - synthesis
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 52,534 cells
     - `engine-first-placement.rst`
   * - engine-place-1
     - qce_engine
     - placement, timing-driven, 10 passes of setup repair
     - -0.534
     - -666.9
     - not timed
     - n/r
     - n/r
     - 12,770
     - `engine-first-placement.rst`
   * - engine-place-2
     - qce_engine
     - placement, slew and capacitance repair only
     - -1.322
     - -1,542
     - not timed
     - n/r
     - n/r
     - 12,619
     - `engine-first-placement.rst`
   * - engine-synth-2
     - qce_engine
     - synthesis, ``ACK_RANGES_PER_CYCLE`` = 2
     - n/r
     - n/r
     - n/r
     - n/r
     - n/r
     - 47,350 cells
     - `ci-first.rst`
   * - top-place-3
     - qce_top
     - placement with setup repair, engines as the engine-place-2 views
     - +0.007
     - 0
     - not timed
     - n/r
     - n/r
     - top cells 3,112 of 47,646 in the top's rows
     - `top-first-placement.rst`
   * - engine-place-3
     - qce_engine
     - placement and setup repair, RTL before the update-stage change
     - -0.758
     - -969.7
     - not timed
     - n/r
     - n/r
     - n/r
     - `engine-update-stage.rst`
   * - engine-place-4
     - qce_engine
     - placement and setup repair, select stage after the SRAM read
     - -0.372
     - -87.7
     - not timed
     - n/r
     - n/r
     - n/r
     - `engine-update-stage.rst`
   * - top-place-4
     - qce_top
     - placement with setup repair, engines as views of the engine-place-4 RTL
     - -0.0002
     - -0.0004
     - not timed
     - n/r
     - n/r
     - n/r
     - `top-first-placement.rst`
