===================================================
The budget revision and the lane's close against it
===================================================

Runs 76 and later of the run table: the acceptance flow of the
specification (section 11.3). The flat timing before the revision is that of
the top's ECO result, the revision is made once from it, the lane is closed
against the revised set by its ECO, and the top is timed flat again.

1. Flat timing before the revision
==================================

``make FLAT_DIR=build/flat_run75 FLAT_THREADS=3 flat-timing flat-timing-shift``
on the top's ECO result (run 75) with the lane's ECO result (run 72) read
four times and the decoder's (run 61), one corner a session, 242 to 344 s a
session. The script's own tables::

    func SS   setup   -47.5 ps  tns   -278.0 ps    21 failing    hold  -26.6 ps  tns  -9296.0 ps    945 failing
    func FF   setup   +67.2 ps  tns      0.0 ps     0 failing    hold  -37.4 ps  tns -16945.6 ps   2068 failing
    shift SS  setup +5421.8 ps  tns      0.0 ps     0 failing    hold  +16.2 ps  tns      0.0 ps      0 failing
    shift FF  setup +5562.3 ps  tns      0.0 ps     0 failing    hold  +11.9 ps  tns      0.0 ps      0 failing

Worst hold path out of each lane at FF, functional mode::

    Instance   Way  Slack (ps)  Startpoint                                                   Endpoint
    u_lane0    out       -15.4  u_lane0/u_compress/u_egress/g_entry[0].stored[289]$_DFF_P_/QN u_lane_out0/u_buffer/g_copy[4].g_group.g_ring[0].entry[289]$_DFF_P_/D
    u_lane1    out        -7.5  u_lane1/u_compress/u_egress/g_entry[0].stored[358]$_DFF_P_/QN u_lane_out1/u_buffer/g_copy[5].g_group.g_ring[1].entry[358]$_DFF_P_/D
    u_lane2    out       -37.4  u_lane2/u_compress/u_egress/g_entry[0].stored[391]$_DFF_P_/QN u_lane_out2/u_buffer/g_copy[6].g_group.g_ring[1].entry[391]$_DFF_P_/D
    u_lane3    out       -16.4  u_lane3/u_compress/u_egress/g_entry[0].stored[391]$_DFF_P_/QN u_lane_out3/u_buffer/g_copy[6].g_group.g_ring[0].entry[391]$_DFF_P_/D

Every path into a lane meets hold (worst +16.2 ps, ``scan_in[7]`` into
``u_lane0``), and no path across a partition pin misses setup (worst +125.0
ps at SS). The setup misses are the top's own ``cw_ready`` paths of run 75.
The SS report gives hold only as the summary above. The budget table of this
run is ``runs/budget_table_run75.rst``, written by ``make budget-table``.

Against run 69 (the top before its ECO, ``runs/budget_revision.rst``) the
functional FF hold went from -44.9 ps on 2,134 endpoints to -37.4 ps on
2,068: the top's ECO leaves the hops between its stages and the lanes alone
(specification, section 11.3), so these misses wait for the lanes.

Why the top's own timing does not show them
-------------------------------------------

The sign-off command's timing of run 75 found hold misses on 4 endpoints
only, none on a lane's outputs. It times the top on the partitions' Liberty
views, which the flow writes with OpenSTA's ``write_timing_model``, and
that writes one delay table for each clocked output arc, taken from the
latest path. In the lane's fast view the arc from ``clk`` to
``out_data[391]`` is 284.4 ps falling at the smallest load; in the flat run
the same output falls 187.1 ps after the lane's clock pin. A lane output
therefore reaches the top's hold check about 97 ps later in the views than
in the layout, and the top's hold figures on the hops out of the lanes are
optimistic by that much. The top's hold repair, which works on the same
views, cannot see these paths either. Flat timing is the only check of
them, and this weakness is listed in ``signoff/pending``.

The path itself: the egress register of ``u_lane2`` is clocked at 306.9 ps
at FF, behind its clock gate and about 31 ps before the lane's mean of
338.3 ps, and ``u_lane2``'s clock pin is fed early (offset -10.9 ps at FF,
run 75). The output stage that captures it is clocked at 418.2 ps, against
the top's register mean of 367.1 ps at FF; 64 ps of data path then leave
-37.4 ps of hold slack.

2. The revision
===============

``python3 scripts/rebudget.py --setup build/flat_run75/ports_func_SS.tsv
--hold build/flat_run75/ports_func_FF.tsv --run 75`` wrote
``constraints/cmp_lane_budget.sdc`` and ``signoff/cmp_lane_budget.toml``::

    in_*         input  min     7 max   433
    in_ready     output min    31 max   466
    out_* data   output min   -82 max   326
    out_valid    output min   -33 max   555
    out_ready    input  min    33 max   394
    cfg_*        input  min    20 max   249
    rst_n        input  min    16 max   403
    scan_in      input  min    50 max   533
    scan_out     output min     0 max   533

The scan ports keep their first budgets (specification, section 11.3): they
carry data only in scan shift, and the functional window that a revision
gave ``scan_out`` in the trial of run 73 could not be met. Their flat
figures stand in the generated files as comments (``scan_out`` 702.4 ps at
SS, -29.4 ps at FF, with path slacks of +38.6 and +9.7 ps).

The data outputs' minimum of -82 ps comes from ``u_lane2`` (-61.5 ps); the
other lanes gave -34.3 to -37.7 ps.

3. Lane ECO against the revised set (run 76, stopped at global route)
=====================================================================

``make NUM_CORES=8 eco-cmp_lane`` with the revised files in place, and an
ECO script changed for the many cells that the revision asks for: the
clock tree's cells kept locked and every other cell free to move in
detailed placement, and a full global route in place of the incremental
one that had stalled in run 73.

