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

Clock gate copies at the leaves
-------------------------------

Most of the wire lay on the trees below the clock gates, so we tried to remove those trees instead of routing them
again. We tried a step in the tree stage that copies every clock gate that clocks more than four flops, once for each cluster of its
flops by location (recursive halving across the wider side), with the same master and the same CLK, ENA and SE nets.
Each copy is placed at the centre of its flops and legalized, and it drives them directly from a leaf net of the main
tree. The nets between a copy and its flops are leaf nets, so no trunk net is left below a gate. All 42 gates qualify
(40 to 527 flops each, spread over 13 to 113 um), and they become 988.

The tree builder takes a clock gate's CLK pin for a macro pin, as the tree stage's log of the baseline shows::

  [INFO CTS-0011]  Clock net "clk" for macros has 42 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 4556 sinks.
  [INFO CTS-0010]  Clock net "u_tx.g_entry\[9\].header_clk" has 113 sinks.

Left on ``clk``, the copies got a macro tree of 247 leaf buffers, and each one a buffer of its own below it
(``Sinks 4``, ``Path depth 2 - 2`` for each of the 988 gated nets), 2,376 trunk nets in all (``engine-gate-copies-4``).
So each copy is held off the tree while it is built. The flop of the copy nearest to it stands in for it as a sink of
the main tree, and the copy then takes that flop's leaf net. The tree builder then sees one clock net::

  [INFO CTS-0010]  Clock net "clk" has 5544 sinks.
  [INFO CTS-0008] TritonCTS found 1 clock nets.

The size of a cluster is set by the gate's drive. The flops of one pending table entry lie among those of the other
19, so ten of them loaded an ICGx1 with 13.5 fF, and the copy's flops reached 372 ps at SS where their neighbours
had 223 ps (``engine-gate-copies-1``)::

     8   15.1   28.0   34.2  257.1 ^ clkbuf_leaf_453_clk/Y (BUFx8_ASAP7_75t_SL)
    10   13.5  206.0  113.7  370.7 ^ u_tx.g_entry[2].u_header_gate.u_icg_copy_7/GCLK (ICGx1_ASAP7_75t_R)

With four flops a copy's net is about 13 um long (median, estimated from the placement).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clock arrival at SS after the tree, before repair
   * - ``engine-gate-copies-1``
     - ten flops a copy, 404 gates, copies on leaf nets; stopped in repair
     - 219.1 to 350.0 ps, spread 131.0 ps
   * - ``engine-gate-copies-2``
     - four flops a copy, 988 gates, copies on leaf nets
     - 231.9 to 328.7 ps, spread 96.8 ps
   * - ``engine-gate-copies-3``
     - as ``-2``, copies on the net above their stand-in's leaf buffer
     - 233.8 to 353.0 ps, spread 119.2 ps
   * - ``engine-gate-copies-4``
     - as ``-2``, copies left on ``clk`` for the tree builder
     - 257.4 to 306.6 ps, spread 49.2 ps, 2,376 trunk nets
   * - ``engine-gate-copies-6``
     - two flops a copy, 1,956 gates, copies on leaf nets
     - 232.6 to 311.8 ps, spread 79.2 ps
   * - ``engine-gate-copies-7``
     - as ``-2``, copies of the SLVT flavour (``ICGx1_ASAP7_75t_SL``)
     - 231.9 to 304.7 ps, spread 72.8 ps
   * - ``engine-gate-copies-8``
     - as ``-7``, clusters also split until their flops span at most 15 um, 1,185 gates
     - 232.7 to 288.8 ps, spread 56.1 ps

``engine-gate-copies-1`` was the tree stage itself, stopped in its repair, and its arrivals come from the same
steps in a scratch session. Runs ``-2`` to ``-4`` and ``-6`` to ``-8`` ran the stage up to the tree in a scratch session
at three threads. In ``-3`` each net above a leaf buffer took about 15 more gates, and its own leaf buffers slowed with
it. ``engine-gate-copies-5`` is the tree and route stages of the flow with four flops a copy, at three threads.

Result of engine-gate-copies-5
------------------------------

