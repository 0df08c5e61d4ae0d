Top hold at the fast corner
===========================

Sign-off of the routed top read hold misses at FF on two endpoints of row 0's result arbiter (``signoff-top-6``)::

  fail hold/func/FF: -0.003538 ns (at least 0), u_res_merge0.pending[2][1]$_SDFF_PP0_/QN to
    u_res_merge0.pending_last[2][2]$_SDFFCE_PN0P_/D; 2 of 7978 endpoints miss, by 0.006959 ns in all

The flow's own extraction read the same -3.5 ps (``top-final-5``), and the top with the drain flag fix read -6.3 ps
(``top-final-6``). The ECO stage made threshold voltage swaps for setup and stopped there.

The gap between global route and extraction
-------------------------------------------

A new global route of the swapped database (``top-eco-7``) was set beside the extraction endpoint by endpoint. Over
5,302 hold endpoints the estimate minus the extraction has a median of +0.5 ps, 99% within 6.5 ps and a largest value
of 34.0 ps. The largest gaps, 27 to 31 ps, are the arbiter's pending counts: ``pending_last[2][2]`` reads +23.7 ps at
global route against -3.5 ps extracted. Their launch register is on one register tap and the capture register on
another, 77 ps later, behind a three-cell data path, so the gap most likely lies in the clock wires, which a hold
repair of the data path does not touch. The route stage's 25 ps of hold margin at global route covers the median but
not these endpoints.

A hold buffer round
-------------------

A round after the swaps (``repair_timing -hold -hold_margin 10`` on the extraction, new cells legalized with the rest
locked, their nets routed again) inserted 4 buffers and read +12.2 ps by the resizer's own figure. Its detailed route
covered the whole die although only 8 nets changed: the first pass took 44 minutes at four threads and left 48
violations, and the second stopped at DRT-1231 on a scan enable pin that the round had not touched (``top-eco-8``).
``top-eco-7`` was ended by the kernel for memory in its first pass. The round is not in the flow.

Hold by a slower threshold voltage
----------------------------------

The ECO stage now meets a hold miss the way it meets a setup miss, with no new cell or wire. For each endpoint below
3 ps of hold at FF, a combinational cell on its path moves to the next slower threshold voltage (SLVT to LVT, LVT to
RVT). A move is kept if the endpoint's hold improves and setup at SS through the cell keeps 10 ps. The swaps join the
setup swaps in the list that ``flow/vt_swap.tcl`` applies on the routed database. The 3 ps target rests on the
extraction: the flow's and sign-off's read the same hold on ``top-final-5``, and a swap moves no wire.

On ``top-route-11``'s routed database (``top-eco-9``, four threads, with a target of 0 ps; the stage now aims at 3 ps)::

  eco before fast: setup WNS 131.0 TNS 0.0, hold WNS -3.5 TNS -7.0 (ps)
  eco: _28577_ OR4x1_ASAP7_75t_L to OR4x1_ASAP7_75t_R for hold at u_res_merge0.pending_last[2][2]$_SDFFCE_PN0P_/D, -3.5 to 2.1 ps
  eco: _28128_ AO22x1_ASAP7_75t_SL to AO22x1_ASAP7_75t_L for hold at u_res_merge0.pending_last[3][0]$_DFFE_PP_/D, -3.4 to -0.6 ps
  eco: _28128_ AO22x1_ASAP7_75t_L to AO22x1_ASAP7_75t_R for hold at u_res_merge0.pending_last[3][0]$_DFFE_PP_/D, -0.6 to 4.3 ps
  eco with the swaps slow: setup WNS -18.7 TNS -40.9, hold WNS 35.1 TNS 0.0 (ps)
  eco with the swaps fast: setup WNS 131.0 TNS 0.0, hold WNS 2.1 TNS 0.0 (ps)
  swap: 533 cells swapped, their nets keep their wires

A new session on the swapped database with the same extraction read the same figures (setup -18.7 ps at SS, hold
+2.1 ps at FF). The first version stopped on the swap list, since a register's name carries escaped brackets and the
list was not quoted; registers are now left out of the hold swaps and the list is written as Tcl lists.

.. list-table::
   :header-rows: 1

   * - run
     - hold at FF
     - setup at SS
     - new cells
     - routing
   * - ``top-final-5`` (swaps for setup only)
     - -3.5 ps
     - -18.7 ps
     - 0
     - unchanged
   * - ``top-eco-8`` (hold buffers)
     - +12.2 ps (resizer)
     - not measured
     - 4
     - did not finish
   * - ``top-eco-9`` (slower threshold voltage)
     - +2.1 ps
     - -18.7 ps
     - 0
     - unchanged

Not run: sign-off on ``top-eco-9``'s database, and the stage with its 3 ps target on that database. A miss whose path
cells are all RVT already, or whose cells have less than 10 ps of setup, stays a miss; neither happened here.