- Repairs, on the source's extracted parasitics: shift-mode hold 948
  buffers; functional hold 4,740 buffers on the 591 data outputs, and 62
  more after the setup repair. Before routing, setup +40.0 ps at SS (the
  lane's aim) and hold +15.0 ps at FF; 64,274 cells, 7,629 added.
- The first attempt stopped in detailed placement (DPL-0033): registers
  that the setup repair had resized were locked with the clock tree and
  overlapped their neighbours. With resized cells left free, placement
  moved 2,796 cells (largest move 17.8 um) and raised the wire length by
  14%.
- The global route ended with 2,681 overflowed edges after 30 iterations
  (GRT-0116), every one of them in the band within 15 um of the lane's
  south edge, where its 1,146 data port pins and the new hold buffers lie.
  The run stopped there; no detailed route was started.

This is the second attempt at closing the lane against a revision with a
data-output minimum near -85 ps, after run 73. The revision was taken out
of the tree again, and the ECO script changes of this run with it; the
revised files are recorded above and ``scripts/rebudget.py`` writes them
again from the same pin files.

4. Where the output hold miss comes from
========================================

The worst path, ``u_lane2``'s egress register into ``u_lane_out2``'s ring
entry at FF (section 1), with the functional constraints' 5% early and
late derates on every delay:

- launch clock 306.9 ps, about 323 ps before the early derate: the
  register is behind its clock gate and clocked about 31 ps before the
  lane's mean of 338.3 ps, and ``u_lane2``'s pin is fed 10.9 ps early;
- capture clock 418.2 ps, about 398 ps before the late derate;
- the derates add about 36 ps to the skew, of which clock reconvergence
  pessimism removal gives back 13.8 ps (the common path ends at
  ``clk_trunk_4``), and the hold uncertainty adds 8 ps;
- 64 ps of data path, clock to pin, leave -37.4 ps.

The top's own clock groups on the same database
(``flow/vicosa_cmp/clock_report.tcl``, ``report_clock_groups`` on the
run-75 ECO database with its SPEF read for each corner) lie within -24.9 to
+20.1 ps of the register mean at FF and -24.7 to +16.6 ps at SS; the
``u_lane_out`` ring groups lie at -23.6 to +18.2 ps at FF. The tree is
balanced to its design; the miss comes from the lanes' gated egress
registers, from the derate on about 300 ps of clock path that the two ends
do not share, and from the stages being clocked with the rest of the top.
Taking it out at the top means clocking the output stages' ring gates
early on purpose, by about 40 ps at FF. The setup of the data paths from
the lanes into them leaves room for it (+262.5 ps at SS or more); the paths
from the top's own logic into those gates and registers have not been
looked at. It needs the top's tree built again.

5. A what-if on the top's ring gates
====================================

The balance step of the top's tree put one pad buffer in front of each of
the 80 ring gates of the output stages (``u_lane_out0`` to ``u_lane_out3``).
Flat timing at FF was run again on the same databases with a copy of
``scripts/flat_timing.tcl`` that sets the cell delay of those pads to 0 ps
(``set_assigned_delay``) after reading the constraints; their wires keep
their extracted parasitics. The copy is no stage of the flow::

    as run (run 75)                                hold  -37.4 ps  tns -16945.6 ps  2068 failing
    ring-gate pads at 0 ps                         hold  -12.8 ps  tns  -1148.4 ps   440 failing
    ring-gate pads and the pad before them at 0    hold  -16.3 ps  tns  -2201.2 ps   576 failing  (9 gates)
    ring-gate pads at 0, u_lane2 feed +13 ps       hold   -8.4 ps  tns   -856.6 ps   325 failing

With the ring-gate pads at 0 ps and ``u_lane2``'s feed buffer 13 ps slower
(the delay of one more buffer of the tree's type at FF), the worst path out
of each lane is +3.1, +11.0, -1.2 and +2.2 ps, and the remaining misses lie
inside the top: ``u_merge``'s ``pair_beat[1178]`` scan input (-8.4 ps, the
sign-off miss of run 75) and the head registers of ``u_lane_out2`` and
``u_lane_out3`` (-8.0 ps and less), which the top's hold repair can reach,
and ``scan_in[7]`` into ``u_lane0`` (-0.3 ps), whose input delay moves with
the register mean. Setup at FF stays positive (+86.2 ps); setup at SS was not
run in this form.

The top's ECO script therefore gets a clock hook
(``flow/vicosa_cmp/eco_clock.tcl``): it takes out the pad buffer in front of
each output-stage ring gate, and gives every partition whose latest register
comes more than 10 ps before the top's register mean at FF one more buffer
in front of its clock pin (``u_lane2`` and ``u_decoder`` on run 75), before
the ECO's slew and hold repairs and its full reroute. The lanes' first port
budgets stay in force until flat timing on that ECO result has been made.

A repairs-only copy of the top's ECO with that hook, from the routed top of
run 69 on the partitions' ECO views and stopped before placement (no stage
of the flow), chose the feeds of ``u_lane2`` (-12.1 ps at FF) and
``u_decoder`` (-15.6 ps), took out 80 ring-gate pads, and then read::

    partition offsets at FF    u_decoder +4.1, u_lane0 +13.6, u_lane1 +17.3, u_lane2 +8.0, u_lane3 +17.2 ps
    ring groups at FF          -44.4 to +9.7 ps from the register mean of 364.4 ps
    shift hold repair          5,083 endpoints, 2,336 hold buffers (run 75: 2,865 and 1,647)
    before the reroute         setup -45.6 ps at SS (tns -258.2 ps), hold -7.5 ps at FF, 99,134 cells

The top's ECO with the hook has not been run; it is the next top run, and
flat timing on its result decides the acceptance flow's next step. The
lanes now lie 13.6 to 17.3 ps after the top's mean at FF, over the 10 ps of
the specification (section 13.1) by up to 7.3 ps, since the earlier ring
groups pull the mean down.

6. The partitions' ECOs run again (runs 77 to 79)
=================================================

