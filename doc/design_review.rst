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

Rows R17 to R21 come from a review of the strip-stage change against the
routed first pass of the top (run 35) and its flat timing. Each stays open
until the run that covers it exists for the top with its stages.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 20 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R17
     - A stage directly south of ``u_lane3`` still leaves ``wr`` and ``cw``
       slice 0 about 520 um away (up to 570 um for the farthest bits). The
       ingress hop reaches -109 ps today only because the lane's capture
       clock is up to 150 ps late, which a balanced tree removes. At the
       measured wire delay a 520 um hop with one mux misses by about 20 ps at
       SS and a 570 um hop by about 80 ps.
     - serious
     - The longest span is derived for each hop type from the measured strip
       wire delay (specification, section 11.4). Longer paths pass registers
       near the strip's centre: the ingress head, whose send is registered a
       cycle ahead, for lines and the pair registers of the merge's first
       level for beats. The lane credits and the ``cw`` buffer depth count
       those cycles.
     - Flat timing at SS from the farthest slices to ``u_lane3`` and
       ``u_lane0``, both ways; ``tb/vicosa_cmp_tb.sv +test=workload``, still
       1000 lines per 1000 cycles
     - open
   * - R18
     - With the buffer control copied for each slice, a pop computed from
       registered inputs acts a cycle late. With ``cw_ready`` high in cycles
       10 and 11 the head is popped a cycle after its transfer and the same
       beat transfers again, so a 4-beat record arrives as 8 beats. ``dl_ready`` repeats lines the same way.
     - serious
     - A ready pin pops its own port buffer in its own cycle, fanned out from
       the pin to every slice copy of the control. The path has its own
       budget (505 ps for ``cw_ready``, 461 ps for ``dl_ready``) and its own
       group in the flat timing.
     - ``tb/vicosa_cmp_tb.sv`` stall runs with ``cw_ready`` and ``dl_ready``
       toggling every cycle and held high, scoreboard on repeated and lost
       beats; flat timing group of the ready fan-out
     - bench part passes (``+test=stalls``, both seeds, on 49006ba); flat
       timing open until the top is built with the stages
   * - R19
     - With a stage by each lane, every lane port is a short hop (clock to
       output and about 15 um of wire, about 35 ps at FF) against the lane's
       input minimum of 50 ps. With 44 ps of allowed skew on each side, hold
       misses by about 40 ps at all 4 x 555 lane inputs and at the stages on
       the lanes' outputs.
     - serious
     - The single budget revision sets the minimum as well as the maximum
       outside times from the flat figures of the four lane instances (near
       0 ps), so hold is repaired inside the lane once. The specification
       bounds the FF skew between each stage and its lane's port registers
       and derives the margins from it.
     - Flat hold at FF through every lane port after the revision; the hold
       half of the before-and-after budget table
     - open
   * - R20
     - The register added on a lane's reset makes the lane leave reset a
       cycle after the top's port flops. Staged the same way, the decoder
       would make an ``rb`` beat of the first cycle after a core reset wait,
       with ``dl_valid`` 9 cycles after the pin transfer, and ``wr_ready``
       could take lines before the lanes leave reset.
     - serious
     - A port's ready is released no earlier than the latest release of the
       logic behind it. ``wr_ready`` is registered from a copy of the core
       reset delayed as far as the lanes' reset, and the decoder's reset is
       not staged, so the read path keeps 7 cycles for the first access after
       each reset.
     - ``tb/vicosa_cmp_tb.sv +test=core_reset`` with a read beat and a write
       line in the first cycle after release, latency checked at 7
     - passes as ``+test=first_cycle_reset`` (on 49006ba), which offers both
       in the first cycle after each release and checks latency 7; a lane
       released late on the write side is not visible at the ports
   * - R21
     - The floorplan text let the pocket north of the decoder hold top logic,
       first the merge and the ``dl`` buffer and then the APB block and the
       counters. With the corrected outlines the pocket is 123 x 56 um and is
       reached only over the decoder on M7 or through two 8 um channels, about
       2,600 tracks against about 4,000 wires.
     - minor
     - The pocket holds no cells and carries no wide bus. The routed top
       already keeps all of its logic in the strip.
     - Floorplan target script (``scripts/check_floorplan.tcl``) and the
       committed picture of the placed top
     - open

