==============================
Top level routing and final
==============================

Run 30 of the run table. ``make route-vicosa_cmp`` and ``final-vicosa_cmp``
on six threads, from the clock tree of run 27, with the views of the routed
partitions before their ECO (``VIEW_STAGES=base/6_final`` on the command
line). The lane's base GDS and the decoder's first ECO GDS were merged. Both
partitions' ECO results came later, so their views and layouts at the top
are one step behind the partitions' own sign-off runs.

1. Global routing without repair
================================

Run 27 stopped in the repair after global routing at -173 ps after 1,170
moves, on the paths from the lanes into the merge. Run 30 skips that repair
(``SKIP_INCREMENTAL_REPAIR=1`` on the global-route stage only), so that the
level reaches a routed database and a whole sign-off run. Global routing had
no overflow, with 23.4% of M2 to M7 in use::

    Total         12010018       2813076           23.42%             0 /  0 /  0
    [INFO FLW-0940] 5_1_grt  slow  setup   -291.6 ps  tns  -269452.1 ps  hold    -46.4 ps
    [INFO FLW-0940] 5_1_grt  fast  setup    -74.0 ps  tns    -5675.5 ps  hold    -58.5 ps

2. Detailed routing and final
=============================

The router cleared every violation in seven iterations and 68 minutes
(16,979, 2,594, 1,726, 68, 9, 9, 0), with a peak of 22.0 GB. The first final
stage stopped in the GDS merge, because ``GDS_ALLOW_EMPTY`` is one regular
expression and the list in ``config.mk`` matched no register file. The final
stage now passes ``fake.*`` alone. The final report reads::

    [INFO FLW-0940] 6_final  slow  setup   -311.9 ps  tns  -289391.7 ps  hold    -56.0 ps
    [INFO FLW-0940] 6_final  fast  setup    -36.0 ps  tns     -703.7 ps  hold    -66.8 ps
    [INFO FLW-0940] 6_final  slow  clock mean  566.2 ps  min  491.9  max  676.6  spread  184.6  sinks 7471
    [INFO FLW-0945] 6_final  slow  u_lane0    pin  301.6 ps  registers  505.3 to  582.8  offset  +16.6
    [INFO FLW-0945] 6_final  slow  u_decoder  pin  381.0 ps  registers  577.1 to  617.6  offset  +51.4

3. Causes
=========

The worst setup path starts at ``u_lane0`` and ends at the ``cw`` buffer
head (``u_merge/u_buffer/head_data[316]``). The lane's view gives 543 to
577 ps from its clock pin to ``out_data`` and ``out_tags``, its own tree
included, and the path then crosses the strip twice through the two mux
levels of the merge, to the slice of the ``cw`` buffer under its pins. The
outside share of 533 ps was derived for a 590 um die. On the 689 um die the
wire alone takes most of it, so no repair closes these paths. The fix is a
register stage for each lane's output at the top, by the lane, with a
registered ready, so that the crossing of the strip has a cycle of its own.
That changes the top's RTL after freeze, for this report's reason.

The worst hold paths are scan links from the ``cw`` buffer head into its
ring entries, whose clock comes through a clock gate and a deeper tree (up
to 66 ps late at the fast corner). Hold was repaired after the tree but not
after global routing, which this run skipped. An ECO round on the routed top
with the partitions' ECO stage script would add those buffers.

4. Result
=========

===========================  ===============  ===============
Figure                       Run 27 (grt)     Run 30 (final)
===========================  ===============  ===============
Setup WNS, slow              -243.8 ps        -311.9 ps
Setup TNS, slow              .                -289,392 ps
Hold WNS, slow / fast        .                -56.0 / -66.8 ps
Register arrival, slow       589.0 ps         566.2 ps
Register spread, slow        177.1 ps         184.6 ps
Router violations            .                0
Cells                        45,199           45,199
===========================  ===============  ===============

Not done in this run: hold repair after global routing, an ECO round, and
views from the partitions' ECO results.