The lane's and the decoder's ECO results (runs 72 and 61) were made with
earlier ECO scripts, whose later changes only touch the top. Each ECO was
run again from the same routed database in a folder of its own, with the
thread count of its first run, and its final netlist, DEF and SPEF were
compared with those of the first run, leaving out the lines that give the
date and the program.

- Run 77, decoder, 4 threads, with the ECO script of commit 1a82213: detailed
  route 3,991 s, 0 violations, 42,434 cells, 19.9 GB peak. The netlist, DEF
  and SPEF are the same as run 61's. The ECO script was edited while this
  run went on, and OpenROAD reads its script as it goes: after the last step
  of the run had written its database, it read the edited file at a moved
  offset and stopped on a broken command. The final report was then made by
  the flow's own step from that database.
- Run 78, lane, 6 threads, with this commit's ECO script: detailed route
  6,217 s, 0 violations, 59,534 cells, 22.4 GB peak, setup -12.0 ps at SS.
  The netlist, DEF and SPEF are the same as run 72's, so run 72 was made at
  that count too, and ``make signoff`` now runs the lane's ECO with 6
  threads.
- Run 79, decoder, 4 threads, with this commit's ECO script: 1 h 16 min,
  19.9 GB peak. The netlist, DEF and SPEF are the same as run 61's.

The partitions' ECO stamps in the build folder were not written from these
runs, so ``make`` runs both ECOs again; by runs 78 and 79 they give the
results of runs 72 and 61. A ``make eco-cmp_decoder`` started by mistake in
the build folder was stopped after 32 minutes, before it had written a
result.

The stamps were written later from ``make``'s own hash of each ECO's inputs,
once the results in the build folder had been compared with those of runs 78
and 79: netlist and DEF are the same, and the SPEF differs only in its date
line.

7. The lane's setup by flavour swap (run 81)
============================================

The lane's last miss was setup at SS, -12.0 ps on 2 endpoints behind the
71-load select net of ``u_compress/u_select`` (run 72). Of the 13 cells on
that path after the launching register, 12 were LVT. ``make vt-cmp_lane``
runs ``flow/common/eco_vt.tcl`` on the ECO result: it gives LVT cells on
setup paths under 5 ps their SLVT twins, which share footprint and pins, so
the routing stays as it is and only the GDS is written again. That stage had
been tried once (runs 41 and 44) and left unused, because its GDS lacked M2
shapes of its database and failed lvs.

Four tries, with the flow of this commit's ``eco_vt.tcl`` at the end:

- a. With the old script, reading the ECO's filled database: 21 cells
  swapped, setup +10.0 ps. The path's pins come from the endpoint back to
  the clock port, so 8 of the 21 were clock buffers on the launch path, and
  the lane's mean clock arrival at SS moved from 264.9 to 259.8 ps and its FF
  hold from 11.9 to 6.9 ps. Its whole GDS, checked by
  ``signoff run --only routing,drc,lvs``, lacked 9 M2 shapes of the
  database (lvs fails ``gds/wires``). Its DEF, 40 MB against the ECO's 75 MB,
  held every routed wire re-encoded as connected paths: the session's
  ``extract_parasitics`` had rewritten the wires in its own order, and dropped
  patch shapes, before ``write_db``. The sign-off command's routing check
  gives the same cause in its note ("extract_parasitics drops them, so write
  the database and the DEF before it"). The flow's own final report writes
  its database before it extracts.
- b. Cells taken only after the launching register and off clock nets: 0
  swapped, since the pins were still read in the listed order and the
  registers' escaped names were not found.
- c. Stopped while running, once the parasitics fix below was found.
- d. This commit's script: the pins are read from the launch side, clock
  cells and registers are left alone, names with brackets are looked up in
  their escaped form, and the session reads the ECO's own SPEF instead of
  extracting. 13 cells swapped on the 2 paths, none for slew::

    [INFO FLW-0980] Round 1: 2 setup paths under 5 ps, 13 cells swapped.
    [INFO FLW-0940] 6_0_vt_func slow  setup     11.5 ps  tns        0.0 ps  hold     33.9 ps
    [INFO FLW-0940] 6_final  fast  setup    152.8 ps  tns        0.0 ps  hold      8.0 ps

  The DEF differs from the ECO's in the 13 component lines alone, and the
  clock tree is untouched (mean 264.9 ps at SS). The lane's views written
  from this database (LEF and Liberty at SS, TT and FF) are byte for byte
  those of the ECO result, since every swapped cell is on a path between two
  of the lane's registers.

The whole sign-off run of run 81 (``signoff run signoff/cmp_lane.toml``)
passed every group but slack, which failed only on the stale pending row of
the lane's setup miss; setup was +11.5 ps at SS and hold +2.3 ps. With that
row removed, the whole run was made again with ``--record``:

    SIGNOFF PASS cmp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +11.5 ps at SS on 35,370 timed endpoints, hold +2.3 ps, lvs 7 of
7, routing 6 of 6, and drc on 37 of the die's 182 windows. Its figures are in
``runs/signoff.csv``.

The lane's final result is therefore the flavour swap of its ECO result
(variant ``vt``). The Makefile names it (``final_variant_cmp_lane``), and the
top's views, its assembled GDS, flat timing, ``make handoff`` and the
sign-off configurations read it. The top's GDS step is now a stage of its
own (``gds-vicosa_cmp``), since the top's ECO database does not depend on
the partitions' layouts.

8. The top's ECO with the clock edits (run 80)
==============================================

Run 80 is the top's ECO of run 75 with the clock edits of
``flow/vicosa_cmp/eco_clock.tcl`` made first (section 5), on the same routed
base database (run 69) and the partitions' final views. The edits, as the
ECO logged them::

    [INFO FLW-0978] Feed of u_decoder  offset  -15.6 ps at fast, one buffer to add.
    [INFO FLW-0978] Feed of u_lane2    offset  -12.1 ps at fast, one buffer to add.
    [INFO FLW-0976] Ring gates of the output stages: 80 pad buffers taken out, 0 gates with none.

The three other partitions' feeds were left alone (+8.5, +12.2 and +12.1 ps
at FF). The incremental global route took the deleted pad buffers and nets
without complaint (3 s). Before the reroute the functional repair read::

    [INFO FLW-0940] 6_0_eco_func slow  setup    -45.6 ps  tns     -258.2 ps  hold      7.7 ps
    [INFO FLW-0940] 6_0_eco_func fast  setup     71.0 ps  tns        0.0 ps  hold     -7.5 ps
    [INFO FLW-0940] 6_0_eco_func cells 99134  buffers 36888  clock buffers 3694

