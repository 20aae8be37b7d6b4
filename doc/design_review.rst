========================
Vicosa-CMP design review
========================

1. Findings
===========

The plan was reviewed against the requirements before design work began, by
working concrete cases through it step by step. Each fault found is listed in
the table below with its failing case, its severity, the fix now in the design,
the testbench run or flow run that covers it, and the state of that run.
Testbench runs are named by file and plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 20 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With a line a cycle flowing, ``dl_ready`` falls for one cycle. A ready
       input that only reaches a flop is seen a cycle late, so the refused line
       is overwritten or the next line leaves twice. ``cw_ready`` and the
       partitions' ``out_ready`` behave the same way.
     - serious
     - A ready input drives only the pop of its port's output buffer. Upstream
       stalls come from the buffer's registered fill level, and the ``dl``
       buffer has three entries.
     - ``tb/vicosa_cmp_tb.sv +test=stalls``, ``tb/cmp_lane_tb.sv
       +test=stalls``, ``tb/cmp_decoder_tb.sv +test=stalls``
     - passes (sign-off bench runs of all three benches)
   * - R2
     - A sequential stream gives a lane four lines in four cycles. A two-line
       ingress drops ``in_ready`` once per SB, and the shared ``wr_ready`` then
       stalls every lane, giving 4 lines in 5 cycles (57.6 GB/s).
     - serious
     - A three-line ingress in half-line entries, the port register included,
       with ``in_ready`` predicted from the write schedule.
     - ``tb/vicosa_cmp_tb.sv +test=workload``, ``write_lines_per_kcycle`` at
       least 990
     - passes, 1000 lines per 1000 cycles
   * - R3
     - Random single-line writes. Each line closes the open SB, and a one-line
       raw SB still holds a 16-cycle slot, so the four lanes take a quarter of
       a line a cycle.
     - serious
     - A raw SB skips pass 1 and selection and reads only its present rows, two
       cycles a line. The specification gives the rate for each SB fill.
     - ``tb/vicosa_cmp_tb.sv +test=random_lines``, ``tb/cmp_lane_tb.sv
       +test=raw``
     - passes, 977 lines per 1000 cycles (top), lane run passes
   * - R4
     - CTRL is written twice and the core alone is reset. With a toggle
       handshake the core keeps its reset values while APB reads back the
       written ones. A SNAP in flight is answered by the reset and returns
       cleared counters without ``pslverr``.
     - serious
     - Four-phase handshakes with held data. CTRL is sent again after the APB
       reset and when the core leaves reset. A snapshot that meets a core reset
       ends with ``pslverr``.
     - ``tb/vicosa_cmp_tb.sv +test=core_reset``, ``+test=apb_reset``,
       ``+test=both_resets``
     - passes
   * - R5
     - ``dl_ready`` is held low through ``rst_n``. The registered stall keeps
       the read stages' clock gates closed, so their synchronous reset never
       acts and stale lines leave after the reset.
     - serious
     - The synchronized reset forces all clock-gate enables, and the stall
       flop resets to "run".
     - ``tb/vicosa_cmp_tb.sv +test=core_reset``, ``+test=both_resets``
     - passes in the bench runs; the four-state and gate-level simulations are not yet run
   * - R6
     - The kit's SRAM Liberty charges 1.345 pJ an edge on ``rclk`` and
       ``wclk``, about 6 mW a macro with both clocks running, against the 2 mW
       that the IR budget took. A grid sized for 2 mW fails at the SRAM stacks.
     - serious
     - ``wclk`` is gated to write cycles and the grids are sized for the
       Liberty's figure (about 5 mW a macro at full load). The limits carry no
       added macro power.
     - ``signoff run --only power,ir`` at the lane and the top
     - lane passes (28.1 mW, 13.6 mW in its four register files, drop 0.31%,
       runs 23 and 33); top fails (VDD 226%, the strip's topmost rail is not
       strapped, and VSS 4.72%, run 35)
   * - R7
     - In the first cycle of reset the port ready flops are still 1, so logic
       in reset takes a line. A counter read issued during the synchronizer lag
       of a core reset waits for an acknowledge that never comes.
     - minor
     - Port valid and ready flops are cleared from the synchronizer's middle
       stage. An APB wait ends with ``pslverr`` when the synchronized core
       reset rises.
     - ``tb/vicosa_cmp_tb.sv +test=core_reset``, ``+test=apb_reset``
     - passes
   * - R8
     - Class 3 was written as the word minus base 0 in the coder, while a raw
       line's read beat carries no bases. A stale base 0 of 0x4000_0000 turns a
       raw word w into w + 0x4000_0000.
     - minor
     - Class 3 is verbatim in the coder and the decoder, and the base is
       ignored.
     - ``tb/cmp_decoder_tb.sv +test=raw_bases``
     - passes
   * - R9
     - Partition inputs with a minimum of 0 and a port register up to 44 ps
       late need about 52 ps of delay at FF, which means hold buffers on half
       of the lane's 1,180 inputs.
     - minor
     - A partition input's minimum is the shortest top-side path, about 50 ps.
       The top's pins keep the minimum of 0.
     - Partition hold at FF
     - decoder: functional hold passes at FF on the routed decoder (run 18); lane not yet routed
   * - R10
     - APB and scan pins on the west edge cannot use M5 or M7, which run
       north-south.
     - minor
     - West-edge pins are placed on M4 and M6.
     - Floorplan target script (``scripts/check_floorplan.tcl``)
     - passes on the placed lane and top (floorplan target script)
   * - R11
     - The 35 um decoder leaves a pocket of about 149 x 67 um between
       ``u_lane1`` and ``u_lane2``, far wider than a 12 um channel. A 67.2 um
       SRAM stack does not fit north of the middle of a 102 um lane.
     - minor
     - The pocket holds top logic, now limited by R13. The SRAM stacks sit flush
       with the lane's north edge, with ingress and egress in the band below.
     - Floorplan target script (``scripts/check_floorplan.tcl``)
     - passes on the placed top (floorplan target script), committed picture of the placed top
   * - R12
     - Lines 1, 2, 3, 0 reach an idle lane. Line 0 closes the SB while its
       half-lines are still being written, and pass 1 reads the SB before its
       last line is in the SRAM.
     - serious
     - ``lane_slots`` offers an SB only after the last half-line of every
       present line has been written.
     - ``tb/cmp_lane_tb.sv +test=line_order``, ``tb/vicosa_cmp_tb.sv
       +test=same_address``
     - passes
   * - R13
     - The pocket north of the decoder cannot be wired to the merge and the
       read output buffer placed there, about 2,820 wires against about 1,850
       usable tracks.
     - serious
     - The merge and both output buffers are placed in the south strip by their
       pins, and the pocket carries no wide bus. The strip's worst cut is
       1,700 wires, which an 80 to 95 um strip carries.
     - Floorplan target script at the top level
     - passes on the placed top: no rows north of the strip, no wide bus in the pocket
   * - R14
     - After a core-only reset, lines are accepted before CTRL has been sent
       again, so they are handled under the reset values of CTRL instead of the
       programmed ones.
     - minor
     - ``wr_ready`` stays low after a core reset until the first CTRL transfer
       has been received. The same holds after an APB reset.
     - ``tb/vicosa_cmp_tb.sv +test=core_reset``, ``+test=apb_reset``
     - passes
   * - R15
     - A read stall loses a line between the decoder and the top, because a
       single decoder output register cannot hold the line in flight while the
       top's registered ready falls.
     - serious
     - The decoder output is a 2-entry buffer whose registered level freezes
       the decoder, and the top's ``rb`` input register has a second entry.
       The unstalled latency stays 7 cycles.
     - ``tb/vicosa_cmp_tb.sv +test=stalls``, ``tb/cmp_decoder_tb.sv
       +test=stalls``
     - passes
   * - R16
     - A COUNTn read samples the snapshot at the edge where a core reset clears
       it. The synchronized reset state shows the reset only later, so corrupt
       data returns without ``pslverr``.
     - minor
     - After sampling, ``pready`` stays low until a core reset at the sampling
       edge would show in the synchronized state, and the read then ends with
       ``pslverr``.
     - ``tb/vicosa_cmp_tb.sv +test=registers``, ``+test=core_reset``
     - passes

The bench statuses come from ``signoff run --only bench`` on each level, where
every run passes. The floorplan statuses come from the placed lane and top
(runs 6 and 22 of the run table). Partition hold (R9) has been timed on the
routed decoder only (runs 18 and 32). Power and drop (R6) come from the whole
sign-off runs of the routed lane (run 33) and top (run 35).
