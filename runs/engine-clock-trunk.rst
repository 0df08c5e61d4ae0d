Engine clock trunk below M5 and M6
==================================

The layout check read 98.9 um of trunk wire below M5 and M6 beyond pin access on the engine of ``signoff-engine-11``
(85 of 369 trunk nets). This record finds where the wire lies and why, and tries to route the trunk nets again on their
layers in a stage of their own.

Where the wire lies
-------------------

The check's own segments, listed from ``build/qce_engine/final.odb`` with the check's rules, fall into four groups:

.. list-table::
   :header-rows: 1

   * - trunk nets
     - nets counted
     - wire (um)
   * - header trees of the pending table (``u_tx.g_entry[*].header_clk``)
     - 58
     - 75.7
   * - register tree (``clk_regs``)
     - 10
     - 9.9
   * - mask trees of the pending table
     - 10
     - 7.3
   * - the rest (``clk``, the encoder's scan and snapshot gates)
     - 7
     - 5.9

By layer it is 92.1 um on M4, 4.1 um on M3 and 2.7 um on M2. The 20 root nets of the header trees alone carry 65.1 um.
The largest piece is on ``clknet_0_u_tx.g_entry[14].header_clk``, between the root buffer's vertical M5 run at x 92.9
um and the level 3 buffer at (80.6, 103.2)::

  M6 80.396 103.296 86.524 103.328
  via VIA56 at 86.508 103.312, VIA45 at 86.508 103.260
  M4 86.496 103.248 92.952 103.272      6.432 um counted
  guide M6 80.37-93.48 x 103.17-103.74

The net leaves its own M6 guide halfway and finishes the run on M4. In that gcell row the M6 tracks left between the
reserved ones (103.184, 103.440 and 103.696) and the VSS strap (103.568) hold this net's own M6 wire and two other
header trees (entries 9 and 11).

Cause
-----

The guides are not the cause. The route stage's trunk guides had already moved 90 guides of 33 nets to M5 and M6,
and every guide of a trunk net below M5 spans at most one gcell. Of the 98.9 um, 97.7 um lies outside every guide
of its own layer, and 72.8 um lies under the footprint of the net's own M5 or M6 guide. So the detailed router left
the guides. It takes them as a preference only, and its rip-up passes (18,510 violations after the first one in
``engine-route-3``) may move a net off them. M4 is the nearest horizontal layer below M6.

The gates' placement is not the cause either. The gate of entry 14 stands at (92.0, 89.6) um and its root buffer 2 um
away, near the middle of its flops, and the net between them has 0.2 um counted. Each header gate clocks 113 flops
that the placer spread over about 40 by 77 um, so each gate has a tree of 1, 8 and 16 buffers,
and the 20 trees overlap in the same place. The gates could drive their flops directly only as about 16 copies each,
one at each leaf cluster, which we did not try.

Reroute of the trunk nets
-------------------------

We tried a stage between the route and the ECO stages that routes the 369 trunk nets again on the routed database
(ba5b4c5 and c7be539, taken out again in eb1bc84):

- the trunk nets lose their wires, and every other net keeps its wires while its guides are held back, so that the
  detailed router leaves it alone
- M2 to M4 are blocked everywhere but within 0.6 um of each trunk pin (1,791 windows, 2,710 blockages a layer)
- ``detailed_route`` routes the trunk nets alone from their guides, and the blockages and guides are then removed
  and put back

With the blockages the router has no layer below M5 away from the pins, so a net that it can't route on M5 and M6
shows as a violation rather than as wire on M4. No run of it finished on this machine, which other jobs shared:

.. list-table::
   :header-rows: 1

   * - run
     - setup
     - outcome
   * - ``trunk-layers-1``
     - trunk nets alone, routing layers set to M5-M6 instead of blockages
     - ``[ERROR DRT-0255] Maze Route cannot find path of net clknet_6_0__leaf_clk_regs``, since the router then has
       no via below V5 to reach the M1 pins; killed by the kernel for memory at 28.9 GB
   * - ``engine-trunk-1``
     - the stage as committed in ba5b4c5
     - stopped in pin access, because the stage set the routing layers again with the clock range, and the router
       then listed its default vias from V5 only
   * - ``engine-trunk-2``
     - the stage of c7be539, routing layers as the route stage left them
     - 0 violations at 10% of the first pass, then killed by the kernel for memory at 11.5 GB
   * - ``trunk-alone-1``
     - as ``engine-trunk-2``, with every other net's wires removed as well
     - 268 violations at 30% of the first pass, 612 at 90%, then killed by the kernel for memory at 13.8 GB

The memory grows as the first pass covers the die, as in the whole route (22.8 GB at its peak), even with no other
net to keep.

Runs on the rebuilt engine
--------------------------

The main build's engine was then rebuilt from scratch. Its routed database reads 99.8 um of trunk wire below M5 and
M6 on 85 of the 369 trunk nets (92.1 um on M4, 4.6 um on M3, 3.1 um on M2), and its ECO stage reads setup -8.0 ps at
SS and hold +3.1 ps at FF on the flow's extraction, +8.1 ps of setup after two threshold voltage swaps. The runs
below started from copies of that database, or of its clock tree database, in a scratch folder at four threads (the
runs with a stub in place of the router after ``engine-trunk-6`` at one). Each
run's OOM score was raised to 1000, and a guard stopped it when less than 6 GB of the machine's memory was free,
which happened five times while the main build and CI ran beside it. Every run is listed in runs.rst.

- The trunk nets alone on a global route of the clock tree database, with no other wire (``engine-trunk-3``), reach
  0 violations in four passes (757, 23, 6, 0) in 25 min at 14.2 GB. The layout check still reads 25.5 um on 51 nets,
  all of it in the windows of other trunk nets' pins, where the blockages are open. A window has to serve its own
  net only.
- With the other nets' wires left on them (``engine-trunk-5``), the first pass reads 556,918 violations at 60%. The
  router takes the wire of a net without guides as routed metal, so each of its shapes under a blockage is a short
  that the router cannot repair. ``engine-trunk-2`` was stopped before they showed (0 violations at 10%, as here).
  The 612 violations of ``trunk-alone-1``, which had no other wire, compare with the 757 of ``engine-trunk-3``'s
  first pass, which its next three passes cleared.
- The other nets as blockages of their own shapes (2.4 million, ``engine-trunk-7``) take 34.9 GB at 10% of the first
  pass.
- The other nets as special nets, with special wires of their shapes, are fixed shapes to the router, which checks
  fixed shapes neither against blockages nor against each other, as for the M2 followpins under the blockages. With
  0.6 um windows 24 violations on M2 to M4 stayed from the fifth pass on (``engine-trunk-10``). In the routed
  database 61 low shapes of trunk nets ran 0.6 to 1 um from their pins, between other nets' wires that are now
  fixed. With 1 um windows, the whole pin access that the check allows, the second pass read 65 violations instead
  of 148 (``engine-trunk-14``). Routing all 369 trunk nets this way took 19 to 20 GB, and the guard stopped both
  runs with 1 um windows.
- Routing only the 87 trunk nets whose low wire leaves their own windows (``engine-trunk-16``) took 15.0 GB and went
  from 863 to 7 violations in eight passes. The router then crashed as it wrote the pin access points back::

    Signal 11 received
     2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*) in /usr/local/bin/openroad.bin
     3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*) in /usr/local/bin/openroad.bin

