=======================
Top rebuild
=======================

Run 35 of the run table. ``make final-vicosa_cmp NUM_CORES=4
VIEW_STAGES=base/4_cts`` from an empty build folder, side by side with the
partitions' own rebuild (runs 31 to 34). The partition views were taken from
their clock tree databases so that the top could start about an hour before
the partitions were routed. The views were written again from the routed
partitions (lane ``base/6_final``, decoder ``eco/6_final``) for the sign-off
run, which therefore times the top against the partitions as they are. The
GDS holds the lane's base layout and the decoder's ECO layout.

1. Changes against run 30
=========================

Two changes came from the sign-off run of run 30.

The rtl check found 1,820 of 7,547 registers and eight partition inputs
without a match in the RTL. Run against the synthesized netlist alone, it
named the merge's round-robin pointer ``u_merge.last_lane``, which had two
bits in the RTL and four in the netlist, and the grant registers folded into
it::

    note: 12 registers of the RTL have no partner: u_merge.last_lane[0], lane_out_ready[2], lane_out_ready[1], lane_out_ready[0], ...
    note: 7 registers of the final netlist have no partner: u_merge._2539_, u_merge._2540_, u_merge.last_lane[1], ...

The FSM pass of Yosys had recoded the pointer as one-hot. The top's
synthesis now sets ``fsm_encoding`` to ``none`` on every wire
(``flow/vicosa_cmp/synth_encoding.tcl``, run through
``SYNTH_CANONICALIZE_TCL``), and the same check passed on the new
synthesized netlist and then on the routed top.

Run 30 skipped all repair after global routing, because setup repair stalls
on the lane-to-merge paths, and left 1,705 pins over the slew limit and hold
at -67 ps at FF. ``grt_report.tcl`` now repairs slew and then hold (no setup
moves) on global-route parasitics, legalizes, routes the changed nets and
writes the guides again, since the flow writes them before this hook::

    [INFO FLW-0940] 5_1_grt_unrepaired slow  setup   -246.9 ps  tns  -217777.9 ps  hold    -47.0 ps
    [INFO FLW-0940] 5_1_grt_unrepaired fast  setup     -9.7 ps  tns      -52.0 ps  hold    -70.2 ps
    [INFO RSZ-0038] Inserted 389 buffers in 273 nets.
    [INFO RSZ-0032] Inserted 1674 hold buffers.
    [INFO FLW-0940] 5_1_grt  slow  setup   -244.5 ps  tns  -194344.9 ps  hold     13.2 ps
    [INFO FLW-0940] 5_1_grt  fast  setup     43.1 ps  tns        0.0 ps  hold      9.9 ps

Global routing had no overflow with 23.1% of M2 to M7 in use. Detailed
routing took 84 minutes on four threads and ended with no violation.

2. Result
=========

The stage figures are listed below. Cells count the top's own cells.

===========================  ============  ============  ============
Figure                       Tree,         Global        Final
                             repaired      route
===========================  ============  ============  ============
Setup WNS, slow              +0.2 ps       -244.5 ps     -263.3 ps
Hold WNS, slow               -27.4 ps      +13.2 ps      +1.4 ps
Hold WNS, fast               -42.0 ps      +9.9 ps       -24.8 ps
Register clock mean, slow    488.5 ps      517.4 ps      488.2 ps
Register clock spread, slow  114.5 ps      155.4 ps      173.4 ps
Cells                        44,168        46,231        46,231
===========================  ============  ============  ============

The stage times were 26 minutes for global placement, 36 for the clock tree,
36 for global routing with its repair, 84 for detailed routing and 9 for the
final stage.

3. Static drop on VDD
=====================

Run 30 read a VDD drop of 329%. A power and drop run on the routed top of
run 35 (``signoff run --only power,ir`` with the lane's power given) read
214%, and its voltage file shows the cause. Of 271,618 VDD pins, 906 of the
948 below 0.69 V lie on the topmost row of the strip (y = 90.99 um), and the
voltage along that row falls from both die edges to -0.8 V at the centre::

    x (um)    1.1    63.6   143.9  245.2  353.7  435.5  536.7  625.3  678.9
    V         0.692  0.245  -0.159 -0.583 -0.791 -0.701 -0.293 0.218  0.619

The strip's M5 straps end at y = 90.47 um for VDD and 90.74 um for VSS, while
the topmost rail of the strip is a VDD rail at y = 90.98 um. That rail is
joined to the grid only at the edge gaps, where the straps run the full
height, and carries the current of its row along 340 um of 18 nm wide metal.
The drop tool solves the grid linearly, hence the negative voltages. The
fix is in the top's power grid, so that every strip rail meets an M5 strap,
and it needs the top to be built again from its floorplan. It is not in this
run.

4. Not done
===========

The views that the top was balanced and repaired against came from the
partitions' clock trees, whose clock arrives about 40 ps before the routed
lane's. The hold misses into the lanes' input flops (-75 ps in sign-off,
-101 ps flat) are mostly that difference. No ECO round has run on the top,
and the top's VDD grid is not yet fixed.
