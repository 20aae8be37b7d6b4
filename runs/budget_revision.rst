=====================================================
Flat timing before the budget revision, and the ECOs
=====================================================

Runs 73 to 75 of the run table, and the flat timing that they start from.
The levels timed flat are the top of run 69 (base views, no ECO), the lane's
ECO result of run 72 and the decoder's ECO result of run 61.

1. Flat timing before the revision
==================================

``make flat-timing flat-timing-shift`` (``scripts/flat_timing.tcl`` in
``sta``, two threads a session) read the final netlists and SPEF of all six
instances. The two SS sessions read the top's files before the final stage
wrote them again with the same content (the top's ``final`` stamp had gone
stale when the lane's ECO GDS changed); the two FF sessions that overlapped
that write failed on a SPEF syntax error and were run again after it. The
script's own lines::

    func SS   setup   -50.9 ps  tns   -267.0 ps  18 failing    hold  -29.3 ps  tns  -9343.2 ps    973 failing
    func FF   setup   +64.3 ps  tns      0.0 ps   0 failing    hold  -44.9 ps  tns -17764.3 ps  2,134 failing
    shift SS  setup +5418.8 ps                                  hold  -41.9 ps  tns    -41.9 ps      1 failing
    shift FF  setup +5558.8 ps                                  hold  -21.0 ps  tns    -27.0 ps      2 failing

Setup misses only inside the top, on the strip wires from the ``cw_ready``
and ``rb_data`` pins (section 4). Every path across a partition pin meets
setup at SS, the worst by 114.4 ps (``u_lane3`` ``out_valid`` into the
``u_lane_out3`` head gate), against -390.5 ps in run 35.

Hold misses at FF are the lanes' data outputs into the ``u_lane_out``
stages, worst on ``u_lane2``::

    u_lane0  out  -15.0  u_lane0/u_compress/u_egress/g_entry[0].stored[391]  ->  u_lane_out0/.../entry[391]
    u_lane1  out   -7.2  u_lane1/u_compress/u_egress/g_entry[0].stored[228]  ->  u_lane_out1/.../entry[228]
    u_lane2  out  -44.9  u_lane2/u_compress/u_egress/g_entry[0].stored[391]  ->  u_lane_out2/.../entry[391]
    u_lane3  out  -15.4  u_lane3/u_compress/u_egress/g_entry[0].stored[391]  ->  u_lane_out3/.../entry[391]

These hops are the lanes' to pad (specification, section 11.3): the top's
hold repair leaves them alone, and the lanes were built to a minimum outside
time of 0 ps on their outputs, while flat timing gives -34.4 to -67.8 ps.
``u_lane2`` is the lane whose registers the top clocks earliest (offset
-23.6 ps at SS, run 69), which accounts for most of its extra 30 ps. Inside
each lane, hold is 3.9 ps worse flat than alone (11.9 against 8.0 ps). The
shift-mode hold misses are ``rst_n`` into ``u_reset``'s core synchronizer
(-41.9 ps at SS), inside the top.

The budget table of this result, written by ``make budget-table``, is
``runs/budget_table_run69.rst``.

2. A trial revision, not applied
================================

``python3 scripts/rebudget.py --run "69 (top), 72 (lane) and 61 (decoder)"``
wrote ``constraints/cmp_lane_budget.sdc`` and ``signoff/cmp_lane_budget.toml``
from the SS and FF pin files: per port group, the largest SS outside time of
the four lane instances plus 30 ps, and the smallest FF figure less 20 ps::

    in_*         input  min     7 max   454
    in_ready     output min    30 max   481
    out_* data   output min   -88 max   331
    out_valid    output min   -32 max   573
    out_ready    input  min    33 max   377
    cfg_*        input  min    19 max   251
    rst_n        input  min    16 max   422
    scan_in      input  min   -19 max   557
    scan_out     output min   -49 max   733

The data outputs' minimum of -88 ps asks every lane for 88 ps of outside
hold margin on its 591 data outputs at FF, set by ``u_lane2`` alone; the
other three lanes would have asked for 54 to 57 ps. The ``scan_out``
maximum of 733 ps comes from the top's scan wires between the partitions,
which run 69 left with slews up to 0.43 ns (the 1,029 slew misses at SS).

The lane's ECO against these budgets was started (run 73, section 3), and
the budgets were then taken out of the tree again: the ``scan_out`` window
that they leave the lane cannot be met, and its outside figures come from a
top whose slew the top's ECO repairs. The revision is therefore made once,
from flat timing on the top's ECO result, and this one is recorded as a
trial. Its files are not committed; ``scripts/rebudget.py`` writes them
again from the same pin files.

3. Lane ECO against the trial budgets (run 73, stopped)
=======================================================

``make NUM_CORES=5 eco-cmp_lane`` with the trial budgets. Hold repair put
5,101 buffers on the data outputs in functional mode (603 endpoints), and
the ECO added 8,002 cells in all. Before the reroute the flow read setup
+7.3 ps at SS, short of its 40 ps aim, and hold -8.5 ps at FF. Detailed
placement of the new cells, with the others locked, raised the wire length
by 23%, and the incremental global route then ran for over 65 minutes on
one thread (2 s in run 72), so the run was stopped before detailed routing.

A repairs-only copy of the ECO with the hold buffers ``HB1xp67`` to
``HB4xp67`` allowed (the platform's list bars every ``*xp*`` cell) put 2,358
hold buffers on the outputs instead and ended with 60,736 cells, setup +8.4
ps at SS on ``scan_out[7]`` and hold -20.8 ps at FF on ``scan_out[1]``: the
``scan_out`` group's window, an output at most 146.6 ps after the lane's
mean register clock at SS (required 411.4 ps against a mean of 264.8 ps)
and at least 46.1 ps after it at FF (205.0 against 158.9 ps), 61 ps with
the ECO's hold margin, is narrower than the path's own spread between the
corners. That copy is no stage of the flow.

4. Top ECO (runs 74 and 75)
===========================

``make NUM_CORES=10 eco-vicosa_cmp`` runs ``flow/common/eco.tcl`` on the
routed top of run 69 with the partitions' ECO views (lane run 72, decoder
run 61). Before it, ``make`` ran the top's final stage again, since the
lane's ECO GDS that it merges had changed since run 69 (11 minutes, no
change to the database).