The baseline is a whole build of the engine from synthesis at b8e8c89, the same scripts without the copies. Its
stages up to the scan stitch are also the start of ``engine-gate-copies-5``.

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
     - ``engine-gate-copies-5``
   * - clock gates
     - 42
     - 988
   * - tree buffers and dummy loads, at global route
     - 1,329 and 705
     - 720 and 550
   * - trunk nets (the layout check's rule)
     - 369
     - 162
   * - trunk net pins over the header trees (76 to 101 um by 66 to 114 um)
     - 523
     - 236
   * - gcells there with the M5 guides of four or more trunk nets
     - 177 (M6: 33)
     - 0 (M6: 0), at most three a gcell
   * - setup at SS after the tree
     - -18.0 ps, TNS -701.6 ps
     - -45.2 ps, TNS -2,280.0 ps
   * - hold at FF after the tree, hold buffers
     - +8.3 ps, 5,325
     - +9.1 ps, 3,577
   * - clock arrival at SS after the tree
     - 254.7 to 295.0 ps, mean 265.3 ps, spread 40.3 ps
     - 230.5 to 325.7 ps, mean 261.0 ps, spread 95.2 ps
   * - clock arrival at FF after the tree
     - 155.8 to 188.2 ps, spread 32.3 ps
     - 144.8 to 195.6 ps, spread 50.8 ps
   * - setup at SS and hold at FF at global route
     - +16.3 ps and +10.0 ps
     - +20.0 ps and +10.0 ps
   * - global route overflow, wire length
     - 0, 560,515 um
     - 0, 553,273 um
   * - design area after the tree
     - 13,632 um2
     - 13,615 um2
   * - detailed route, first pass
     - 18,499 violations (876 on M5, V5 and M6), 28.7 min at 8 threads
     - 16,539 violations (168 on M5, V5 and M6), 42.5 min at 3 threads
   * - detailed route
     - 0 violations after nine passes, 2 h 5 min at 8 threads, 23.9 GB
     - stopped after the first pass, 19.9 GB
   * - trunk wire below M5 and M6 beyond pin access
     - 99.9 um on 86 nets (75.5 um on 58 header nets, 7.7 um on 11 mask nets, 9.9 um on 10 register tree nets)
     - not measured
   * - stage times
     - tree 5 min at 8 threads
     - tree 7 min, global route and repair 22.5 min at 3 threads

The first pass's violations on M5, V5 and M6 fell from 876 to 168, where trunk nets compete for tracks::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  Metal Spacing      100    382      0   1310      0     30      0     11      0     25
  Recheck             13   2468      0   1515      0    329      0     78      0     11
  Short                0   1389     61    442     18     70      6     31      4      3

The equivalence check passed on the netlist of ``engine-gate-copies-5``'s tree database. It ran as ``signoff
--only equiv`` with a copy of the engine's configuration whose ``[files] odb`` names ``cts.odb``::

  PASS  equiv        6 of 6 items passed, 45 s
  8446 of 8446 registers' clocks and edges proved equal to the synthesised netlist

The copies cost clock latency, because a gate adds its own delay below the leaf that it hangs on. At SS the gated
flops' median arrival was 47 ps after that of the other flops with four flops a copy (``-2``), 36 ps with two
(``-6``) and 31 ps with the SLVT flavour (``-7``). The worst
paths after the tree start at gated flops (``u_ctx.u_ack.scan_partial[225]`` to ``u_ctx.u_imp.control[4]``,
-45.2 ps). Global route repair recovered them, but the latest arrival rose from 295.0 to 325.7 ps, above the
partition's 300 ps, and the flat insertion of ``own-scripts-4`` (588.9 ps) had only 6.1 ps left under the
specification's 595 ps. A copy fed earlier in the tree needs a trunk net again. On the nets above the leaf buffers
(``-3``) the arrivals spread further, and the tree builder's own macro tree (``-4``) balanced them but brought back
more trunk nets than before.

Not run or not checked:

- The detailed route of ``engine-gate-copies-5`` needs about 14 CPU hours, as the baseline's did (14 h 47 min), and
  was stopped after its first pass. So the trunk wire, the router's final count, and the ECO, final and sign-off
  stages of the change are not known, and no figure of the pending list changes.
- The equivalence check ran on the netlist after the tree, not on a final netlist.
- Slew at the copies' clock pins, hold after routing and the engine's views and abstract were not checked.
- The dummy loads that the tree builder adds (550 here) were left as the flow has them.

SLVT copies and short clusters
------------------------------

The latency below a copy comes from the gate's own delay and from the wire to its flops. So the copies now take the
gate's SLVT flavour, as the tree's buffers do, and a cluster of up to four flops is split further until its flops
span at most 15 um (half perimeter), which gives 1,185 gates. Both keep every copy on a leaf net. The tree and route
stages ran again with this step (``engine-gate-copies-8``), from the same stitched database.

.. list-table::
   :header-rows: 1

   * - figure
     - baseline
     - ``engine-gate-copies-5``
     - ``engine-gate-copies-8``
   * - clock gates
     - 42
     - 988
     - 1,185
   * - setup at SS after the tree
     - -18.0 ps, TNS -701.6 ps
     - -45.2 ps, TNS -2,280.0 ps
     - -21.4 ps, TNS -1,227.4 ps
   * - hold at FF after the tree, hold buffers
     - +8.3 ps, 5,325
     - +9.1 ps, 3,577
     - +9.0 ps, 3,503
   * - clock arrival at SS after the tree
     - 254.7 to 295.0 ps, spread 40.3 ps
     - 230.5 to 325.7 ps, spread 95.2 ps
     - 230.4 to 287.4 ps, spread 57.0 ps
   * - clock arrival at FF after the tree
     - 155.8 to 188.2 ps, spread 32.3 ps
     - 144.8 to 195.6 ps, spread 50.8 ps
     - 145.5 to 177.4 ps, spread 31.9 ps
   * - design area after the tree
     - 13,632 um2
     - 13,615 um2
     - 13,668 um2
   * - setup at SS and hold at FF at global route
     - +16.3 ps and +10.0 ps
     - +20.0 ps and +10.0 ps
     - +9.0 ps and +10.0 ps
   * - global route overflow, wire length
     - 0, 560,515 um
     - 0, 553,273 um
     - 0, 554,697 um
   * - trunk nets, and their pins over the header trees
     - 369 and 523
     - 162 and 236
     - 179 and 307
   * - gcells there with the M5 or M6 guides of four or more trunk nets
     - 177 and 33
     - 0 and 0
     - 0 and 0
   * - SLVT cells in the database at global route
     - 11,587 of 58,569
     - n/r
     - 11,053 of 57,006
   * - equivalence of the tree database's netlist
     - n/r
     - passes
     - passes (59 s)

The latest arrival at SS is now 7.6 ps earlier than without copies, and the spread is 16.7 ps wider. The SLVT share
falls a little, since the copies take the place of 591 SLVT tree buffers. Setup after the tree is 3.4 ps short of the
baseline's and 7.3 ps at global route. The route stage was stopped once the global route was written, before
detailed routing.

Not run or not checked for ``engine-gate-copies-8``: detailed routing and the trunk wire, the ECO, final and
sign-off stages, and the clock slew at the copies.

The step was not put into the flow's tree stage, so ``flow/engine_cts.tcl`` builds the engine without copies. With
``engine-gate-copies-8``'s rules the clock arrivals fit the partition's 300 ps, but a whole detailed route (about
2 hours at eight threads on this machine) must show the trunk wire, and the ECO stage and a sign-off run of the
engine must pass on it, before the step can go into a release.

The trunk first in the route stage
----------------------------------

The engine of the repaired RTL, ``engine-final-8``, read 219.4 um of trunk wire below M5 and M6 on 117 nets, against
99.8 um before the repairs. The wire lies where it lay before, only more of it:

.. list-table::
   :header-rows: 1

   * - trunk nets
     - ``signoff-engine-11`` (before the repairs)
     - ``engine-final-8``
     - trunk alone (``engine-route-10``)
   * - header trees of the pending table
     - 75.7 um on 58 nets
     - 155.2 um on 76 nets
     - 69.7 um on 61 nets
   * - register tree (``clk_regs``)
     - 9.9 um on 10 nets
     - 26.0 um on 15 nets
     - 7.5 um on 9 nets
   * - mask trees of the pending table
     - 7.3 um on 10 nets
     - 18.2 um on 16 nets
     - 14.1 um on 16 nets
   * - the rest
     - 5.9 um on 7 nets
     - 20.0 um on 10 nets
     - 2.0 um on 5 nets

The guides were in place in both layouts: the route stage had moved 352 guides of 68 trunk nets to M5 and M6, and
M6 carried 7.3% of its capacity at global route. The detailed router left them where it ripped up and rerouted,
and the repaired RTL gave it more to repair in the same outline: 9,480 flops against 8,446, 55.4% at the start
against 52%, and 23,749 violations after the first pass of ``engine-final-8`` against 18,510 in ``engine-route-3``.
On ``clknet_0_u_tx.g_entry[13].header_clk`` (16.0 um), for example, it ran 5.0 um and 2.9 um on M4 at y 130.0 um
under the net's own M6 guide from x 79.8 to 84.9 um, and 5.7 um on M4 at y 101.3 um.

The route stage is therefore split at the global route (``flow/engine_groute.tcl`` writes ``grouted.odb``), and
``flow/engine_route.tcl`` routes the 384 trunk nets first and alone: every other net's guides are held back, M2 to M4
are blocked outside a window of 1 um around each trunk pin, and the trunk's M5 and M6 guides are widened by one
gcell (``route_trunk_alone`` in ``flow/trunk_routing.tcl``). The other nets are then routed around the trunk's wires.
On the layout with the grid and tree changes of this pass, the trunk alone took four passes (1,247, 23, 3, 0
violations) and 26 min at eight threads, and the layout check's rules read 93.3 um on 91 nets on that database
(``trunk_routed.odb``). All of it lies in the windows of other trunk nets' pins, which the blockages leave open.

Two ways to hold the trunk's wires during the rest of the route were tried:

- As fixed special wires, as the stand-ins of the trunk stage above (``engine-route-9``). The router's first pass
  then sat at 10% for over an hour on two threads, inside ``initMazeCost_connFig`` and ``mazeNetInit``, and the run
  was stopped. On ``engine-final-8``'s global route at four threads (``engine-trunk-21``) the same pass read 5,302
  violations at 30%, and that run was stopped to free memory.
- As ordinary wires (``engine-route-10``), where the router moves a trunk net only where it repairs a violation
  around it. This is the flow now. The other nets took seven passes (24,086, 3,186, 1,890, 139, 9, 1, 0 violations,
  3 h 17 min at eight threads), and the routed database reads 95.1 um on 92 nets, 1.8 um more than the trunk alone:
  71.9 um on the header trees, 14.1 um on the mask trees, 7.1 um on the register tree and 2.0 um elsewhere.

The windows of other nets' pins can be closed in rounds. ``flow/engine_trunk.tcl``, outside the flow, routes only the
straying nets again with only their own windows open and every other trunk net held as a special wire. On
``engine-route-10``'s trunk alone (``engine-trunk-22``, four threads) its first round routed the 92 straying nets
with 0 violations after three passes, and 58 of them still strayed, through each other's windows. The second round
took those 58 to 50, and the run was stopped in its third round. Each round costs 20 to 30 minutes at four threads,
since every pass visits the whole die, so rounds of this kind do not reach 0 um in a route stage's time. A window that
only its own net may cross would, for example by routing the trunk nets in groups whose pins lie far apart, which was
not tried.

The layout of this pass
-----------------------

``engine-route-10`` went on through the ECO, final and view stages as ``engine-final-9`` and was signed off as
``signoff-engine-16``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``engine-final-8`` / ``signoff-engine-15``
     - ``engine-final-9`` / ``signoff-engine-16``
   * - trunk wire below M5 and M6 beyond pin access
     - 219.4 um on 117 nets
     - 95.1 um on 92 nets
   * - router violations, passes
     - 0 after six
     - 0 after seven (and four for the trunk alone)
   * - setup at SS, hold at FF, extracted
     - +4.6 ps, +4.9 ps
     - +1.5 ps, +1.8 ps
   * - static IR drop, worse rail
     - 0.503% (VSS)
     - 0.36% (VSS)
   * - clock pin slew at TT
     - 69.8 ps on 37 pins
     - 232.09 ps on 5 pins
   * - insertion at SS (final stage)
     - n/r
     - 250.1 to 380.8 ps
   * - sign-off
     - 27 pass, ir and clocks fail
     - 28 pass, clocks open

The M5 pairs at the row ends took the VSS drop from 0.503% to 0.36%. The tree stage's split of far clock leaves did
not hold: it runs before the stage's own repair and legalization, three of entry 19's mask registers stayed on their
leaf net about 35 um from its buffer, under the 40 um threshold, and read 232.09 ps of slew at TT. The split buffers
also hang their registers one buffer and a long leaf wire on the lower layers below the rest, which the tree's
placement estimate read as 311.1 ps at most and the extracted final stage as 380.8 ps. A split buffer driven from the
leaf buffer's own input net, placed among the far registers after the last legalization, would keep the long wire on
the trunk layers and the registers at the tree's depth; it was not tried.
