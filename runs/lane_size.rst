=====================================
Lane size and the candidate count
=====================================

Runs 1 and 3 of the run table, ORFS synthesis of ``cmp_lane`` (Yosys, ASAP7 LVT
with SLVT allowed, ``SYNTH_HIERARCHICAL = 1``).

1. Cause
========

The first synthesis with ``CANDIDATES = 8`` gave 57,517 cells, against a plan of
about 22,000. The hierarchy report shows where they are::

    57517 8.55E+03 cmp_lane
    19179 2.33E+03   lane_evaluate
     9219 1.11E+03   lane_pack
     8052  983.231   lane_select
     6672  910.798 lane_ingress
     5086  753.582 lane_slots
     4353    545.7   lane_code
     3135  503.608   lane_egress

Pass 1 classes 8 words a cycle against every candidate, so ``lane_evaluate``
holds 8 x C subtract-and-classify units of about 215 cells each, plus the
class matrix. The flops of ingress, slots and egress (about 4,200) were
estimated close to their count, but each flop is a whole cell.

2. Fix
======

``CANDIDATES`` scales only the class units, the matrix and the coverage
counters. It was set to 6, the accepted value nearest the planned size.

======================  ==========  ==========
Figure                  C = 8       C = 6
======================  ==========  ==========
Lane cells              57,517      53,038
``lane_evaluate``       19,179      14,680
Lane cell area (um2)    8,550       8,030
======================  ==========  ==========

3. Open
=======

The lane stays at 2.4 times its planned size. Reaching 22,000 would need a
different pass-1 structure (fewer class units over more cycles), which the
16-cycle slot leaves no room for. The measured counts replace the estimates in
the specification, section 14.