with 2,336 hold buffers in shift mode (1,647 in run 75), since the ring
registers now capture earlier. The detailed route took 9,823 s and ended
with no violation; the whole ECO took 2 h 53 min with a peak of 33.9 GB
(32.4 GiB). The flow's final report::

    [INFO FLW-0940] 6_final  slow  setup    -45.1 ps  tns     -229.5 ps  hold      3.7 ps
    [INFO FLW-0940] 6_final  fast  setup     85.7 ps  tns        0.0 ps  hold     -7.7 ps

The lanes now land 6.0 to 14.5 ps after the top's register mean at FF
(``u_lane1`` +14.5, over the 10 ps of the specification, section 13.1), and
``u_decoder`` +2.8 ps.

The GDS was then assembled with the lane's swapped layout
(``make gds-vicosa_cmp``), and the lane's views were written again from
its swapped database; they are the same files.

The top's whole sign-off run on this result (``signoff run
signoff/vicosa_cmp.toml -j 8 --record``, 84 minutes)::

    SIGNOFF FAIL vicosa_cmp (not signed off): 26 passed; failed: levels; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The levels check found the passed whole runs of the lane (run 81) and the
decoder (run 61) on the layouts that the top's GDS holds, and failed only on
its stale pending row, which was removed; ``--only levels`` then passed
(SIGNOFF PARTIAL, 1 passed). The open groups: setup -43.5 ps at SS on 16
endpoints (``cw_ready`` into ``u_merge/u_buffer/head_flags`` and the
eighth copies' input stages), hold -7.7 ps at FF on 5 endpoints and -2.7 ps
at TT on one, in both modes, and 247 pins over the slew limit at SS (2 at TT,
1 at FF; worst 0.380 ns at ``input381/A``), against 174 in run 75. Among
the passing groups: drc on 318 of the die's 1,587 windows, lvs, routing, ir
(1.14% on VDD, 1.31% on VSS), power 198.7 mW at TT, clocks (port registers
within 27.6 ps of the mean at SS, clock slew 25.4 ps).

``make handoff`` was then run on these results and wrote its 27 files.

Flat timing (``make flat-timing flat-timing-shift`` with
``FLAT_DIR=build/flat_run80``, the lane of run 81 and the decoder of run
61), the script's own lines::

    func SS   setup   -43.5 ps  TNS  -215.0 ps  16 failing   hold    2.7 ps  0 failing
    func FF   setup   +84.8 ps                   0 failing   hold   -8.0 ps  21 failing, TNS -25.8 ps
    shift SS  setup +5420.8 ps                   0 failing   hold   14.5 ps  0 failing
    shift FF  setup +5561.1 ps                   0 failing   hold   11.9 ps  0 failing

No setup path across a partition pin misses (worst +114.0 ps, out of
``u_lane3``). At FF, 17 lane output pins still miss hold, by 1.8 ps at most
(``u_lane0`` out_data[297] and its neighbours into ``u_lane_out0``'s fifth
copy, and one of ``u_lane2``), against 2,068 endpoints and -37.4 ps in run
75; the other four misses are the top's own scan inputs behind lane port
nets (-8.0 ps on ``u_merge/pair_beat[1178]``). At SS no endpoint misses
hold, against 945 in run 75. The table of budgets against flat arrivals of
this run, written by ``scripts/budget_table.py``, is
``runs/budget_table_run80.rst``: at FF the lanes' data outputs see -20.9 to
-25.6 ps outside against the minimum of 0 ps (-34.3 to -61.5 ps in run 75),
and their path slack is -1.8 to +7.7 ps.

The acceptance's last step, flat timing with no violation through any lane
port, is therefore missed by 1.8 ps on 17 pins. No budget revision was
applied: the two revisions tried (runs 73 and 76) asked the lane for
thousands of hold buffers at its south edge, and the skew was taken out at
the top instead. A revision from run 80 would ask the lanes' data outputs
for some 2 ps more at FF, which is the next step.

9. Repairs for the top's next ECO (runs 82 to 85, repairs only)
===============================================================

Run 80 leaves three classes of miss at the top: setup at SS on the
``cw_ready`` and ``rb_data`` paths, hold at FF on scan inputs behind lane
port nets, and slew. Each was traced to its cause on run 75's sign-off
parasitics and on the ECO's own log, and each fix was tried in a copy of the
ECO that stops before placement, from the same base database (runs 82 to 85,
``FLOW_VARIANT`` of their own).

- Setup. The 13 setup misses at SS of run 75 all end on registers in the
  eighth copies of ``u_merge``'s and ``u_read``'s input stages and on
  ``u_merge/u_buffer/head_flags``, whose own launched paths have 274 to 726
  ps to spare, with hold into them of 41 to 62 ps at SS and 16 to 26 ps at
  FF (an sta session on the sign-off command's database and parasitics of
  run 75). ``eco_clock.tcl`` now gives such a register a chain of one to
  three tree buffers in front of its clock pin, where its launched paths
  keep twice the added delay (run 82: 14 registers, 24 buffers). With these
  registers later, the worst path became the output stages' ring gate
  enables behind ``u_lane_out3/lane_ready`` (-39.2 ps), whose gates the ring
  pad removal had clocked earlier, and an ``AO21x1`` drives the enable with a
  153 ps slew there. The setup repair, left out since run 74 made the
  ``cw_ready`` path worse, was therefore switched on again: it reached
  +10.1 ps at SS before the reroute (run 83).
- Hold. The hold repair holds every lane port net untouchable, and a top
  scan input that follows an ingress register whose output also drives a
  lane pin sits on such a net: ``u_merge/pair_beat[1178]`` kept -7.5 ps at
  FF through every round. ``eco_repairs.tcl`` puts each such top pin that is
  short of the repair's margin behind a buffer of its own and repairs again.
  Run 82's version found none, because the database escapes the brackets of
  flattened names and the timer does not; with that fixed, 4 pins were
  split in shift mode and the hold at FF came to +0.4 ps (run 84).
- Slew. Under the functional constraints ``scan_en`` is a constant and its
  nets get no slew, so the scan enable trees were never repaired: the slew
  repair now also runs in shift mode (132 nets in run 82) and once more after
  the last hold repair (36 nets).

Run 85 is the same with the repairs wired through hooks of the ECO script
(``eco_shift_repairs``, ``eco_after_hold``, ``eco_final_repairs``, which do
nothing at the partitions), the form that this commit's ``make
eco-vicosa_cmp`` runs::

    [INFO FLW-0987] Late capture registers: 14, clock buffers added: 24.
    [INFO FLW-0959] Top pins on lane port nets put behind a buffer for hold: 4.
    [INFO FLW-0940] 6_0_eco_func slow  setup     10.1 ps  tns        0.0 ps  hold     15.3 ps
    [INFO FLW-0940] 6_0_eco_func fast  setup     97.9 ps  tns        0.0 ps  hold      0.4 ps
    [INFO FLW-0940] 6_0_eco_func cells 99347  buffers 37100  clock buffers 3694

These are figures before the reroute; the whole ECO with them, 3 hours by
run 80, has not been run. The late capture registers and the hold split are
measured here on the top's views only, and their flat timing has not been
made.

10. The revision from run 80 (runs 87, 88a and 88b)
===================================================

``python3 scripts/rebudget.py --setup build/flat_run80/ports_func_SS.tsv
--hold build/flat_run80/ports_func_FF.tsv --run 80`` wrote
``constraints/cmp_lane_budget.sdc`` and ``signoff/cmp_lane_budget.toml``
from the flat timing of run 80 (section 8), the "before" result of the
acceptance::

    in_*         input  min    -5 max   441
    in_ready     output min    44 max   473
    out_* data   output min   -46 max   340
    out_valid    output min   -32 max   574
    out_ready    input  min    33 max   394
    cfg_*        input  min    15 max   253
    rst_n        input  min    15 max   409
    scan_in      input  min    50 max   533
    scan_out     output min     0 max   533

Against the revision of section 2 (from run 75) the data outputs' minimum
rose from -82 to -46 ps, with the top's clock edits. The data inputs' minimum
fell from +7 to -5 ps: the smallest FF figure is ``u_lane2/in_data[24]`` at
15.1 ps, against the first budget of 50 ps.

Timed alone at FF in an sta session on the lane of run 81, with its
parasitics and both files read:

- 217 of the 512 ``out_data`` pins and the 7 ``out_bytes`` pins miss hold,
  worst -7.7 ps (``out_data[348]``, from an egress register clocked 9.9 ps
  before the reference register), 787 ps short in all; every data output
  lies below 15 ps.
- 223 input pins lie below 15 ps, one of them below 0 (``in_data``, -2.7 ps).
- At SS every group keeps positive setup slack; the smallest is
  ``out_valid``, +127.6 ps against its 574 ps outside.

Three copies of the lane's ECO script, run from the lane's base database
with the revised files and stopped before detailed routing
(``FLOW_VARIANT`` of their own):

=====  =====================================  ============  ============  ============
Run    Hold margin                            Func hold     Cells added   Incremental
                                              buffers                     global route
=====  =====================================  ============  ============  ============
87     15 ps on every path (the ECO's own)    2,529         5,418         not run
88a    15 ps on every path                    2,529         5,418         156 s
88b    15 ps inside, 10 ps on port paths      1,698         4,609         3 s
=====  =====================================  ============  ============  ============

All three end at +40.0 ps setup at SS before the reroute, the lane's aim.
The ECO of run 72 added 2,889 cells, 62 of them functional hold buffers.
In run 88b the hold buffers on the chain from each data output back to its
driving gate are 1 on 310 outputs and 2 on 174, and the input trees gained
197; the south band within 10 um of the edge holds 2,771 of the lane's 4,998
hold buffers, against 2,001 in the ECO of run 72.

Run 88b's split is what the ECO now does where ECO_PORT_HOLD_MARGIN is set
(the lane with revised budgets): the revision's minimums already hold its
20 ps margin, and the port paths need only the reroute's loss (up to 4 ps)
and the reference register's shift (up to 5 ps).

11. The top's ECO with the repairs of run 85 (run 86)
=====================================================

``make NUM_CORES=10 eco-vicosa_cmp gds-vicosa_cmp`` with the ECO scripts of
commit b6d7909, on the lane of run 81 and the decoder of run 61. The repairs
before the reroute gave the figures of run 85 (section 9) line for line: 14
late capture registers with 24 clock buffers, 4 top pins split off lane port
nets, +10.1 ps setup at SS and +0.4 ps hold at FF, 99,347 cells. Detailed
route 10,611 s with 0 violations; the whole ECO took 3 h 10 min, with a
peak of 34.1 GB. The flow's final report: setup -9.4 ps at SS (-16.6 ps in
all), hold -6.5 ps at FF.

The lane's ECO of run 89 (section 12) ran beside it from its second hour,
at 4 threads. The two together used up to 6 GB of swap, with no paging
seen in ``vmstat`` once the cold pages had gone out, and a script of the
run stood ready to end the lane's router at 9 GB.

The sign-off command's timing groups on this result (``signoff run
signoff/vicosa_cmp.toml --only slack,electrical,clocks``, so no sign-off):