Rows R22 to R34, whose section numbers are those of the specification, come
from a review of the changed specification sections against the requirements,
made by working concrete cases through them cycle by cycle. Row R35 comes from
the lane's whole sign-off run 48.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 24 20 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R22
     - The text had ``rb_ready`` come from the registered level, like the
       ``dl`` buffer's ready, with only two ``rb`` entries. With a beat every
       cycle and the decoder's ``in_ready`` low from cycle c, ``rb_ready`` in
       c+1 would still show the level of c-1, so the beats of c and c+1 are
       both taken and the level reaches 3 at the end of c+1.
     - serious
     - Text only. The RTL registers ``rb_ready`` from the level ahead, which
       counts the push and the decoder's pop of the same cycle, so
       ``rb_ready`` is low in c+1 and the level stays at 2. Section 7 says
       so, and section 6.5 gives one rule for the ready outputs of the
       ingress, ``rb`` and ``dl`` buffers and the lane output stages.
     - ``tb/vicosa_cmp_tb.sv +test=stalls`` with ``rb`` beats every cycle and
       ``dl_ready`` low for 20 cycles once the read pipeline is full, each
       ``rb`` transfer checked to leave on ``dl`` once and in order, and an
       assertion that the ``rb`` level stays at 2 or below
     - text corrected; bench part passes in ``+test=stalls`` (both seeds):
       at most 12 beats between ``rb`` and ``dl``, which holds the ``rb``
       level to 2 from the ports, and ``rb_ready`` low in 15 of the 20
       stalled cycles
   * - R23
     - The send decision takes the head flags from the first control copy,
       which drives slice group 0 and lies by ``wr`` slice 0, 250 to 330 um
       from the centre. From the flag flop through the decision at the centre
       to the pop at the far slice copies the path has about 630 um of wire,
       about 1,050 ps against 739 ps, or -310 ps at SS.
     - serious
     - The send is decided a cycle ahead and registered. A control-only
       copy of the ingress buffer at the centre holds the head valid, the
       pointers, the level and each entry's lane field. It is pushed from the
       ``wr`` port register in one hop and feeds the send decision and the
       level for ``wr_ready``, so no flag comes from a slice copy at the
       edge. The send register has a copy for each half of the strip, each
       popping the slice copies of its half and pushing the stages of its
       two lanes. Synthesis keeps both send copies and the control-only copy
       (specification, sections 6.2 and 6.4).
     - Flat timing at SS with no violation from the ingress control to every
       ``wr`` slice copy; placement check that puts the flag copy within 50 um
       of the credit counters
     - RTL built; the top bench, coverage (99.8% of lines, 99.4% of
       branches) and mutants (27 of 30, 20 of 20) pass, and synthesis keeps
       both send copies and the control-only copy (63,107 cells); flat timing
       and the placement check of the rebuilt top are still to come
   * - R24
     - ``cw_ready`` also reaches the ``cw`` credit counter in its own cycle (a
       registered transfer would stretch the credit loop to five cycles, four
       beats in five with four entries) and the record counters' event
       register. Neither load was in the reach of the ready pins, and no rule
       or check held the pins, the head groups and these loads to it.
     - serious
     - Section 11.2 lists every same-cycle load of ``cw_ready`` and
       ``dl_ready``, and section 12.2 places the ``cw`` credit counter and the
       event register within 190 um of ``cw_ready``. The pin order puts
       ``cw_ready`` at about x = 328 um and ``dl_ready`` at 355 um, so the
       farthest data pins, 322 um and 332 um away, lie within the 429 um and
       359 um that the reaches allow. The top's placement check is to measure
       pin to head group, pin to counter and head group to data pins.
     - Placement check of the top for those distances; flat timing at SS with
       no violation in the ``cw_ready`` and ``dl_ready`` path groups
     - text corrected; placement check and flat timing open
   * - R25
     - The reach of the ready pins left out the clock OCV of a port path. The
       budget counts from the mean arrival and the capturing register's clock
       shares no path with the virtual clock, so the early derate takes 5% of
       the whole 540 ps insertion, 27 ps. The reach was then 206 um for
       ``cw_ready`` and 171 um for ``dl_ready``, not 225 um and 190 um.
     - serious
     - The reach table of section 11.2 carries the 27 ps, and the data
       outputs are derived the same way (292 um and 257 um). With the heads
       now clock-gated the table also carries the gate's setup and the lead
       of its clock over its group, which gives 137 um and 102 um. Section
       12.2 uses these figures.
     - Flat timing at SS of the ``cw_ready`` and ``dl_ready`` groups and of
       the ``cw`` and ``dl`` data outputs; clock tree report of the head
       gates' lead
     - text corrected; flat timing of the rebuilt top still to come
   * - R26
     - The 500 um span took 220 ps of unshared clock path and one 2:1 mux. A
       lane pin is fed from its tap at about 278 ps or earlier, so every top
       register has more than 260 ps below its tap, and hops whose ends lie on
       opposite sides of the clock pin (lines to the far stages, credit
       returns, grants, pair register to the ``cw`` head) share only the
       root, about 50 ps of clock OCV instead of 22 ps. The broadcast nets to
       the stages measured up to 127 ps per 100 um, and a push or pop passes
       several gates to a clock-gate enable. A line hop to a stage comes to
       about 420 um and pair register to ``cw`` to about 410 um, not 506 um.
     - serious
     - Section 11.4 derives the span of each kind of hop from 54 ps of clock
       OCV, its end (flop or clock gate), its logic and its wire (127 ps per
       100 um for the broadcast to the stages), from 480 um through one
       multiplexer down to 278 um for the reset. Section 13.1 drops the
       220 ps bound, and section 12.2 holds every hop to its span.
     - Flat timing at SS reporting every strip path with its length and logic
       depth, slack at least 0; clock tree report of the unshared delay for
       each pair of taps
     - text corrected; flat timing and clock tree report of the rebuilt top
       still to come
   * - R27
     - Nothing was required after scan shift, which leaves every flop
       arbitrary. A 3-bit credit counter can hold 7 and send seven lines into
       a 4-entry stage, the slice copies of one buffer can disagree and join
       groups of different lines for good, and with ``rst_n`` alone the core
       takes an arbitrary CTRL from the APB register.
     - serious
     - Section 3.4: after shift, with ``scan_en`` low and both clocks at their
       ``func`` periods, ``rst_n`` and ``presetn`` must both be asserted for
       at least their minimum lengths before functional use. No state is kept
       across shift.
     - Scan shift simulation that shifts a random pattern, returns to
       ``func``, applies both resets at their minimum and runs traffic against
       the scoreboard, asserting equal copies and each credit counter at its
       stage depth; four-state simulation with no unknown control output
     - text corrected; the return passes on the RTL in
       ``+test=both_resets``, from random start values with 8,192 shift
       cycles, both resets at exactly 80 ns and traffic at full rate; copies
       and credits are judged from the transfers only, no netlist has been
       shifted and returned, and the four-state simulation is unchanged
   * - R28
     - The text promised that each accepted line is handled under the CTRL
       value held in the APB register. A CTRL write in the first APB cycle
       after an APB reset breaks it: the core receives the reset value and
       raises ``wr_ready``, and about 90 lines (80 ns) are coded with it while
       the register already reads the new value.
     - minor
     - Text only. Section 3.2 states the rule the RTL keeps: ``wr_ready``
       waits for the first CTRL transfer after a reset, a line accepted while
       ``STATUS.ctrl_busy`` is 1 may be handled under the earlier value or any
       value written since, and every SB taken after ``ctrl_busy`` reads 0
       uses the register's value. With the send now registered ahead, the
       stages delay lines and ``cfg`` by one cycle each, and a shift between
       them would only move that free window, so ``cfg`` keeps one register.
     - ``tb/vicosa_cmp_tb.sv +test=apb_reset`` and ``+test=core_reset`` with a
       CTRL write toggling ``force_raw`` in the first ``pclk`` cycle after
       each release and in mid-traffic, a line a cycle, scoreboard accepting
       either value while ``ctrl_busy`` is 1
     - text corrected; passes in ``+test=apb_reset`` and
       ``+test=core_reset`` (both seeds), with the CTRL write served at edge 4
       after ``presetn``
   * - R29
     - The ``pslverr`` window after a release was not given. The APB side
       sees the core's release up to three ``pclk`` cycles late, so a SNAP
       write one to three cycles after ``rst_n`` rises at the pin ends with
       ``pslverr`` while the core already runs. After ``presetn`` every access
       up to three cycles after the pin ends the same way.
     - minor
     - Text only. Section 3.2 gives both windows in ``pclk`` edges counted
       from the pin. After ``presetn`` every access sampled at edges 1 to 3
       ends with ``pslverr``, edge 4 can give either response and accesses are
       served from edge 5. After ``rst_n`` a SNAP write ends with ``pslverr``
       at edges 1 and 2, either at edge 3, and is served from edge 4, and a
       COUNTn read ends with ``pslverr`` until a SNAP has completed.
     - ``tb/vicosa_cmp_tb.sv +test=core_reset`` and ``+test=apb_reset`` with
       an access in each ``pclk`` cycle 0 to 5 after each release, checked
       against the windows
     - text corrected; passes in ``+test=apb_reset`` and
       ``+test=core_reset`` (both seeds); on the RTL every access at
       ``presetn`` edge 4 and the SNAP at ``rst_n`` edge 3 were served
   * - R30
     - One last chain flop drives every reset flop of the top across the
       688 um strip, and the middle stage clears every port flop the same
       way. The stage controls at both ends lie 340 um or more from any one
       point in x and up to 85 um in y, behind a fan-out tree of three to
       five levels, and many of the loads are clock-gate enables, beyond the
       278 um span of such a hop.
     - minor
     - The last flop of the core chain has a copy for the centre, one for
       the stages of each lane and one for each of the 40 slice groups of the
       ingress, ``cw``, ``rb`` and ``dl`` buffers, each fed from the middle
       stage by one wire and kept apart in synthesis. The five partition
       reset flops were one register, which synthesis merged into one flop,
       and are now kept apart as well. The port clear is not copied, because
       a copy fed from the middle stage would close the ports a cycle late.
       It now reaches only the port valid and ready flops by the sideband
       pins, and the port buffers' control copies and clock gates take their
       slice group's copy. The release table of section 3.1 does not change
       (specification, section 3.1).
     - Flat timing at SS on the reset paths; four-state simulation
     - RTL built; the top bench (with ``core_reset``, ``both_resets`` and
       ``first_cycle_reset``) and the four-state reset simulation pass, and
       synthesis keeps all 50 copies; flat timing of the reset paths of the
       rebuilt top is still to come
   * - R31
     - Section 6.3 claimed three beats in four cycles for a lane alone
       without saying how the stage's ``out_ready`` is formed. With the push
       at the end of t and its pop at the end of t+2, the review found two
       beats in three cycles for a ready from the next level and three in
       five for one registered from the level flop.
     - minor
     - No design change. ``out_ready`` is registered from the level ahead,
       which counts the push but not the grant's pop, and is high while that
       level is at most 2. With this form ``out_ready`` is high in three
       cycles of four and a lane sends three beats in four cycles, as claimed.
       Sections 6.3 and 6.5 now give the form.
     - Unit run of ``u_lane_out`` with the merge, one lane offering every
       cycle and ``cw_ready`` high, beat rate measured
     - finding not confirmed (a cycle simulation of the RTL gives 30 beats in
       40 cycles); the unit run is not yet in the benches, and the top bench
       cannot stand in, because one lane offers at most a beat every two
       cycles at the ports and the sign-off bench may not reach inside the
       top
   * - R32
     - The decoder's ``in_ready`` pops the ``rb`` buffer, whose single control
       copy serves head groups along the whole edge. From the decoder's
       centre to the farthest ``rb`` group the pop crosses about 430 um, about
       680 ps with its logic and setup against the 533 ps outside budget the
       decoder was built to. Run 35 already shows the top side of this path at
       545 ps.
     - minor
     - The ``rb`` buffer has a control copy for each of its 12 slice groups
       of 64 bits, each with its own head gate and reset copy, to be placed
       by its ``rb`` slice. The decoder's ``in_ready`` pops every copy in its
       own cycle and no longer passes the first copy's valid flop
       (specification, sections 6.4 and 7). The budget table already gives
       the ``u_decoder`` ``in_ready`` row (545.1 ps outside in run 35). If the
       copies cannot be placed within the span, the pop is registered and the
       ``rb`` buffer gets a third entry, which is not built.
     - Flat timing at SS from the decoder's ``in_ready`` to every ``rb`` copy;
       ``u_decoder`` ``in_ready`` row of the budget table within 533 ps
     - RTL built; the top bench passes with read latency 7, and synthesis
       keeps the 12 copies and their 12 head gates; placement by the ``rb``
       slices, flat timing from ``in_ready`` and the budget table of the
       rebuilt top are still to come
   * - R33
     - Section 15 said the partitions' routed databases stand, while section
       11.3 repairs hold inside the lane and closes it again. The margins of
       30 ps and 20 ps cover only the movement of clock skew, not the load of
       the lane's hold buffers on its pins or a reroute of the top.
     - minor
     - Text only. Sections 11.3 and 15 give the order: budgets revised from
       the flat run of the top with its stages, hold ECO on the lane's routed
       database, lane sign-off with the revised constraints, a flat run with
       the lane's ECO result and the signed-off top, and the budget table from
       that run, which covers the change in pin load.
     - Lane sign-off with the revised constraints; flat hold at FF through
       all four lanes; before-and-after budget table
     - text corrected; the three runs are still to come
   * - R34
     - Section 12.1 still gave the decoder as 125 um wide and 4,230 / 125 =
       35 um tall against its 123.012 x 74.520 um die, and section 14's whole
       design of 271,576 cells left out the stages' 18,300 flops and their
       multiplexers.
     - minor
     - Text only. Section 12.1 gives the decoder's pin length (120.5 um)
       against its core width of 120.852 um, and section 14 adds the stages,
       about 29,000 cells, as an estimate. The cut table of section 12.2
       stands, because the stage's 555th bit is its valid, which crosses the
       cuts as a send bit.
     - Floorplan target script (``scripts/check_floorplan.tcl``); the next
       synthesis of the top in the project flow
     - text corrected; the top's cell count waits for its synthesis
   * - R35
     - The lane's whole sign-off run 48 misses setup at SS by 66.7 ps on 103
       outputs, every path starting at the egress read pointer. That one flop
       selects the head entry for all 591 output bits, so placement drives it
       through a two-level buffer tree whose second net has 97 loads spread
       over the whole egress. After routing the path is the register (67 ps),
       the tree (98 ps), a NAND whose input wire alone costs about 80 ps, an
       OA21 and the port buffer, against 355 ps. Runs 36 and 40 end on the
       same path.
     - serious
     - The read pointer has one copy for each 64-bit slice group of the
       beat, 10 in all, each reset and toggled exactly like the others and
       selecting only its own slice, and each kept as a flop of its own in
       synthesis. Every port of the lane is unchanged in every cycle
       (specification, sections 5.4 and 15).
     - Lane sign-off setup at SS; ``tb/cmp_lane_tb.sv``, all six tests
     - RTL changed; the lane and top benches pass and synthesis keeps the
       10 copies, but the lane has not yet been rebuilt to layout

The bench statuses come from ``signoff run --only bench`` on each level, where
every run passes. The floorplan statuses come from the placed lane and top
(runs 6 and 22 of the run table). Partition hold (R9) has been timed on the
routed decoder only (runs 18 and 32). Power and drop (R6) come from the whole
sign-off runs of the routed lane (run 33) and top (run 35).
