==============================================
Rebuild with the pointer copies and gate taps
==============================================

Runs 56 to 68 of the run table. The lane was built again from the RTL of
4a88569, which gives each 64-bit output slice group its own read pointer copy
(review row R35), and both partitions take the frozen outlines in the
floorplan (commit 5e83dea). The lane ran ``make eco-cmp_lane NUM_CORES=8``
and the decoder ``make eco-cmp_decoder NUM_CORES=4`` side by side. The top's
clock tree was changed twice, first on the run-52 placement and the old
views, then on a new placement on views of the two routed base databases.

1. Decoder (runs 57 and 61)
===========================

The frozen outline is the one the decoder already had. Its final database is
byte for byte that of run 45 (the view stage found the same hash), and its
ECO result equals run 46: 42,434 cells, setup +5.6 ps and hold +9.2 ps in the
final report. The whole sign-off run ends in SIGNOFF PASS, setup +6.6 ps at
SS and hold +10.0 ps, and writes the same figures to ``runs/signoff.csv``.

2. Lane (runs 56 and 60)
========================

With the pointer copies the lane's final database (run 56) misses setup at
SS by 13.4 ps (TNS -98.3 ps), against -41.1 ps in run 47, with 56,645 cells
and no router violation. The ECO (run 60) repairs it to +10.0 ps on the
extracted parasitics, and its full reroute takes about 30 ps off again. The
whole sign-off run ends in SIGNOFF OPEN on setup alone::

    fail setup/func/SS: -0.019973 ns (at least 0), u_compress/u_select/coverage[5][1]$_DFF_P_/QN to u_compress/u_select/best_base[0][107]$_DFFE_PP_/D; 6 of 17084 endpoints miss, by 0.09289 ns in all

The egress outputs, which missed by 66.7 ps in run 48, now pass. The new worst
path runs through a select net of 71 loads behind one BUFx24, and the AO22 at
its far end sees 148 ps of wire, as the read pointer's net did before::

    71   64.5   19.4   39.4  720.2 v u_compress/u_select/place4631/Y (BUFx24_ASAP7_75t_L)
     1    0.7   24.5  148.1  868.3 v u_compress/u_select/_11601_/Y (AO22x2_ASAP7_75t_SL)

The lane's ECOs of runs 48 and 60 both reached +10.0 ps before the full
reroute and lost 77 and 30 ps in it, each on whichever large net the router
laid longer. The cause is the
reroute of every net after the repair, and the next fix is an incremental
route of the changed nets. That has not been tried.

The table below compares the ECO results of runs 48 and 60 (``signoff run``
and ``make physical-cmp_lane``).

================================  =============  =============
Figure                            Run 48         Run 60
================================  =============  =============
Cells after the ECO               58,883         59,406
Sign-off setup, func SS           -66.7 ps       -20.0 ps
Failing setup endpoints           104            6
Sign-off hold, every mode         +2.2 ps        +0.8 ps
Utilization                       57.4%          57.7%
SLVT share of cells               14.5%          13.8%
Clock mean at SS                  256.6 ps       264.5 ps
Port register skew                24.4 ps        24.8 ps
Static IR drop                    0.39%          0.40%
Power (TT, workload)              28.7 mW        29.0 mW
================================  =============  =============

The lane's chain took 3 h 17 min from synthesis to the ECO's GDS, with a
peak of 24.1 GB in the ECO's reroute. The decoder's took 2 h 20 min with a
peak of 19.9 GB.

3. Top clock tree with gate taps (runs 58 and 59)
=================================================

In run 54 the 370 local clock gates hung on the trunk node nets themselves,
about 74 clock pins along the strip on one net, and their groups arrived 193
to 665 ps at SS before the balance. Each partition node now also drives a
gate tap, whose net gets a tree with the gates as its sinks. On the same
placement (run 58):

===============================  =============  =============
Figure, tree stage               Run 54         Run 58
===============================  =============  =============
Balance target (SS and FF)       581.1 ps       459.4 ps
Top registers, mean at SS        715.8 ps       570.3 ps
Spread at SS                     87.0 ps        43.6 ps
Pad buffers                      about 4,650    630
Setup at SS after repair         -51.7 ps       -29.4 ps
Hold after repair                -77.3 ps       +1.5 ps
Cells                            99,873         86,510
===============================  =============  =============

Global routing of it (run 59) has no overflow (23.5% of the resources in
use), but setup at SS fell to -160.7 ps before repair, on long single nets
that the placement estimate had put far lower: the core reset synchronizer to
its group registers across the strip, and ``lane_ready`` into the head gates
of ``u_lane_out3``. The hook of the global-route stage now repairs setup
between slew and hold. The hold repair of run 59 stalled at -30.8 ps on
``u_lane3/in_data[36]`` for 1,300 iterations, and the run was stopped.

4. Lane hops and the top's hold repair (runs 62 to 65)
======================================================

The specification, section 11.3, gives the hops between the strip stages and
the lane ports their hold delay inside the lane, after the one budget
revision. The top's hold repair therefore leaves the 4,695 nets on lane
signal pins alone. Run 62 placed the top on the new views with WNS -3.8 ps
at SS with ideal clocks, 71,196 cells and 12.1% SLVT. Its tree stage (run
63) ended at setup -38.2 ps, on ``cw_ready`` into ``u_merge``'s head flags,
and hold -21.2 ps, on lane outputs into the stages.

