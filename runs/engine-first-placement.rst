First synthesis and placement of the engine
===========================================

Runs ``engine-synth-1``, ``engine-place-1`` and ``engine-place-2``: ``make engine`` on the first whole RTL, with
``ACK_RANGES_PER_CYCLE`` at 4.

Synthesis (ORFS, CORNER = WC, LVT, RVT and SLVT allowed, empty adder map, ``-noabc``) gave::

    cells 52413
    cells without buffers and ties 48046
    flops 6438
    slvt 8143 (15.5%)
    block fakeram_256x128 2
    block fakeram_256x64 4

That is twice the estimate of 26,000. The floorplan took the 52% rule from the synthesized area (6,534 um2 of cells
and 5,618 um2 of macros) and gave a 2:3 outline of 127.1 by 190.6 um, which the scan flops later widened to 128.7 by
193.1 um.

The first placement ran timing-driven with ten passes of setup repair. It ended at WNS -534 ps and TNS -667 ns. The
worst path is the one that the plan names first::

    239.8 v u_ctx.u_context_high.u_macro/rd_out[81] (fakeram_256x128)
    ...   MAJx2 MAJx2 MAJx2 ... (the 33-bit pn - rx_largest compare)
    ...   OR4x1 OR5x1 OR4x1 OR4x1 OR4x1 (the window's "any bit set")
   1583.0 ^ u_ctx.u_context[244]$_DFFE_PP_/D
   -533.8   slack (VIOLATED)

From the SRAM's clock-to-output through the forwarding select, the 33-bit subtraction of ``qce_eng_win``, the 256-bit
slide mask, the OR over the new window and the ACK-due decision into ``ack_count`` and ``ack_pending``. The admission
compare of a TX (``bytes_in_flight + length > cwnd``) into the 256-bit context select is the next family. The logic of
the update cycle is deeper than a cycle even without wire.

The second placement left setup repair out, to keep CI short. It ended at -1,322 ps, on chains of about twenty BUFx2
that synthesis built in series on the forwarding select (``a_forward``, 512 loads). Stripping the synthesis buffers
first made it worse (-1,799 ps).

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - time
   * - engine-place-1 (timing-driven, setup repair)
     - -0.534
     - -666.9
     - 16.8 min
   * - engine-place-2 (slew and capacitance repair)
     - -1.322
     - -1,542
     - 3.5 min

Decision: the update logic moves out of the SRAM read cycle. The SRAM schedule has a free cycle between the update
register and the write, so a select register after the SRAM lets the update take a whole cycle from flops, with the
write edge and the throughput unchanged and one more cycle on every result. CI stops at the placement without setup
repair, and ``make engine`` adds setup repair as a stage of its own (``flow/engine_resize.tcl``).