- One special net that holds every stand-in shape avoided the crash, and two of the straying nets routed that way
  reached 0 violations with every other wire back as it was (``engine-trunk-17``). With all 87 nets its first pass
  reached 40% after 14.3 minutes, against 1.5 minutes with a special net for each net (``engine-trunk-19``, stopped).
- With a special net for each net again, the route stage's pin access points taken as they are
  (``-no_pin_access``) and the M5 and M6 guides widened as described below, the router wrote the database without a
  crash (``engine-trunk-20``).

The last run, ``engine-trunk-20``, went as follows at four threads:

.. list-table::
   :header-rows: 1

   * - pass
     - all
     - M2, V2, M3 and V3
     - M4 and V4
     - M5, V5 and M6
   * - 1
     - 982
     - 69
     - 95
     - 818
   * - 2
     - 116
     - 36
     - 30
     - 50
   * - 4
     - 25
     - 12
     - 7
     - 6
   * - 8
     - 10
     - 8
     - 0
     - 2

The first pass's violations lie on the trunk layers, where the nets compete for tracks. Those of the last passes lie
mostly at pins, where a net must climb to M5 within 1 um between fixed wires. The stage's own list of the last
pass::

  trunk: round 1, 10 violations after detailed routing
  trunk:   3 Metal Spacing on M3
  trunk:   2 Metal Spacing on M2
  trunk:   1 Metal Spacing on M5
  trunk:   3 Lef58EolKeepOut on M2
  trunk:   1 Short on M5

Eight of them are at the pins of the snapshot gate's root net (``clknet_0_u_ctx.u_ack.snap_clk`` against
``net5641``), at a register tree net and at the root net of header 15. The other two are on M5 at (105.1, 65.1) um,
where the root net of header 6 meets a level 3 net of header 14 and the signal net ``_14628_``. ``engine-trunk-16``
left violations at the same four places.

M5 and M6 over the header trees
-------------------------------

M5 and M6 are not short over the pending table as a whole. In the routed database, over the header trees (76 to 101
um by 66 to 114 um):