- slack: setup -9.4 ps at SS on 3 of 56,463 endpoints (16.9 ps in all),
  ``u_lane_out3/lane_ready`` into the enables of the output stage's ring
  gates (``g_copy[0]``), where run 80 had -43.5 ps on 16 (the ``cw_ready``
  and ``rb_data`` captures, now clocked later). Hold -6.5 ps at FF on 3
  endpoints and -3.5 ps at TT on 1, in both modes: ``u_lane3/scan_out[6]``
  into the scan input of ``u_lane_out3``'s ``head_group_n[503]``, a lane port
  net that the top's hold repair leaves to the lanes (their ``scan_out``
  keeps its first minimum of 0 ps), read on the lane's view, whose arc
  is the latest path's (``signoff/pending``, row ``view_hold``).
- electrical: 41 pins over the slew limit at SS (247 in run 80), 3 at TT
  and 1 at FF, worst 0.369 ns at ``input381/A``: input buffers far from
  their pins, output buffers driving their pins, the scan enables of
  ``u_merge/pair_beat[837:846]`` and stage registers' outputs on strip hops.
- clocks: fails. Port register skew is 84.3 ps at SS against at most 44.4 ps
  on 5 of the 3,364 port registers, and 55.5 ps at TT on 1; the worst is
  ``u_merge/u_buffer/head_flags``, which captures ``cw_ready`` and took
  three tree buffers as a late capture register. The late capture edit
  bounds the added delay by the register's launched paths only, not by the
  port-register bound of the specification, so the registers that capture a
  port need another fix for their setup paths. The rest of the group passes.

