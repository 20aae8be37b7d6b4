===========================
Vicosa-CMP verification
===========================

1. Benches
==========

Each level has a self-checking testbench that compares every output beat or
line with the reference model ``cmp_model_pkg``. The benches are run by the
sign-off command on the RTL, and by its mutant and coverage checks. The runs
are listed below.

===========================  ==================================================
Bench                        Runs
===========================  ==================================================
``tb/vicosa_cmp_tb.sv``      workload, stalls (two seeds), random_lines,
                             raw_partial, same_address, core_reset (two seeds),
                             apb_reset, both_resets, registers
``tb/cmp_lane_tb.sv``        line_order, stream, stalls, raw, classes, reset
``tb/cmp_decoder_tb.sv``     raw_bases, stream, stalls, random, reset
===========================  ==================================================

2. Results
==========

The figures below come from ``signoff run --only bench,coverage,mutants`` on
each level.

==============  ===========  ====================  ============================
Level           Bench        Coverage              Mutants caught
==============  ===========  ====================  ============================
``cmp_lane``    9 of 9       100% lines, branches  30 of 30, 19 of 20
``cmp_decoder`` 8 of 8       100% lines, branches  27 of 30, 19 of 20
``vicosa_cmp``  15 of 15     passes (90% bar)      26 of 30, 20 of 20
==============  ===========  ====================  ============================

3. Known weaknesses
===================

- The top bench's APB, reset and driver tasks write inputs with ``<=`` right
  after ``@(posedge pclk)``. Verilator lets the design see such a write at the
  same edge, and the bench depends on that ordering. Under strict
  SystemVerilog scheduling the APB accesses hang, so the bench is tied to
  Verilator.
- The idle timer is checked to within a few cycles of ``close_idle`` only,
  because the specification does not fix the count to the cycle. An
  off-by-one in the timer would pass.
- Four mutants of the top survive: bit 26 of a 32-bit size-class counter
  (not reached in a short run), the clock of the code buffer's gate inverted,
  a stuck class bit that only drives bytes that are later overwritten or
  masked, and a slot-busy compare that can offer an SB one cycle earlier
  without changing any record. The last three were argued from the RTL to
  leave every output unchanged, and were not proved formally.
- ``scan_out`` is not checked by any bench, because the chains exist only in
  the netlist. ``scripts/scan_shift.sh`` shifts patterns through every chain of
  the placed lane and decoder at zero delay. It covers shifting only, not
  capture, and the top's chains are not simulated yet.
- ``scripts/reset_sim.sh`` checks the handshake outputs of each level for X
  at two moments (end of the minimum reset, and after an idle time), not in
  every cycle.
- Gate-level simulation and equivalence have not been run.
