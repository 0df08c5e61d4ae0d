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
net to keep. The violations of ``trunk-alone-1`` were never reported by type, so we do not
know whether the windows at the pins are too tight or whether later passes would have cleared them.

Result
------

The engine's figure stays at 98.9 um, and the flow is as it was. The stage is kept in the history and not in the
flow, since it has never finished. Before it goes back:

- one run has to finish, with more memory free than the 14 GB that these runs reached, and with the violations
  reported by type
- the layout check has to read 0 um on its database, and the ECO and final stages have to hold setup (+7.8 ps at SS)
  and hold (+3.1 ps at FF) on the flow's extraction, with no slew miss and 0 router violations
- the engine's abstract has to be compared with the one the top reads now

The check's segments above were listed by a script of our own outside the repository, with the check's rules for
trunk nets, pin access and the centre line of each segment. Its total (98.865 um) matches the check's figure.