The three groups took 37 minutes at 6 cores. The other groups of the
sign-off run were not run on this result, since the top is to be timed again
on the lane's views once the lane is closed against its revised budgets
(section 12), and the clocks failure above needs another ECO of the top.

12. Lane ECO against the revision from run 80 (run 89, stopped)
===============================================================

The ECO of the lane's base database with the revised files of section 10
and the ECO script of this commit (run 88b's port-path margin of 10 ps),
run outside ``make`` through the flow's own targets at 4 threads, beside
the top's ECO of run 86 (section 11) for its first two hours. The repairs
gave run 88b's figures again: 948 shift-mode hold buffers, 1,698 functional
ones, +40.0 ps setup at SS and +10.0 ps hold at FF before routing, 61,254
cells (4,609 added); the incremental global route took 4 s.

Detailed routing, with every signal wire destroyed and routed again from the
guides, went much slower than in run 72, the lane's last ECO (2,889 cells
added, 0 violations after 8 iterations, 91 minutes at 6 threads):

=========  ============  ==========  ========
Iteration  Violations    Wall time   Peak (GB)
=========  ============  ==========  ========
0          27,150        00:34:12    18.8
1          6,640         00:49:26    20.6
2          5,596         00:36:53    20.6
3          1,816         00:21:19    20.6
4          1,320         00:05:42    20.6
5          1,149         00:03:54    20.6
6          1,083         00:03:14    20.6
7          1,061         00:03:54    20.6
8          1,000         00:04:02    20.6
9          990           00:05:16    20.6
10         680           00:05:24    20.6
11         568           00:06:08    20.6
12         537           00:04:46    20.6
13         425           00:06:05    20.6
14         390           00:05:21    20.6
15         367           00:06:41    20.6
16         349           00:07:27    20.6
17         1,148         00:07:03    20.6
=========  ============  ==========  ========

It was stopped after its iteration 17, about 3 h 45 min into the router,
since it could not end in the time left for the run. No database was
written. The violations had fallen by 30 to 300 an iteration down to 349, in
iterations of 3 to 8 minutes, and rose to 1,148 in the last one. In
iteration 5 they were spread over M2 to M6, shorts and end-of-line keep-outs
the most; where they lie was not read, since the router writes its marker
file only at its end. This is the third attempt at closing the lane against
a revised set (runs 73 and 76 stopped in global route), and the first to
reach detailed routing. The next attempt is the same run alone on the
machine at 8 threads, with the time the router needs, and the marker file
read if it ends with violations.

The revised files are not in the tree, so ``make`` builds the lane to its
first budgets; ``python3 scripts/rebudget.py --setup
build/flat_run80/ports_func_SS.tsv --hold build/flat_run80/ports_func_FF.tsv
--run 80`` writes them again. The ECO script's port-path margin and the
flavour swap's reading of the revised constraints act only where those
files exist (``ECO_BUDGET_SDC``), so without them the lane's ECO and
flavour swap take the same steps as in runs 72 and 81; they have not been
run again to show it.

13. Lane ECO against the revision, new cells off the south band (runs 90, 90b and 90c, stopped)
===============================================================================================

The placement that run 89's router could not finish was read first
(``openroad`` on run 88b's database after its global route, cell area per
5 um band from the core's south edge, where all the lane's pins are): the
base's own ECO result (run 72) already fills 83% of the first 5 um and 75%
of the next 5 um, and the revision's hold buffers, placed by their port
pins, took those bands to 91% and 83%; from 20 um north the rows stay at
41% to 62%.

Three attempts, each at 5 threads beside the top's work:

- Run 90: the ECO script mirrors every new cell that lies within
  ``ECO_SOUTH_BAND`` (10 um) of the south edge to twice its depth north of
  the band before legalisation, port buffers excepted. 3,216 new cells
  moved; the repairs were those of run 89 (61,254 cells). The incremental
  global route then ran for 20 minutes on one thread, in FastRoute's maze
  routing of the changed nets around the kept ones (a stack read with
  ``gdb``), and the run was stopped there.
- Run 90b: with ``ECO_FULL_GLOBAL_ROUTE``, every net routed globally again
  after the placement, as the lane's own route stage does (28 s on the base
  database). The old detailed wires were still in the database at that
  point and counted as blockages: the router found 234,158 M2 resources
  against the base's 530,768 and overflowed for 30 extra iterations. This
  was an error in the script, and the run was stopped.