The first attempt (run 74) read setup -3,793 ps at both corners after the
shift-mode hold repair, on ``rst_n`` into ``u_reset``'s core synchronizer,
and was stopped as detailed routing began. The ECO reads the functional
constraints, the shift constraints and the functional ones again in one
session, and SDC commands add up: the shift input delay of 4000 ps on
``rst_n``, which the functional constraints do not replace, met the
functional ``set_max_delay`` from that port, and in the other direction the
functional ``set_false_path -hold`` from ``rst_n`` had hidden that port's
shift hold, the -39.8 ps of sign-off. An input delay with a reference pin
can't be removed in the session (the sign-off command's SDC helper refuses
it, since OpenSTA crashes later), so ``flow/vicosa_cmp/eco_modes.tcl`` now
removes the functional exceptions from ``rst_n`` and ``presetn`` ahead of
the shift constraints and sets their input delays to 0 on the same clock
after the functional constraints are read again. ``eco.tcl`` calls the two
hooks, which do nothing at the other levels. With them shift mode read
setup +5,419.6 ps.

The second attempt reached the end of the repairs with setup -62.9 ps at
SS, worse than the -50.7 ps that the slew repair had left, and was stopped
too. A repairs-only copy that reported the worst paths after each step
showed the setup repair as the cause: it touched the ``cw_ready`` nets
(sizing and Vt swaps on the path into ``u_merge/u_buffer/head_flags``), and
a net that the repair touches is timed on placement estimates instead of
the extracted SPEF, which gave the input's two wire buffers and the
``OA211`` driving the flag 45 ps more wire delay. The rb_data paths into
``u_read/u_input`` (-38.0 ps) it did repair. The top's ECO therefore leaves
setup alone (``ECO_SKIP_SETUP=1`` in ``flow/vicosa_cmp/late.mk``).

Run 75 is that ECO. The slew repair (15% margin) found 927 violations and
inserted 1,043 buffers in 763 nets and resized 443 cells; the shift-mode
hold repair found 2,865 endpoints under its 15 ps aim and inserted 1,647
buffers, and the functional one left 31 endpoints that it could not
repair within the aim. Every signal wire was destroyed and routed again
from the guides: the router's passes left 49,981, 7,890 and 5,704
violations, then 971, and none after the seventh, in 3 h 21 min. The whole
stage took 3 h 30 min with a peak of 34.3 GB (``/usr/bin/time``). The
flow's final report::

    6_0_eco_func slow  setup    -50.7 ps  tns     -171.0 ps  hold      7.7 ps
    6_0_eco_func fast  setup     65.7 ps  tns        0.0 ps  hold     -7.5 ps
    6_final  slow  setup    -43.7 ps  tns     -142.2 ps  hold      7.4 ps
    6_final  fast  setup     70.7 ps  tns        0.0 ps  hold     -8.1 ps
    6_final  slow  clock mean  590.3 ps  min  564.3  max  613.5  spread   49.2  sinks 26456
    6_final  cells 93869  buffers 31623  clock buffers 3694

and the partitions' register offsets against the top's register mean,
from ``flow/vicosa_cmp/clock_report.tcl``: at SS ``u_decoder`` -7.0,
``u_lane0`` -11.7, ``u_lane1`` +11.5, ``u_lane2`` -21.0 and ``u_lane3``
-13.7 ps; at FF -13.3, +8.4, +12.3, -10.9 and +4.0 ps. ``u_lane2`` still
misses the 15 ps bound at SS, and ``u_decoder`` and ``u_lane1`` the 10 ps
bound at FF.

5. The routed top's layout groups (run 69)
==========================================

