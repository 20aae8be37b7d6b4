=======================
Top trial placement
=======================

Runs 9 to 11, 21 and 22 of the run table. ``make place-vicosa_cmp`` on views of the placed
partitions (``3_place``, ideal clocks), slow corner, 888 ps, scan flops, 5%
derates, 27 ps uncertainty.

1. scan_en across the die
=========================

In run 9 every failing path ran from ``scan_en`` to an SE pin. The net leaves
the west edge and reaches 7,514 SE pins along 690 um, and ``repair_design``
buffers it for slew only (BUFx2 stages at about 130 ps). Every functional path
had at least 30 ps of slack. ``flow/vicosa_cmp/place_repair.tcl`` now runs one
round of ``repair_timing -setup`` ahead of detailed placement.

2. Merge grant select
=====================

With that repair, the worst path of runs 10 and 11 starts at the merge's grant
flops (``u_merge/lane_ready[k]``), which select about 600 bits into the ``cw``
buffer. The buffer flops stand by their pins along the whole strip, so the
select crosses 690 um in one cycle. It read -297 ps before repair and -25.7 ps
after it. Replicating the grant flops per 64-bit slice is the fix, left for the
RTL. The next paths are ``scan_en`` into ``u_lane3/scan_en`` (-23.3 ps) and
``cw_ready`` into the buffer head (-4.6 ps).

3. Result
=========

==============================  ==========  ==========  ==========
Figure                          Run 9       Run 10      Run 11
==============================  ==========  ==========  ==========
WNS after global placement      -73.4 ps    -662.1 ps   -492.9 ps
WNS after detailed placement    -74.0 ps    +11.6 ps    -25.7 ps
TNS after detailed placement    -4,860 ps   0 ps        -108 ps
Die                             705.0 x     688.6 x     688.8 x
                                232.7 um    228.4 um    228.4 um
==============================  ==========  ==========  ==========

Run 11 differs from run 10 only by a newer lane view, which moved the result
by about 35 ps. Global placement on the narrower die ends with a routing
overflow estimate of 925 (2.45% of tiles), so global routing may need the
strip's cell density lowered. Not run: hold, the fast corner, clock trees,
routing and IR drop. ``check_setup`` at floorplan reports two inputs without
an input delay (the asynchronous resets, which carry a ``set_max_delay``) and
10 unconstrained endpoints, which were not looked into. The early sign-off run
on the synthesized top passes its ``constrained`` check.

4. Grant copies and the views' clock
====================================

Each 64-bit slice of the merge now has its own copy of the grant. Run 21 took
the partition views from the newest databases, which were the lane's and the
decoder's clock-tree stages. Those views carry each partition's insertion
delay (about 150 to 280 ps) in their clock-to-output, while the top's clock is
still ideal at placement, so every path out of a partition reads that much
late::

    u_lane3/scan_out[5] (cmp_lane)                215.0
    scan_out[5] (out)                             682.0
    output external delay                        -400.0
    slack (VIOLATED)                             -221.0

The result is not comparable with runs 10 and 11 and is kept only as a
warning. The top's own tree, balanced against the views' latency, must come
before views from a clock-tree stage are used. The path also shows that chain
ends at ``u_lane3``, the eastern partition, reach ``scan_out`` on the west
edge across the whole die. Run 22 took the views from placement again
(``VIEW_STAGES=3_place``).

============================  ==========  ==========
Figure                        Run 11      Run 22
============================  ==========  ==========
WNS after detailed placement  -25.7 ps    -26.5 ps
TNS after detailed placement  -108 ps     -26.5 ps
Failing endpoints             several     1
Merge path (``head_data``)    failing     met
============================  ==========  ==========

The one failing endpoint of run 22 is ``scan_en`` into ``u_lane3/scan_en``
(380 ps of buffered wire against the lane's 507 ps setup inside it). It only
switches in scan shift, at 10 ns.
