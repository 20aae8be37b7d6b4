=======================
Decoder to layout
=======================

Runs 12, 13, 17 and 18 of the run table. ``make final-cmp_decoder`` from the
placed decoder (run 8), both corners loaded, BUFx12 tree with clock wires
estimated on M5 and port budgets taken again from the built tree. The decoder
has 4,895 scan flops and no macro.

1. Hold buffers ran out
=======================

Run 12 repaired hold with the 20 ps margin of ``config.mk`` and stopped::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6971 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

6,362 endpoints were below the margin, and every one of the endpoints shown
in the repair log was an SI pin. A chain link has 29 ps of clock-to-output
against 5 ps of hold and 8 ps of uncertainty, so it holds within one clock
leaf and fails across leaves up to 31 ps apart at the fast corner::

    132.4   clock network delay (propagated)        launch
    161.2 v u_output/out_data[28]$_DFFE_PP_/SI
    163.0   clock network delay (propagated)        capture
    -15.0   slack (VIOLATED)

For the stages after placement the hold margin is 10 ps, which leaves the
SDC's 8 ps uncertainty in place for sign-off, and repair may add buffers up
to 30% of the cells. Run 13 then needed 3,514 hold buffers.

2. Result
=========

The figures below are from the stage reports (``*_summary.txt``). Clock
arrival is the mean over all flops, spread the latest minus the earliest.

===========================  ==========  ==========  ==========  ==========
Figure                       Run 13      Run 13      Run 17      Run 18
                             tree        repaired    global      final
                                                     route
===========================  ==========  ==========  ==========  ==========
Setup WNS, slow              +0.3 ps     +0.1 ps     +0.5 ps     +15.7 ps
Setup WNS, fast              +132.7 ps   +132.5 ps   +116.8 ps   +132.7 ps
Hold WNS, slow               -12.0 ps    +13.6 ps    +10.9 ps    +13.1 ps
Hold WNS, fast               -15.0 ps    +9.7 ps     +9.8 ps     +3.6 ps
Clock arrival, slow          245.5 ps    245.5 ps    254.6 ps    233.8 ps
Clock spread, slow           28.1 ps     28.1 ps     31.1 ps     28.2 ps
Clock arrival, fast          144.4 ps    144.4 ps    150.6 ps    134.6 ps
Overflow                     .           .           0           .
DRC                          .           .           .           0
Cells                        33,775      37,289      37,537      37,537
===========================  ==========  ==========  ==========  ==========

Global routing used 34% of the M2 to M6 resources (M2 54%, M3 50%) with no
overflow and no layer adjustment, so detailed routing was started. It took
45 minutes on four threads and converged in five iterations::

    [INFO DRT-0199]   Number of violations = 14487.
    [INFO DRT-0199]   Number of violations = 2073.
    [INFO DRT-0199]   Number of violations = 1531.
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 0.

No antenna violation was found, and the final stage wrote ``6_final.odb``
and ``6_final.gds`` (utilization 55%). The run 18 figures come from the
extracted parasitics of the final report. The worst hold path at the fast
corner is again a scan link, now through one hold buffer::

    124.4   clock network delay (propagated)    u_input/landing_data[41]
    155.4   clock network delay (propagated)    u_output/spare_data[7]
      3.6   slack (MET)

3. Sign-off timing
==================

``signoff run signoff/cmp_decoder.toml --only timing`` on ``6_final`` passed
setup and hold in functional mode at every corner, and the parasitics and
corners checks. Two checks failed::

    fail hold/shift/SS: -0.033869 ns (at least 0), scan_in[2] to u_input/landing_data[113]$_DFF_P_/SI; 712 of 9797 endpoints miss
    fail port_buffers: 11 ports meet logic with no buffer or pad between: scan_in[2], scan_in[3], scan_in[7], scan_out[0], scan_out[1] and 6 more

The shift SDC gives every input a minimum delay of 0, against 50 ps in the
functional SDC that the flow repairs with, and the worst paths reported all
start at ``scan_in`` or ``in_data`` ports. The flow SDC should carry the
shift mode's 0 ps for its hold repair before the next route. Which of the 712
endpoints are port paths was not counted. The scan ports are joined
straight to their chain ends by the stitching after placement and need port
buffers there. Neither is fixed yet.

The DRC count is the detailed router's own, and the KLayout deck was not run
on the GDS. The final report reads one extraction corner for both corners.