.. list-table::
   :header-rows: 1

   * - layer
     - tracks in the grid
     - track length (um)
     - trunk wire (um)
     - other wire (um)
   * - M4
     - 1,000
     - 25,000
     - 180
     - 6,457
   * - M5
     - 520
     - 24,960
     - 1,800
     - 5,594
   * - M6
     - 563
     - 14,075
     - 1,209
     - 63

M6 there carries 9% of its track length in wire. The trunk nets' M6 guides are crowded instead: 62 gcells of the
region hold the M6 guides of four to six trunk nets, while a gcell row holds six or seven M6 tracks in the grid (six
in the row at y 108.3 um, one of them under a supply strap). The router stays in its guide's gcell and takes M4 there before it leaves the guide
for an empty neighbouring row. So the stage widens each M5 and M6 guide of the nets it routes by one gcell on each
side across its direction, for the route only.

The trunk stage
---------------

``flow/engine_trunk.tcl`` reads the routed database and writes ``trunk.odb``, or ``trunk_failed.odb`` when it fails:

- The trunk nets are found as in the layout check. A trunk net strays when a wire of it below M5 leaves its own pin
  windows, the pin boxes grown by 1 um.
- Every net that keeps its wires is made a special net for the route, with special wires of its shapes, and its own
  wire is detached from it meanwhile. Its guides are held back, so the router leaves it alone.
- Each round routes the straying trunk nets again from their guides and the route stage's pin access points, with M2
  to M4 blocked outside their own windows and their M5 and M6 guides widened by one gcell on each side. A round that
  ends with violations fails the stage. Otherwise the next round takes the nets that still stray, with the others
  kept, up to three rounds.
- The detailed router runs eight passes at most, since the first of its passes on stubborn tiles took over 20
  minutes in ``engine-trunk-10`` and ``engine-trunk-16``.
- At the end the blockages, widened guides and special wires are removed, every wire is attached again and every
  guide put back, and each net that was not routed is compared shape by shape with the routed database. A stub of
  the router that writes one wire on the signal net ``_00499_`` made the stage fail on that net (``engine-trunk-12``).

Result
------

The stage is not in the flow. Its last run (``engine-trunk-20``) ends with 10 router violations, so it writes
``trunk_failed.odb``, and the ECO stage reads the routed database as before. On the failed database every other net's
wires are as they were, and the layout check reads:

.. list-table::
   :header-rows: 1

   * - figure
     - routed database
     - ``engine-trunk-20`` (failed)
   * - trunk wire below M5 and M6 beyond pin access
     - 99.8 um on 85 nets
     - 54.9 um on 45 nets
   * - router violations
     - 0
     - 10
   * - run time and memory peak at four threads
     - n/r
     - 36.7 min, 15.4 GB
   * - setup at SS and hold at FF, flow extraction
     - -8.0 ps and +3.1 ps (+8.1 ps of setup after the ECO's two swaps)
     - not timed

Half of the wire is gone, but the 45 nets still stray. The other straying nets' windows were open in the same round,
and the header roots run through the windows of each other's level 1 buffers, as the trunk nets did through all
windows in ``engine-trunk-3``. The second round that the stage would start for them did not run, since the first one
ended with violations. Each round costs a whole detailed route of about 35 minutes at 15 GB, because every pass
visits the whole die.

Not done or not checked:

- No round reached 0 violations with the other nets in place, so no ECO, final or sign-off stage ran on a
  database of the stage, and the ECO stage still reads ``routed.odb``. Setup, hold, slew and the engine's abstract
  after the stage are unknown.
- The ten violations at four places need the router to find another climb to M5 within 1 um of the pins, or the
  fixed nets beside them to move, which the stage does not allow.
- The straying nets could be routed in groups whose windows none of the group's other nets passes, or over more
  rounds. Neither was tried.
- The router's own check (``drt::check_drc``) of the whole engine took 24.4 GB within 1.5 minutes and was stopped
  (``engine-trunk-13``), so the restored wires were checked only by the stage's comparison with the routed
  database, and the new trunk wires only by the router's own count.
- A later round's net is spaced from a kept trunk net by the minimum spacing only, since a special wire carries no
  non-default rule. This applies only from the second round on, which never ran.
- A change of the header gates' trees (fewer levels, so fewer trunk nets in the overlap) would need the engine's
  whole closure again and was not tried. The measurements above say what it would address: four to six trunk nets'
  M6 guides in a gcell of six or seven tracks, against 9% of the M6 track length used over the header trees.

The check's segments were listed by a script of our own outside the repository, with the check's rules for trunk
nets, pin access and the centre line of each segment. Its totals (98.865 um on ``signoff-engine-11``, 99.764 um on the
rebuilt routed database) match the check's figures.