- Run 90c: the signal wires destroyed ahead of the full global route. The
  resources then equalled the base's (530,856 on M2), but the overflow
  stayed at about 32,500 over about 7,300 global-route cells from the fifth
  to the 25th extra iteration of each round (congestion reports every five
  iterations), in the rows 3 to 19 um from the south edge between x = 58
  and 84 um, where the moved buffers' nets now cross the pin rows; the
  base's route had none after 3 extra iterations. It was stopped after 75
  extra iterations (55 minutes in global route).

Moving the buffers out of the pin rows relieves the cells' density there,
which stopped run 89's detailed route, but moves each buffer up to 30 um
from its port pin and its driver, and its two nets then cross the same pin
rows, which the global router cannot fit. Neither setting is used by any level (``flow/common/eco.mk``).

14. The top's third ECO: port-register bound, setup aim 30 ps, scan hops (runs 91a and 91)
==========================================================================================

The top's ECO scripts of this commit, on the lane of run 81 and the decoder
of run 61, with four changes against run 86, each from a miss of section 11:

- The late capture edit (``flow/vicosa_cmp/eco_clock.tcl``) now counts a
  port register's room under the sign-off bound on port registers (5% of
  the period, 44.4 ps, from the mean register arrival) at each loaded
  corner, at 26 ps a buffer at SS and 16 ps at FF (what ``head_flags`` took
  once routed in run 86), less a 5 ps guard. All 14 late capture registers
  are port registers; ``head_flags`` stood +6.6 ps from the mean at SS and
  -6.5 ps at FF before the edit; each register had room for one buffer
  (``take_entry[2]`` for two, and it needed one), 14 buffers in all, where
  run 86 gave 24.
- The setup repair aims 30 ps above zero (``ECO_SETUP_MARGIN``), since the
  reroute of run 86 took 19.5 ps from its pre-route +10.1 ps.
- The lanes' ``scan_out`` nets leave the set of lane port nets that the
  top's hold repair leaves alone (``flow/vicosa_cmp/eco_repairs.tcl``):
  4,663 nets and 4,680 pins stay alone, where run 86 left 4,695 and 4,712.
- The top's last slew repairs aim 25% under the limit, where the ECO's first
  keeps 15%; the shift-mode repair then put 975 buffers on 658 nets.

A repairs-only copy with a 15 ps guard and 21 and 13 ps a buffer (run 91a,
4 threads) chose the same 14 buffers, and the full run repeated its figures
line for line: setup -38.6 ps at SS (-140.3 ps in all), the
eight worst endpoints all on ``cw_ready`` paths into ``u_merge/u_buffer`` (``head_flags``, then the
eighth copy's head gate enable, ``take_push``, ``take_entry`` and ``held``
registers, -38.6 to -8.1 ps); hold +0.4 ps at FF; 100,197 cells. The late
capture registers then stood at most +37.2 ps from the mean at SS
(``head_flags``; placement estimates of the new clock nets) and +23.3 ps
at FF.

The path into ``head_flags`` runs from the ``cw_ready`` pin at x = 328 um
west to the merge buffer's control logic at x = 77 um and back east to the
register at x = 279 um (positions read from the top's routed base): about
450 um of the path's wire is the control logic's place, 250 um west of the
pin, which only the top's placement can change.

The full ECO (run 91, ``make NUM_CORES=10 eco-vicosa_cmp``, beside the
lane's runs 90c and 92 at 5 threads, with up to 7.5 GB of swap and no
paging seen in ``vmstat``) routed with 0 violations in 10,080 s; the ECO
step took 3 h 6 min at a peak of 32.5 GB, and 3 h 17 min with the final
report. The flow's final report: setup -25.7 ps at SS (-62.9 ps in all) on
``cw_ready`` into ``head_flags`` (-25.7), the eighth copy's head gate enable
(-17.2) and ``take_push`` (-3.0), ``rb_data[449]`` into its capture register
(-11.4) and ``u_lane_out3/lane_ready`` into a ring gate enable (-2.3); hold
-6.6 ps at FF on ``u_lane3/scan_out[6]`` into the scan input of
``u_lane_out3``'s ``head_group_n[503]``, the hop that run 86 missed too, and
-1.4 ps inside ``u_lane_in0``. The scan hop was above the repair's 8 ps
reporting line in the repairs-only run, so the reroute took more than 14 ps
from it; why was not traced.

The sign-off command's slack, electrical and clocks groups on this result,
with the lane views that the ECO read (``signoff run signoff/vicosa_cmp.toml
-D lane_variant=vt --only slack,electrical,clocks -j 10``, so no sign-off;
about 31 minutes):

- clocks: passes. The port registers lie at most 37.4 ps from the mean
  clock arrival at SS (``head_flags``), 23.0 ps at TT and 24.8 ps at FF,
  against 44.4 ps; run 86 had 84.3 ps.
- slack: setup -25.6 ps at SS on 8 of 56,463 endpoints (61.9 ps in all):
  ``cw_ready`` into ``head_flags`` (-25.6 ps), into the eighth copy's head
  gate enable (-17.0 ps) and into ``take_push`` (-2.8 ps), ``rb_data[449]``
  into its capture register (-11.2 ps), and ``u_lane_out3/lane_ready`` into a
  ring gate enable (-2.3 ps). Hold -6.6 ps at FF on 2 endpoints and -3.7 ps
  at TT on 1, in both modes, on the ``u_lane3/scan_out[6]`` hop as in run 86.
- electrical: 38 pins over the slew limit at SS (41 in run 86), 3 at TT and
  2 at FF, worst 0.385 ns at ``load_slew21489/A`` and at the output of
  ``u_lane_in3``'s ``head_group_n[149]`` on a strip hop; the rest are input
  buffers of ``rb_data`` far from their pins (``input680/A`` 0.346 ns at
  TT), as in run 86. The 25% aim of the last repairs did not keep the
  reroute's drift on these long nets under the limit.

The bound moved the miss from the port registers' clock to the setup of
the ``cw_ready`` and ``rb_data`` paths, whose cause is placement: the merge
buffer's control logic 250 um from ``cw_ready``, and the ``rb_data`` input
buffers up to 190 um from their pins. This is the third attempt on that
class (run 80: no late capture, -43.5 ps; run 86: late capture without
bound, port skew 84.3 ps; run 91: bounded, -25.6 ps), and it stays a
listed miss: the next fix is a placement constraint that puts the
``cw_ready`` control cone and the ``rb`` port registers by their pins, in a
rebuild of the top from placement.

15. The revision as a stage of its own on the lane's final result (run 92)
==========================================================================

Timed alone on run 81's database with the revised constraints (``sta`` with
the slow and fast corners loaded, as in the ECO session), 252 data outputs
stay under the 10 ps port margin, worst -8.5 ps, and one input (-1.8 ps).
The same count came out of the ECO session itself on that database, taken
just before its port repair (a copy of the script that stops there). The
repair then found 586 endpoints under its margin and put in 1,482 hold
buffers; why it counts more endpoints than the paths that miss was not
traced.