Global routing of it (run 64) moved the lane clock pins much later than the
tree stage had timed them, while the registers and the decoder's pin stayed
almost where they were. From the partition clock report at SS:

==========  ===============  ================  =======
Pin         Tree stage (ps)  Global route (ps)  Change
==========  ===============  ================  =======
u_decoder   343.9            345.3             +1.4
u_lane0     274.1            360.7             +86.6
u_lane1     302.3            353.6             +51.3
u_lane2     288.8            338.4             +49.6
u_lane3     282.7            370.8             +88.1
==========  ===============  ================  =======

The feed trunk ran along the top of the strip, under the lanes' pins, and
the route guides put 255 um of its 827 um on M2 and 96 um on M3. Run 65
repeated global routing with ``set_routing_layers -clock M4-M7`` in the
stage and gave the same guides and the same arrivals, so that setting was
dropped. Its setup repair took setup at SS from -157.9 ps to -15.3 ps in 7
minutes (the ``cw_ready`` path remains), and its hold repair again kept
returning to lane hop endpoints (-58.5 ps on ``u_lane3/in_data[384]``) with
the nets alone. The repair now also takes the paths through lane pins out of
its hold checks while it runs, and restores them afterwards. Run 65 was
stopped.

5. One trunk (run 66)
=====================

The partition feeds now branch from the register trunk's nodes, so that the
partitions and the top's registers share every trunk stage up to their node.
On the run-62 placement the tree stage ends at setup -33.5 ps and hold
-8.4 ps, with the top's registers at 585.2 ps mean at SS (40.7 ps spread)
and 87,989 cells. After global routing, before repair, the offsets of each
lane's port registers from the top's mean are:

==========  ================  ================
Pin         Run 64, SS / FF   Run 66, SS / FF
==========  ================  ================
u_decoder   -3.1 / -1.8       -16.2 / -16.9
u_lane0     +54.3 / +69.7     -10.9 / +9.9
u_lane1     +47.2 / +45.4     -0.1 / +3.8
u_lane2     +32.1 / +38.0     -38.1 / -23.2
u_lane3     +64.5 / +78.7     -27.9 / -6.5
==========  ================  ================

Setup before repair is -109.1 ps (-157.9 ps in run 65) and hold -18.8 ps at
FF (-67.6 ps), with no overflow. The offsets still exceed the 15 ps of the
specification, section 13.1, at ``u_lane2``, ``u_lane3`` and ``u_decoder``,
because the global route still moves the top's registers by about 30 ps and
the pins by 2 to 42 ps from the tree stage's estimate. Run 66 was made in a
separate work folder on a copy of the run-62 placement, to judge the tree
before the next build of the top. The top's own build folder has no tree or
route from this RTL and these views yet, and no top run of this series has
been routed in detail.

6. The top's tree in its own build folder (run 68)
==================================================

``make grt-vicosa_cmp NUM_CORES=6`` then built the one-trunk tree and its
global route in the top's build folder, on the run-62 placement, with the
hold repair taking the paths through lane pins out of its checks. The tree
stage equals run 66 (setup -33.5 ps, hold -8.4 ps at FF, 87,987 cells). After
the hook's three repairs, with no overflow (23.4% in use), setup at SS is
-32.9 ps on one endpoint, ``cw_ready`` into ``u_merge``'s head flags, and
hold is -19.2 ps at FF on ``scan_in[0]`` into ``u_lane0`` and -6.6 ps on
``u_lane3`` into a stage, both lane hops. The worst hold outside the lane
hops is -5.3 ps on ``u_merge/pair_beat[135]``. The stage took 52 minutes
with a peak of 5.2 GB, and 90,360 cells. Detailed routing of it has not
been started.

7. Fanout limit in the lane's ECO (run 67)
==========================================

The lane's ECO was run again with a fanout limit of 24 for its slew repair,
so that large nets would become local branches before the timing repairs and
the reroute. The slew repair split 402 nets with 723 buffers, and the repair
again reached +10.0 ps before the reroute, with 60,148 cells. After the
reroute setup at SS is -15.9 ps in the final report, but TNS grew from
-92.9 to -325.5 ps. The repair had used BUFx2 and BUFx3 for the branches,
each driving 24 loads at 90 to 108 ps of slew, and two of them in series now
start the worst path::

    24   31.5   90.8   61.0  453.6 v u_compress/u_code/fanout8985/Y (BUFx3_ASAP7_75t_SL)
    24   19.2  107.8   66.1  668.3 ^ u_compress/u_code/fanout8962/Y (BUFx2_ASAP7_75t_SL)

Its whole sign-off run ends in SIGNOFF OPEN on setup alone, with 64 of
17,084 endpoints missing by up to 15.9 ps (325.5 ps in all) and two egress
outputs by 0.9 ps, against 6 endpoints in run 60. The limit was therefore
taken out again, and the lane's build and ``runs/signoff.csv`` hold the ECO
result of run 60. The reroute lost 26 ps in this run, against 30 ps in run
60, so the loss in the full reroute remains the cause to address.