With the top's ECO still to finish, the sign-off command's layout and deck
groups were run on the routed top of run 69 (``signoff run
signoff/vicosa_cmp.toml -D top_variant=base -j 4 --only layout,decks``,
verdict PARTIAL), its GDS holding the partitions' ECO layouts of runs 72
and 61. The first judgement of the top's new grid and its routed layout::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       11 of 11 items passed
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row vicosa_cmp:ir: remove the row
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed

The static drop at the workload's power (0.198 W in all, each lane counted
at the 28.1 mW of its own run 23 and the decoder at the 35.5 mW of its run
61) is 7.96 mV (1.14%) on VDD and 9.17 mV (1.31%) on VSS, against 1.5%,
where run 35 read 226% and 4.72%. The pending row was taken out. The lvs
group traces the GDS's metal to the cells' pins, since the kit has no LVS
deck, and does not look inside the partitions.
    PASS  drc          3 of 3 items passed
            note: the deck ran on 318 of the die's 1587 windows; --seed draws others
            note: 416832 markers lie in 17 rules that stock blocks break too, and are not judged

The drc group took 2 h 31 min on four cores and ran the kit's deck on a
sample of 318 of the 1,587 windows; the other windows have not been checked.
The command's final line was ``SIGNOFF FAIL`` for the ir item alone, on the
pending row that the passing drop made stale.

6. Read from these runs, not yet acted on
=========================================

- The top's remaining setup misses are input paths whose capturing
  registers hang on the decoder's register and gate taps, which the routed
  tree clocks early: ``u_merge/u_buffer/head_flags`` at 562 ps and the
  ``u_read/u_input`` copy 7 registers at 547 ps at SS, against a register
  mean of 592.8 ps and a port reference register at 629 ps. The rest is
  strip wire (two 16x wire buffers of 52 and 80 ps on ``cw_ready``, and
  72 and 75 ps on ``rb_data[487]``). A later tap on those groups, or their
  registers moved toward the pins, is the fix at the cause; neither has been
  tried.
- ``u_lane2``'s early clock (offset -23.6 ps at SS, -13.3 ps at FF) sets
  the lanes' revised minimum on their data outputs (-88 ps against -54 to
  -57 ps from the other three), and it misses the specification's 15 ps
  bound on its own. Its feed in ``flow/vicosa_cmp/clock_trunk.tcl`` is
  balanced on estimates before routing.
- Padding 591 outputs by about 100 ps at FF took 5,101 two-drive buffers
  (run 73) or 2,358 of the barred ``HB*xp67`` hold buffers (repairs-only
  copy). The ECO's detailed placement of the first set, with every other
  cell locked, spread them far enough to stall the incremental global
  route.
- The sign-off command counts each lane at the 28.1 mW of its run 23
  (``power.macro_mw``); its run 72 measured 29.0 mW.

7. Timing groups on the top's ECO result (run 75)
=================================================

``signoff run signoff/vicosa_cmp.toml -j 12 --only timing --out
build/signoff/vicosa_cmp_run75`` on run 75 with the partitions' ECO views
(lane run 72, decoder run 61)::

    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 174 pins over; worst input381/A 0.3723 ns (at most 0.32), u_read/u_input/g_copy[0].g_group.head_group_n[10]$_DFF_P_/SI 0.3642 ns (at most 0.32)
            fail slew/func/TT: 15 pins over; worst input381/A 0.3432 ns (at most 0.32), input372/A 0.327 ns (at most 0.32)
            fail slew/func/FF: 5 pins over; worst input381/A 0.3278 ns (at most 0.32), u_lane_in2/u_buffer/g_copy[1].g_group.g_ring[0].entry[115]$_DFF_P_/SE 0.321 ns (at most 0.32)
    OPEN  slack        27 of 30 items passed
            fail setup/func/SS: -0.047487 ns (at least 0), cw_ready to u_merge/u_buffer/head_flags$_DFF_P_/D; 13 of 56463 endpoints miss, by 0.1836 ns in all
            fail hold/func/FF: -0.008054 ns (at least 0), u_lane_in2/u_buffer/g_copy[8].g_group.head_group_n[546]$_DFF_P_/QN to u_merge/pair_beat[1178]$_DFF_P_/SI; 4 of 56455 endpoints miss, by 0.01471 ns in all
            fail hold/shift/FF: (the same path and count)
    PASS  corners      11 of 11 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed

with the verdict ``SIGNOFF PARTIAL`` (36 minutes on 12 cores; the shift-mode slew lines equal the functional ones). Against run 69, slew
misses at SS fell from 1,029 to 174 pins, setup from -50.9 to -47.5 ps
(13 endpoints against 10), hold at FF from 17 endpoints to 4, and the
shift hold of ``rst_n`` (-39.8 ps) is gone. The remaining hold path starts
at a strip stage register whose output net also reaches a lane pin: the
top's hold repair leaves every lane port net alone (4,695 of them), so it
never buffers that net's branch to the merge's scan input. The slew misses
left are on nets that the repair sized 15% under the limit on placement
estimates and that the reroute made longer; the input buffer ``input381``
is driven from its port across the strip.