``flow/common/eco.tcl`` on the flavour swap's result (variant ``rev``,
``ECO_SOURCE`` the ``vt`` results, revised constraints, port paths to 10 ps,
setup repair left out), at 5 threads beside the top's ECO of run 91 and
through the flow's own targets: 88 shift-mode hold buffers and 1,504
functional ones, 1,602 cells added (61,136), setup +11.5 ps at SS and hold
+10.0 ps at FF before the reroute, incremental global route 1 s. Detailed
routing, against runs 72 and 89:

=========  ==============  ==============  ==============
Iteration  Run 72          Run 89          Run 92
=========  ==============  ==============  ==============
0          23,423          27,150          24,391
1          3,849           6,640           4,708
2          3,062           5,596           3,590
3          167             1,816           583
4          19              1,320           309
7          0               1,061           250
12         .               537             65
17         .               1,148           2
18         .               .               1
=========  ==============  ==============  ==============

From its 18th iteration on the router held one M2 short, in iterations of
about one to four minutes, and it was still iterating (its 46th) when this
record was written; the run had to end with the session, so it has no
database. The route of the revision's placement from the final result comes
within one violation of a clean route where the two attempts from the base
database did not come near; the next run is the same stage, with the marker
file read once the router ends.

``make rev-cmp_lane`` is the stage (``flow/common/eco.mk``), and the lane's
final variant is ``rev`` while the revised files are in the tree: its views,
the top's sign-off configuration and ``scripts/signoff_all.sh`` read it. The
first ECO and the flavour swap read the first budgets again, as in runs 72
and 81.

16. The revision stage again, with the router's markers routed once more (run 93)
===============================================================================

``make NUM_CORES=6 rev-cmp_lane`` with the ECO script of commit f12085b
(its placement hook, added while the run went on, does nothing at the
lane), at 6 threads beside the top's runs, with two changes against run 92: the first detailed route ends at iteration
24 (``DETAILED_ROUTE_END_ITERATION``), and the nets named by any marker left
after it lose their wires and are routed once more
(``drc_marker_nets``, FLW-0975).

The repairs repeated run 92 line for line (88 shift-mode and 1,504
functional hold buffers, 61,136 cells), and so did the first route at 6
threads against run 92's 5: 24,391 violations after iteration 0, 4,708,
3,590, ..., 2 at iteration 16 and 1 from iteration 17 to 24, the M2 short
between ``net11108`` and ``net11779`` at (58.39, 2.07) um. Both nets lie in
the south pin row: ``net11108`` joins the hold buffers ``hold11117``
(x = 60.2 um) and ``hold9249`` (x = 42.7 um) along the row at y = 1.89 um,
and ``net11779`` drives the output buffer ``output1025`` at x = 58.4 um from
``hold11788``, 3 um north of it; fifteen output buffers stand within 2 um of
the marker. Routed once more, with the two nets' wires destroyed, the router
ran its whole passes again (29 violations after the new iteration 0) and
came back to the same short, reported twice, by iteration 17 of the second
route; the stage ended there with 2 markers on the one short. Detailed
routing took 10,799 s in all, the stage 3 h 3 min at a peak of 22.8 GB.

The flow's final report reads the flavour swap's SDC, the first budgets,
where the revision's hold buffers on the data outputs cost setup (-77.9 ps
at SS on ``out_data[148]`` against 533 ps outside); against the revised
budgets (340 ps outside) the sign-off command's slack group passes.

The whole sign-off run on this result (``signoff run signoff/cmp_lane.toml
-j 4 --record``, 21 minutes)::

    SIGNOFF FAIL cmp_lane (not signed off): 26 passed; failed: routing, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +8.7 ps at SS on 35,370 timed endpoints and hold +8.0 ps against
the revised budgets, drc passing on 37 of the die's 182 windows, and the one short
failing both routing (``rules/Short/M2`` and ``shorts``: ``net11108`` and
``net11779`` at 58.419, 2.079 um) and lvs. Its figures are in
``runs/signoff.csv`` (cell area 8,409.7 um2, 29.10 mW). The short stands in
``signoff/pending`` (rows ``cmp_lane:routing`` and ``cmp_lane:lvs``). Its
cause is the placement of the revision's hold buffers in the pin row, which
the router could not resolve in 25 passes and again in a second route; the
next attempt moves the cells on the marker's nets before routing those nets
again, which this stage does not do yet.

The lane's views were written again from this result in a folder of their
own (``make view-cmp_lane TOP_VIEWS=build/topflow/views_rev
TOP_STAMPS=build/topflow/stamps_rev``), since the top's ECO of run 94 was
then reading the view folder, and copied to it when that run ended.
