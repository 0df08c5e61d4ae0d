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
