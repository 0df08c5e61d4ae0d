Bench and mutants on the first whole RTL
========================================

Runs ``bench-1``, ``mutants-1`` and ``mutants-2``: ``signoff run signoff/qce_top.toml`` with ``--only
lock,design,bench``, then ``--only mutants,coverage`` and ``--only mutants``, on the RTL of the commit that first
passed the bench.

The bench passed at once, with every one of its twelve runs, in 20.1 s of simulation::

    PASS  bench        16 of 16 items passed, 69 s
    figures: bench_events_per_kcycle=1990.5 bench_latency_cycles=11

Coverage passed (90% of lines and branches or more). The first mutant run stopped before drawing a mutant, because the
bench failed on the RTL as Yosys reads it::

    ERROR mutants      0 of 1 items passed, 602 s
            error run: with no mutant on, run test=workload,seed=1 of qce_tb does not pass on the RTL as Yosys reads
            it: BENCH FAIL [2208000] res0 engine 2: ACK_RANGES beat

Every ACK_RANGES beat with more than one range in an encoder cycle lost its later ranges (``got 03 00 00 00``, ``want
03 00 02 00``). The byte packer of ``qce_eng_ack`` wrote each integer at a running offset held in a variable local to
its ``always_comb`` block, with indexed part-select writes in a loop. Verilator and Yosys's read of that block differ.
We rewrote the packer so that each integer is shifted into place by the running byte count and ORed in, and checked the
fix by building the bench around the Yosys-read top (``read_slang`` and the same passes as the mutant check, then
``write_verilog``): all twelve runs passed on it.

The second mutant run passed::

    PASS  mutants      2 of 2 items passed, 1151 s

.. list-table::
   :header-rows: 1

   * - draw
     - caught
     - bar
   * - 30 over all modules
     - 26 (86.7%)
     - 85%
   * - 20 in control logic
     - 18 (90.0%)
     - 70%

The six survivors are in the ACK byte packer (one bit of the shifted word), the window slide mask (one ring position),
the second entry of a west input buffer, a pending entry's mask-register clock gate, one control bit of the impairment
former, and the transmit unit's compare of a returning mask against the sample register. Each gets a sharper bench
check. The design was not changed for any of them.

Engine draw survivors
---------------------

The engine's own draw in ``signoff-engine-1`` left two survivors. The reset value of ``u_tx.grant_q`` in
``qce_eng_tx`` matters only in the first cycle after a reset: with it inverted, the open-request count of the sample
bus holds 31 from then on, and after each burst of transmits the engine asks for one slot more than it has samples.
Results, samples and the uncontended latency stay the same, so the cipher run now checks the sample rate itself:
with engines 0 to 3 kept full of transmits from channel 0 and engines 4 to 7 taking a lone transmit in turn from
channel 1, every one of 1,500 cycles must see a sample handshake. The unchanged RTL gives 1,500 of 1,500 (seeds 1, 6
and 11); the mutant, applied to a copy of the RTL, gives 1,313 and fails the run.

The other survivor, the condition ``active && scan_frame`` of ``pack_buffer`` in ``qce_eng_ack`` stuck at 1, changes no
output. It differs only when ``range_absorb`` is true while that condition is false, and whenever ``range_valid`` is
set, ``scan_valid``, ``scan_frame`` and ``select_ready`` are set too, from one cycle to the next. The invariant and the
equality of the mutated and real registers were proved by k-induction (depth 4, z3 and yices, about 30 s each) on a
copy of ``qce_eng_ack`` with its two clock gates replaced by enable flops, which matches functional mode only; a wrong
variant of the copy failed the bounded check. A probe over all twelve runs (1.48 million engine cycles) saw
``range_absorb`` true 54,365 times, never while the condition was false. The proof and the probe were run outside the
repository and are not in CI.

The engine's whole mutant check on the new bench passed (30 of 30 over all modules with 2 more proved equivalent and
one set aside; 19 of 20 in control logic, the survivor above).
