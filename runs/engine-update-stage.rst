The update stage after the SRAM read
====================================

Runs ``engine-place-3`` (the original RTL through today's flow with setup repair) and ``engine-place-4`` (after the
change), both in a copy of the flow at ``ACK_RANGES_PER_CYCLE`` = 2. The first placement of the engine missed setup
by more than a nanosecond at the slow corner without setup repair. The worst
paths ran from the context SRAM outputs (240 ps clock to output with the 10% derate) through the
forwarding select, the 33-bit ``pn - rx_largest`` difference, the 256-bit slide mask, the 256-input OR
for ``window_filled`` and into ``ack_count``, ``ack_pending`` and ``u_pending``. The TX admission compare
and a ripple ``u_pn - largest_acked`` subtraction in the update register's cycle formed the next two
families. ABC maps the arithmetic as ripple chains because it sees the SRAM outputs at time zero and
no wire load, so every carry chain it accepts below 1111 ps grows by roughly half after placement.

We used the idle SRAM cycle as a select register. The select cycle now only chooses the old context
and window and forms short pieces of each wide sum or compare (byte carries, nibble borrows and
flags, the low 12 bits of the adders). The update cycle joins the pieces, so no carry chain runs
through a whole field from the SRAM. The source choice is made in the address cycle, the window
controls and decoded ring positions have one register copy per bank, and the encoder gets its own
copy of ``rx_largest``. Results are one cycle later (12 cycles for every kind), and the sample
request in ``qce_eng_tx`` moved one cycle with them.

.. list-table::
   :header-rows: 1

   * - run (slow corner, scan flops, 5% OCV, 33 ps uncertainty)
     - WNS placed (ps)
     - TNS placed (ps)
     - WNS after setup repair (ps)
     - TNS after setup repair (ps)
     - context pipeline endpoints failing after repair
   * - before
     - -1322
     - -1,542,117
     - -758
     - -969,654
     - 632 (worst -489, TNS -122,893)
   * - after
     - -624
     - -459,041
     - -372
     - -87,656
     - 3 (worst -57, TNS -124)

After the change the worst engine paths belong to the result output (``u_out.data``, -372 ps), the
ACK encoder (-360 ps), the input queue (-103 ps) and the transmit unit (-68 ps). The remaining context
failures are the low 12-bit offset sum and one admission byte carry in the select cycle.

The bench passed on the RTL and on the Yosys-read netlist after the change: 1,990.5 events per 1,000 cycles and
12 cycles of latency for every kind. Synthesis gave 50,337 cells and 7,597 flops, against 47,350 and 6,438 before
(the select register, and register copies kept with ``(* keep *)`` so that Yosys does not merge them).

Not checked: hold, the fast corner, routed parasitics and shift mode. Two small changes that would likely close the
context pipeline's last three endpoints were not run through the flow: an 8-bit low offset sum, and a registered
``tx_free`` in the issue decision.
