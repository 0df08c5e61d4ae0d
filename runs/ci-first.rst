First whole CI run
==================

Run ``ci-1``: ``bash .ci/run`` in a fresh clone with an empty home folder, on the commit that set
``ACK_RANGES_PER_CYCLE`` to 2. It passed (exit 0) in 22 minutes, the bench and mutants beside the flow.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - engine bench (``dut.u_engine0``)
     - PASS, 1,992.9 events per 1,000 cycles, 11 cycles
     - 77 s
   * - top bench
     - PASS
     - 77 s
   * - mutants (top)
     - PASS
     - 959 s
   * - engine synthesis
     - 47,350 cells (43,418 without buffers and ties), SLVT 14.4%
     - 5.0 min
   * - top synthesis, engines as black boxes
     - 14,590 cells, SLVT 19.3%
     - 0.7 min
   * - engine floorplan to placement, checks
     - clean; 6,337 scan inputs wait for stitching
     -
   * - ``signoff --early``, engine placed database
     - PARTIAL, placement, exceptions, constrained and sdc pass
     - 2.2 min
   * - ``signoff --early``, top synthesized netlist
     - PARTIAL, exceptions, constrained and sdc pass
     - 1.3 min

The lock check reads "not applicable" in a clone that has no specification folder beside it. The setting of 2 saves
5,184 cells against 4 (52,534), which still leaves the engine 82% over the estimate of 26,000.

Run ``ci-2``, the same in a fresh clone on the commit that added the select stage and the sharper bench, passed (exit
0) in 25 minutes: bench 1,990.5 events per 1,000 cycles and 12 cycles on both configurations, mutants 90.0% of 30 and
95.0% of 20 in control logic, and both early runs PARTIAL with nothing failing. The survivors were a constant in the
``ack_count`` saturation of ``qce_eng_ctx``, one pending entry's mask clock gate, the second entry of one west input
buffer in ``qce_ev_dist``, and the transmit unit's compare of a mask against its sample register.
