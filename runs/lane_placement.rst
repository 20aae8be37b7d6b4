========================
Lane trial placement
========================

Runs 2 and 4 to 6 of the run table. ``make place-cmp_lane`` at 888 ps, slow
corner, with scan flops, clock gates, 5% derates and 27 ps uncertainty.

1. scan_en carried the data budget
==================================

With ``scan_en`` left free in the flow SDC, so that shift paths get hold repair,
it also took the 533 ps outside budget of every data input. About 5,000
scan-enable pins then failed, and run 2 ended at -143 ps after global
placement. ``scan_en`` switches only in scan shift (10 ns), so the flow SDC
gives it the whole period. The sign-off SDCs hold it by case analysis in each
mode and are not changed.

2. Chain ends across the die
============================

Run 4's worst path was the last flop of chain 7 driving ``scan_out[7]``::

    u_compress/u_evaluate/class_data[60]$_DFF_P_/QN (SDFHx1)   272.3
    scan_out[7] (out)                                          405.0
    output external delay                                     -533.0
    slack (VIOLATED)                                           -77.0

Each chain is now stitched in the direction that puts its ends nearest its
``scan_in`` and ``scan_out`` pins, and repair may size scan flops (``SDFL*``
instead of ``SDF*`` in ``DONT_USE_CELLS``).

3. Result
=========

=============================  ==========  ==========
Figure                         Run 4       Run 6
=============================  ==========  ==========
WNS after global placement     -77.0 ps    -59.6 ps
TNS after global placement     -500 ps     -223 ps
WNS after detailed placement   .           +11.0 ps
Utilization (cells, macros)    .           53.7%
=============================  ==========  ==========

The remaining path after global placement runs from the class matrix
(``u_evaluate/g_row[*].stored``) into a coverage counter of ``u_select``, about
23 gate levels of compare and 64-bit popcount in one cycle. After detailed
placement the worst path is ``beats_popped`` in the egress through the
schedule's ``sb_pop`` into ``lane_slots``, about 20 levels across three units.
Both are left as they are at +11 ps and are the first candidates for pipelining
if the routed lane misses.

The 1,151 south pins need 110.5 um at two M5 tracks each, so the lane cannot
be narrower than that, independent of its area.
