=======================
Partition ECO
=======================

Runs 31 to 34 of the run table. The partitions were built again from an
empty build folder with ``make eco-cmp_decoder NUM_CORES=6`` and
``make eco-cmp_lane NUM_CORES=8``, run side by side. The base flow came out
equal to the earlier runs in every stage figure (run 31 against run 18, run
33 against run 23), so the flow repeats exactly at a fixed thread count.
``eco-LEVEL`` then runs ``flow/common/eco.tcl`` on the routed base database
and writes the ``eco`` variant, which the sign-off configurations of both
partitions now read.

1. What the ECO changes
=======================

Both routed partitions failed sign-off on the same two items (runs 18 and
23). The scan ports reached chain flops with no port buffer, because the
chains are stitched after ``buffer_ports``, and hold in scan shift missed by
34 ps (decoder) and 40 ps (lane). The flow had repaired hold against the
functional 50 ps input minimum, while the shift SDC gives 0 ps. The ECO
script does the following on the routed database.

#. Extracts the routed database and reads the SPEF for every net that the
   repairs leave alone.
#. Buffers every switching port whose net reaches a flop directly.
#. Repairs hold in shift mode with ``scan_en`` freed, because with
   ``scan_en`` held at 1 OpenSTA passes no edge through the clock gates.
#. Repairs slew, hold and setup in functional mode, setup without buffer
   removal so that no hold buffer is undone.
#. Locks every unchanged cell, legalizes the new and resized ones and routes
   every signal net again from the guides.

The hold margin is the flow's 10 ps plus 5 ps, because the full reroute took
up to 4 ps off the worst hold in earlier trials.

2. Decoder (run 32)
===================

The ECO added 11 port buffers and 4,878 cells from the repairs, nearly all
hold buffers on shift paths, 4,889 cells in all.
Detailed routing of all 34,260 signal nets took 44 minutes on six threads
and ended with no violation::

    [INFO FLW-0970] Port buffers inserted: 11.
    [INFO FLW-0940] 6_0_eco_shift slow  setup   5659.2 ps  tns        0.0 ps  hold     30.9 ps
    [INFO FLW-0940] 6_0_eco_shift fast  setup   5753.8 ps  tns        0.0 ps  hold     15.0 ps
    [INFO FLW-0971] Cells: 37537 before, 42426 after, 4889 added.
    [INFO FLW-0974] detail_route    2639 s
    [INFO DRT-0199]   Number of violations = 0.

The whole ``signoff run signoff/cmp_decoder.toml --record`` on the result
took 15.5 minutes on three jobs. Slack now passes in both modes at every
corner, and electrical is the only open check::

    OPEN  electrical   9 of 13 items passed, 487 s
        fail slew/func/FF: 50 pins over; worst u_expand/_33028_/B 0.3316 ns (at most 0.32)
    FAIL  slack        30 of 31 items passed, 489 s
        fail pending/*: nothing fails under the pending row cmp_decoder:slack: remove the row
    SIGNOFF FAIL cmp_decoder (not signed off): 24 passed; failed: slack, record; open: electrical

The two failures are the pending rows for slack and the record, which no
longer had anything to cover and were removed. The slew misses are new. The
ECO repairs slew with a 5% margin on placement estimates for the nets it
touches and the old SPEF for the rest, and rerouting every net took some
nets of the byte expansion past that margin, so 17 pins at SS and 50 at FF
end up to 3.6% over the limit. A larger margin taken
from this rise is the next fix, and it needs another full reroute.

The sign-off figures before and after the ECO are listed below.

===========================  ============  ============
Figure                       Run 18        Run 32
                             (base)        (ECO)
===========================  ============  ============
Setup, func SS               +15.2 ps      +13.1 ps
Hold, func FF                +3.6 ps       +10.8 ps
Hold, shift FF               -33.9 ps      +10.8 ps
Scan ports without buffer    11            0
Pins over the slew limit     0             17 (SS), 50 (FF)
Cells                        37,537        42,426
Utilization (routed)         55.5%         59.5%
Power at the workload (TT)   33.1 mW       35.5 mW
Static drop                  0.56%         0.57%
Register clock arrival, SS   234 ps        235.6 ps
Port skew, SS                12.6 ps       15.7 ps
DRC, LVS                     pass          pass
===========================  ============  ============

The routed decoder's eight chains were shifted with ``scripts/scan_shift.sh``
on the ECO netlist. Each chain passed 80 bits with no error, 611 and 612
flops long as stitched.

3. Lane (run 34)
================

The ECO added 13 port buffers and 5,010 cells from the repairs, 5,023 in
all. Before the reroute, setup at SS was +2.2 ps (-19.1 ps in the base
final) and hold +9.5 ps at FF in both modes::

    [INFO FLW-0970] Port buffers inserted: 13.
    [INFO FLW-0940] 6_0_eco_shift slow  setup   5635.9 ps  tns        0.0 ps  hold     30.1 ps
    [INFO FLW-0940] 6_0_eco_shift fast  setup   5734.7 ps  tns        0.0 ps  hold     15.0 ps
    [INFO FLW-0940] 6_0_eco_func slow  setup      2.2 ps  tns        0.0 ps  hold     26.8 ps
    [INFO FLW-0940] 6_0_eco_func fast  setup    121.0 ps  tns        0.0 ps  hold      9.5 ps
    [INFO FLW-0971] Cells: 63012 before, 68035 after, 5023 added.

Routing all 59,212 signal nets again on eight threads came down to 25,018
markers after the first pass and to 2 after 43 iterations. The kernel's
out-of-memory handler then killed the router (24.5 GB of virtual memory),
while the sign-off runs of the lane and the top and two scan shift
simulations shared the machine::

    [15223.657827] Out of memory: Killed process 18845 (openroad.bin) total-vm:24552320kB, anon-rss:16366896kB

The last iterations had already slowed to 15 minutes and more each, with the
router partly in swap. The lane is therefore signed off on its base final
(run 33), and the top holds the base layout. The base route of run 23
converged in the same router from 20,490 markers to none. The ECO runs
again alone on the machine next.

4. Not done
===========

Slew repair with a larger margin on the decoder, the lane's ECO result and
a scan shift of the routed lane netlist through its ECO.
