=====================================================
The top's first detailed route and the lane's setup
=====================================================

Runs 69 to 72 of the run table. The top's global route of run 68 was routed
in detail and finished, and the lane's ECO was tried twice more against the
setup that its full reroute loses. The partitions' ECO script changed with
these runs (section 4).

1. Top, detailed route and final stage (run 69)
===============================================

``make NUM_CORES=8 final-vicosa_cmp`` started from the run-68 global route
of the RTL of aa6a698 on the base views of runs 56 and 57. Detailed routing
took 3 h 35 min with a peak of 28.1 GB, against 68 to 84 minutes for the
run-35 top of about half the cells: the first pass left 48,648 violations,
the second 7,494, the third 5,360, and the seventh none. The final stage
took 11 minutes, and its GDS holds the partitions' ECO layouts of runs 60 and
61.

The flow's final report::

    6_final  slow  setup    -44.2 ps  tns     -123.0 ps  hold      8.7 ps
    6_final  fast  setup     70.9 ps  tns        0.0 ps  hold    -17.8 ps
    6_final  slow  clock mean  592.8 ps  min  571.3  max  616.0  spread   44.7  sinks 26456
    6_final  cells 90360  buffers 28114  clock buffers 3694

The port registers of each partition against the top's register mean, from
``flow/vicosa_cmp/clock_report.tcl``::

    6_final  slow  u_decoder  pin  346.1 ps  registers  542.2 to  582.7  offset  -10.1
    6_final  slow  u_lane0    pin  302.2 ps  registers  511.3 to  580.9  offset  -11.9
    6_final  slow  u_lane1    pin  325.2 ps  registers  534.3 to  603.9  offset  +11.1
    6_final  slow  u_lane2    pin  290.4 ps  registers  499.6 to  569.2  offset  -23.6
    6_final  slow  u_lane3    pin  309.3 ps  registers  518.4 to  588.0  offset   -4.8
    6_final  fast  u_decoder  pin  205.2 ps  registers  324.3 to  352.9  offset  -16.5
    6_final  fast  u_lane2    pin  187.1 ps  registers  317.2 to  356.1  offset  -13.3

After global routing (run 68) the offsets were -38.0 to 0 ps at SS. With
extracted parasitics they are -23.6 to +11.1 ps: only ``u_lane2`` misses the
15 ps bound of the specification (section 13.1) at SS, and four partitions
miss the 10 ps bound at FF by up to 6.5 ps.

The timing groups of the sign-off command were run on this database
(``signoff run signoff/vicosa_cmp.toml -D top_variant=base --only timing``,
verdict PARTIAL), with the base views::

    fail setup/func/SS: -0.050859 ns (at least 0), cw_ready to u_merge/u_buffer/head_flags$_DFF_P_/D; 10 of 56463 endpoints miss, by 0.1732 ns in all
    fail hold/func/FF: -0.008024 ns (at least 0), u_lane_in2/u_buffer/g_copy[8].g_group.head_group_n[546]$_DFF_P_/QN to u_merge/pair_beat[1178]$_DFF_P_/SI; 17 of 56455 endpoints miss, by 0.03992 ns in all
    fail hold/shift/SS: -0.039807 ns (at least 0), rst_n to u_reset/u_core_sync/meta_q$_DFF_P_/D; 1 of 56457 endpoints miss, by 0.03981 ns in all
    fail slew/func/SS: 1029 pins over; worst u_merge/_06204_/B 0.4696 ns (at most 0.32), output1977/Y 0.4485 ns (at most 0.32)

The command's clocks group passes on this database, register clock slew at
TT and the port registers' spread included, and it failed only on the
pending row that listed the tree, which was then taken out. The 15 ps bound
of the specification on the port registers' offsets is the project's own
figure above, and ``u_lane2`` still misses it.

The run-35 top, before the strip stages, missed setup by 340.5 ps on 2,839
endpoints. No lane hop misses hold in this run, with the lanes' first
budgets in their views. The parasitics, corners and the other timing groups
pass. The drc, lvs, power and IR groups were not run on it, and the top's
ECO on the partitions' ECO views, which repairs slew, hold and setup on the
routed database, has not been run.

The flow's own drop estimate in the final report, with its default bump
pattern and activity and not the specification's bumps, gives 53.8 mV worst
on VDD and 49.8 mV on VSS. It is no sign-off figure.

The picture ``doc/images/vicosa_cmp_routed.png`` was drawn by
``flow/vicosa_cmp/picture.py`` from this run's ``6_final.odb``; it has since
been drawn again from the ECO results of runs 80, 86 and 91 (the last one
shown now).

2. Lane, keeping the wires of unchanged nets (run 70)
=====================================================

The ECO destroyed the wires only of nets whose pins, or whose cells' masters,
places or orientations, had changed, 2,274 of 57,070 nets. Destroyed ahead of
``global_route -end_incremental``, they left that command maze routing on one
thread for over 20 minutes (a stack sample showed
``FastRouteCore::mazeRouteMSMD`` under ``updateDirtyRoutes``), and the run
was stopped. Run again with the test after the global route, it found that
no changed net had a wire left, so the global route had already removed
them; the detailed route then started from the 54,795 kept wires and
reported 769,379 violations at 30% of its first pass, as the earlier attempt
of the ECO script had with every old wire in place. It was stopped when the
machine's memory was full beside the top's route. The ECO therefore keeps
its full reroute.

3. Lane, a setup aim that covers the reroute (runs 71 and 72)
==============================================================

Run 60 repaired setup to +10.0 ps and its reroute took 30 ps off. The
repair was given an aim of 40 ps (``ECO_SETUP_MARGIN``), which it reached on
the extracted parasitics with 66 more cells (run 71, repairs only); its
resizing took the hold at FF from 13.7 to 9.0 ps, so a hold repair now runs
after the setup repair. Run 72 is the whole ECO with both::

    before the reroute  slow  setup     40.0 ps  hold 31.7 ps, fast hold 15.0 ps, 59,534 cells
    6_final             slow  setup    -12.0 ps  tns  -23.6 ps  hold 33.9 ps
    6_final             fast  hold       8.0 ps

The reroute took 52 ps off this time, against 30 ps in run 60 and 26 ps in
run 67. The ECO took 1 h 39 min with a peak of 22.1 GB (detailed route
5,483 s). Its whole sign-off run (``signoff run signoff/cmp_lane.toml``)
fails setup alone, on the same path as run 60::

    fail setup/func/SS: -0.012023 ns (at least 0), u_compress/u_select/coverage[5][1]$_DFF_P_/QN to u_compress/u_select/best_base[0][107]$_DFFE_PP_/D; 2 of 17084 endpoints miss, by 0.02362 ns in all

Hold is +2.3 ps, and every other group passes; the verdict is SIGNOFF OPEN
on slack alone. It is better than run 60 (-20.0 ps on 6 endpoints), and is the lane's ECO
result in the build. The aim does not bound the loss, which moves with the
router's path through the select net's 71 loads; the cause stays that one
net behind one BUFx24, which a split by the RTL or by placement of its loads
would address.

4. The ECO script
=================

``flow/common/eco.tcl`` changed with run 72: the setup aim is a level
setting (40 ps for the lane, 10 ps otherwise), hold is repaired again after
setup, the top's hold repair leaves the lane hops alone as its tree and
global-route repairs do, and the functional constraints are followed by the
lane's revised port budgets once ``scripts/rebudget.py`` has written them
(specification, section 11.3). The decoder's ECO has not been run with this
script; its signed-off result (run 61) was made with the earlier one, and
``make`` runs its ECO again.
