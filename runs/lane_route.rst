=============================
Lane clock tree and routing
=============================

Runs 14 to 16, 19 and 20 of the run table. ``make cts-cmp_lane`` and the
later stages from the placed lane (run 6), both corners loaded, BUFx12 tree
with clock wires estimated on M5, port budgets taken again from the built
tree and a hold margin of 10 ps. The
tree has 8,289 register sinks and 168 clock gates. Each of the four register
files has ``rclk`` on ``clk`` and ``wclk`` behind its own write gate.

1. Register files on the leaves
===============================

The SRAM clock pins (``rclk`` and the CLK pin of the write gate) are taken
off the clock before the tree is built, so that the tree builder does not
balance them on a macro tree of their own. In run 14 each pin was joined to
the nearest register leaf afterwards. The write clock then arrived a gate
delay after the registers that launch the write data, against the register
file's 50 ps hold::

    0 | 0 | 0 | 0 | +0.0% | -131.420 | -34077.367 | u_bank/u_sram2/u_macro/wdata_in[15]
  930 | 0 | 689 | 0 | +1.8% | -96.761 | -17611.463 | u_bank/u_sram2/u_macro/wdata_in[15]

The run was stopped, because hold repair was heading for 5 to 10 buffers at
each of the 320 timed SRAM inputs.

2. Register files ahead of the registers
========================================

The SRAM clocks now lead the registers: ``rclk`` by 60 ps and the write
gate's CLK by 100 ps at the slow corner. Read data still has the macro's
218 ps clock-to-output before its capture flop, so the lead costs no read
hold. In run 15 the pins were put straight on the tree net whose slow arrival
met that lead. Their wires to the SRAM stacks loaded those nets, and the
registers below them came 90 ps later (spread 66 to 122 ps, setup -114 ps).
In run 16 each pin has a BUFx12 of its own beside the driver of the chosen
net (``clkbuf_sram_0`` to ``clkbuf_sram_7``)::

  u_bank/u_sram0/u_write_gate/u_icg/CLK by clkbuf_sram_0 from clknet_0_clk_regs, driver arrival 139.0 ps for a target of 151.8 ps.
  u_bank/u_sram0/u_macro/rclk by clkbuf_sram_1 from clknet_3_5_0_clk_regs, driver arrival 209.9 ps for a target of 191.8 ps.

The worst SRAM input then started at -24.6 ps and was repaired.

3. Scan shift hold
==================

Of the 4,680 hold endpoints of run 16 almost all are SI pins. A chain link
has 29 ps of clock-to-output against 5 ps of hold, 8 ps of uncertainty and the
margin, so it passes between flops of one leaf and fails where the chain
crosses between leaves 20 to 30 ps apart. Repair added 7,766 hold buffers
(14% more cells). Restitching each chain by clock leaf after the tree would
avoid most of them and is not done yet.

4. Result
=========

The table gives the figures before repair (tree only) and at the end of the
stage. Register arrival is the mean over all flops at the slow corner, spread
the latest minus the earliest.

==========================  ==========  ==========  ==========  ==========
Figure                      Run 14      Run 15      Run 16      Run 16
                            tree        tree        tree        repaired
==========================  ==========  ==========  ==========  ==========
Setup WNS, slow             -32.5 ps    -113.9 ps   -36.9 ps    +0.6 ps
Setup TNS, slow             -733 ps     -22,529 ps  -1,153 ps   0 ps
Hold WNS, slow              -131.4 ps   -92.9 ps    -34.3 ps    +10.1 ps
Hold WNS, fast              -88.0 ps    -76.7 ps    -29.8 ps    +9.0 ps
Register arrival, slow      276.8 ps    280.6 ps    277.9 ps    277.9 ps
Register spread, slow       66.2 ps     122.0 ps    66.2 ps     66.2 ps
Register arrival, fast      164.2 ps    166.6 ps    164.8 ps    164.8 ps
Cells                       54,775      54,775      54,783      62,548
==========================  ==========  ==========  ==========  ==========

5. Global routing
=================

Run 19 routed globally with no overflow on 33% of the M2 to M6 resources (M2
47%, M3 51%). Setup read -48 ps before the stage's repair and -0.3 ps after
it, hold +9.5 ps at the fast corner, with 464 more cells. The worst path
runs from the class matrix into a coverage counter of ``u_select`` and loses
64 ps to skew, because its launch flop is clocked late::

    332.4   clock network delay (propagated)    u_evaluate/g_row[0].stored[40]
    268.7   clock network delay (propagated)    u_select/coverage[2][5]
     -0.3   slack (VIOLATED)

Detailed routing was started on that result (run 20). Its first iteration
ended with 20,490 violations, most of them on M2 and M3 (eolKeepOut 6,600 and
Recheck 3,429 on M2). The second iteration stood at 11,468 at 70%, 63 minutes
after the stage began on four threads, and was stopped there for lack of
time. The lane therefore has no routed database, final report or GDS yet.
The decoder's router needed five iterations from 14,487 violations to none.

6. Detailed routing and final
=============================

Run 23 is ``make final-cmp_lane`` with the same settings on eight threads.
The clock tree and global routing were rebuilt first, because a stage
setting had changed since run 16, and gave the same tree, repair and
global-route figures as runs 16 and 19 line for line. The router then cleared
every violation in eight iterations and 67 minutes::

    [INFO DRT-0199]   Number of violations = 20490.
    [INFO DRT-0199]   Number of violations = 3238.
    [INFO DRT-0199]   Number of violations = 2363.
    [INFO DRT-0199]   Number of violations = 49.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:32:58, elapsed time = 01:07:25, memory = 18487.71 (MB), peak = 21598.45 (MB)

The final report with extracted parasitics reads::

    [INFO FLW-0940] 6_final  slow  setup    -19.1 ps  tns     -602.8 ps  hold      9.8 ps
    [INFO FLW-0940] 6_final  fast  setup    101.6 ps  tns        0.0 ps  hold     -1.9 ps
    [INFO FLW-0940] 6_final  slow  clock mean  262.1 ps  min  232.6  max  297.9  spread   65.3  sinks 8289

Setup is 19 ps worse than at global route, mostly on the egress outputs,
whose read pointer selects between the two output entries after the flop.
The whole sign-off run on this database
(``signoff run signoff/cmp_lane.toml -j 4``) passes every check except slack,
electrical and the run record::

    fail output_setup/func/SS: -0.019617 ns (at least 0), u_compress/u_egress/read_pointer$_SDFF_PP0_/QN to out_data[149]; 60 of 601 endpoints miss
    fail setup/func/SS: -0.010635 ns (at least 0), u_compress/u_egress/beats_popped[0]$_SDFF_PP0_/QN to u_slots/sb_tags[30]$_SDFF_PN0_/D; 5 of 17066 endpoints miss
    fail hold/shift/SS: -0.039903 ns (at least 0), in_data[184] to u_ingress/port_data[184]$_DFF_P_/D; 471 of 17066 endpoints miss
    fail slew/func/SS: 17 pins over; worst u_slots/_8023_/A2 0.3286 ns (at most 0.32)
    fail port_buffers: 13 ports meet logic with no buffer or pad between: scan_in[1], scan_in[2], ...

The shift-mode hold misses are the ports' 0 ps minimum against the 50 ps of
the functional constraints that the flow repaired to, as in the decoder. DRC,
LVS, equivalence, gate simulation, power (28.1 mW) and IR drop pass. The
remaining misses go to the ECO stage on the routed database.

Not checked: whether the chains still shift on the routed netlist.
