Split clock leaves and the clock insertion
==========================================

``signoff-engine-16`` left the engine's clocks open: five clock pins of pending entry 19's mask registers read
232.09 ps of slew at TT against 60 ps. Traced on ``engine-final-9`` at SS, the late registers all hang below a split
buffer of the tree stage::

  u_tx.g_entry[19].mask_clk              ICGx1_R     (99.9, 133.2)   222 ps
  clknet_0_u_tx.g_entry[19].mask_clk     BUFx12_SL                   251 ps
  clknet_2_0_0_u_tx.g_entry[19].mask_clk BUFx12_SL   (108.3, 124.7)  282 ps   leaf buffer, 158 um of M2 to M4
  clock_leaf_net_11495                   BUFx12_SL   (103.1, 162.5)  370 to 382 ps

Each entry's 40 mask registers are spread over the transmit logic, and the tree builder placed the leaf buffer
beside a few of them. The tree stage then gave the registers more than 40 um away a buffer of their own, but on the
leaf net, so that they sit one buffer and about 50 um of low-metal wire below their siblings. Three registers at 30
to 35 um stayed on the leaf net, whose wire now ran to the split buffer as well, and read the 232 ps. The 24 split
buffers put 44 registers over 320 ps and the latest at 380.8 ps, against 311.1 ps after the tree, so the engine's
own spread was 130.8 ps against the flat limit of 100 ps.

Fix in the ECO stage
--------------------

The ECO stage drives each split buffer from its leaf buffer's input net, so that it becomes a sibling of the leaf
buffer, and moves to it every register of the leaf net that lies nearer to it than to the leaf buffer
(``flow/engine_eco.tcl``). On ``engine-final-9`` that rewired 68 clock nets and moved 30 registers. No cell moves.

The detailed route of the change took several tries:

.. list-table::
   :header-rows: 1

   * - run
     - detailed route
     - result
   * - ``engine-eco-10``
     - the stage's incremental route of the whole block
     - stopped at 50% of the first pass: ``[ERROR DRT-1231] Pin u_tx.g_entry\[9\].mask_q\[21\]$_DFF_P_/SE does not
       have access point``, a register that the ECO had not touched (its access point is in the routed database)
   * - ``engine-eco-11``
     - the same, with the nets of the 750 cells within 1 um of a rewired cell routed again
     - the same stop on the same pin
   * - ``engine-eco-12``
     - the same, with the route stage's access points kept (``-no_pin_access``)
     - the same stop on the same pin
   * - ``engine-eco-13``
     - every other net held as special wires, guides left on them
     - ``DRT-0053`` (a net with guides and no wire) in the first pass, then killed by the kernel at 48 GB
   * - ``engine-eco-14``
     - every other net held as special wires without guides, trunk nets first with the layers below M5 blocked
     - 558, 148, 72, 37, 29, 26, 26 violations on the 33 trunk nets, stopped
   * - ``engine-eco-15``
     - every other net held, all 68 nets in one route, no blockages
     - 741, 128, 76, 41, 38 violations, on M3 and M5 against held wires, stopped
   * - ``engine-eco-16``
     - as ``engine-eco-15`` with at most 8 passes, then the held nets that a violation marker names, or whose pins'
       box meets a marker, released with their wires and guides for a second route
     - first route 741, 128, 76, 41, 38, 37, 37, 18 violations in eight passes (the later ones 15 to 20 minutes
       each), 17 at its end; 854 held nets released; second route 33 and 33 in two passes, stopped

The held wires are fixed for the router, and the rewired nets' guides from the incremental global route cross
gcells whose tracks those wires already fill, so the last violations (spacing and shorts on M3 and M5, against held
wires) stay. The plain incremental route had worked for the far-leaf buffers of ``engine-eco-9`` on
``engine-final-8``, and why it now stops on an untouched pin is not known.

The rewiring therefore stays in the ECO stage only on request (``QCE_ECO_SIBLINGS=1``), and by default the stage
passes a routed database through as before.

The tree stage now builds its split buffers as siblings in the first place (``flow/clock_leaves.tcl``), before any
wire exists, so no ECO route is needed. Run alone on ``engine-final-9``'s stitched database (``engine-cts-4``, a
scratch folder, 4 threads), it made the same 24 split buffers and read, at its placement estimate:

.. list-table::
   :header-rows: 1

   * - at the tree stage's estimate
     - split on the leaf net (``engine-final-9``)
     - sibling split (``engine-cts-4``)
   * - insertion at SS
     - 261.8 to 311.1 ps, spread 49.4 ps
     - 261.8 to 303.1 ps, spread 41.4 ps
   * - insertion at FF
     - 159.7 to 194.7 ps, spread 35.0 ps
     - 159.7 to 192.4 ps, spread 32.7 ps
   * - setup at SS and hold at FF after the stage's repair
     - -27.6 ps (TNS -0.601 ns), +8.3 ps
     - -27.6 ps (TNS -0.598 ns), +8.3 ps

The estimate reads the split registers' low-metal leaf wire as short (311.1 ps here against 380.8 ps extracted), so
the gain shows fully only on a routed layout. No layout has been made from this tree yet, and ``make`` now rebuilds
the engine from the tree stage on (about four hours to the routed database).

The top's share of the insertion
--------------------------------

The flat insertion limit of 595 ps is shared by the top's tree down to the engines' clk pins and the engine's own
tree. The top's tree stage balances its register groups to the engines' mean leaf arrival, and on
``engine-final-9``'s views (clock latency 221.6 to 364.6 ps, mean 293.1 ps) that target was 605.7 ps, so the top's
registers alone would have been over the limit. At the tree's estimate the engines' pins took about 312 ps, through
five BUFx16f and one BUFx12 of LVT and 200 um of wire up the central channel, of which 61 ps was the clk pin's
driver charging 100 um of M6 and the first buffer.

Two changes in the top's floorplan and tree stages:

- The trunk buffers from the pin to the engines are SLVT.
- Four short rows at the foot of the central channel take a BUFx12 beside the clk pin, ahead of the buffer halfway
  up the channel.

Read at the placement's estimate with M6 clock wires, by changing the buffers in a tree database (the first two rows on the tree of the stage as it was, the last on the tree with SLVT buffers, where SLVT without the pin buffer read the same 289.0 ps):

.. list-table::
   :header-rows: 1

   * - trunk buffers
     - engines' clk pins, mean at SS
   * - LVT, no pin buffer (the stage as it was)
     - 330.5 ps
   * - SLVT, no pin buffer
     - 289.0 ps
   * - SLVT, pin buffer at the pin
     - 264.1 ps

In the tree stage's own figures (``top-route-21``, a scratch clone on ``engine-final-9``'s views) the balance
target went from 605.7 ps to 544.6 ps, so the engines' pins arrive at about 251.5 ps, and the room registers at
570.4 ps. With the engine's own latest register at 311 ps, as after its tree stage, the flat insertion would be about
563 ps. The flat check has not run on such a pair.
