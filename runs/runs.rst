=======================
Vicosa-CMP run table
=======================

Every run that decided something is listed below, newest last. Slack is the
worst setup slack at the slow corner (SS, 0.63 V, 100 C) with 5% derates,
27 ps uncertainty, scan flops and ideal clocks. Hold, overflow and DRC stay
empty until clock trees and routing exist.

===  ===========  ===========  ========  ==========  ====  ========  ===  ========  ===============================
Run  Level        Stage        WNS (ps)  TNS (ps)    Hold  Overflow  DRC  Cells     Note
===  ===========  ===========  ========  ==========  ====  ========  ===  ========  ===============================
1    cmp_lane     synthesis    .         .           .     .         .    57,517    CANDIDATES 8, plan 22,000
2    cmp_lane     global place -143.3    -173,486    .     .         .    58,851    CANDIDATES 8, scan_en at 533 ps
3    cmp_lane     synthesis    .         .           .     .         .    53,038    CANDIDATES 6
4    cmp_lane     global place -77.0     -500        .     .         .    .         chain 7 ends across the die
5    cmp_lane     global place -59.6     -223        .     .         .    52,802    chains turned toward their pins
6    cmp_lane     detail place +11.0     0           .     .         .    52,806    core 126.7 x 128.5 um, 53.7%
7    cmp_decoder  global place +26.5     0           .     .         .    32,876    scan_en budget fixed
8    cmp_decoder  detail place +34.2     0           .     .         .    32,881    core 120.9 x 72.4 um, 50.6%
9    vicosa_cmp   detail place -74.0     -4,860      .     .         .    34,958        first views, from 3_place
10   vicosa_cmp   detail place +11.6     0           .     .         .    34,436    die 688.6 x 228.4 um
11   vicosa_cmp   detail place -25.7     -108        .     .         .    34,435    newer lane view, GP overflow 925
===  ===========  ===========  ========  ==========  ====  ========  ===  ========  ===============================

Records of the runs that changed the design or the flow are kept beside this
table: lane size and ``CANDIDATES`` (runs 1 to 3), lane placement (runs 2 and
4 to 6) and top placement (runs 9 to 11).
