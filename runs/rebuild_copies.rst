==========================================
Rebuild with the strip-region copies
==========================================

Runs 45 to 55 of the run table. Every level was built again from an empty
build folder: the decoder with ``make final-cmp_decoder eco-cmp_decoder
NUM_CORES=4``, the lane with ``make eco-cmp_lane NUM_CORES=8`` side by side,
and the top with ``NUM_CORES=8`` on views of the two routed base databases
while the partition ECOs ran. The top's RTL is the one frozen at aa6a698,
with the reset, send and ``rb`` control copies of review rows R23, R30 and
R32.

1. Decoder (runs 45 and 46)
===========================

The decoder's flow did not change, and its ECO result came out equal to
run 39 in every figure: 42,434 cells, setup +5.6 ps and hold +9.2 ps in the
final report, and SIGNOFF PASS in its whole sign-off run (setup +6.6 ps at
SS, hold +10.0 ps, power 35.5 mW). The ECO's new 10 ps setup margin changed
nothing here, because its repair already ended at +15.5 ps.

2. Lane (runs 47 and 48)
========================

Two changes answered the lane's slew misses of run 40. The flow SDC now sets
``set_max_transition 320``, so every repair holds pins to the sign-off limit
and not to the fast Liberty's own, and the four SRAM write gates are sized
from ICGx1 to ICGx3 before the tree, because clock nets are outside slew
repair. The ECO's setup repair also aims 10 ps above zero, since the
decoder's reroute had cost 9 ps. In the whole sign-off run of the ECO result
the electrical group passes at every corner, and hold passes in both modes
(+2.2 ps). Setup does not::

    fail output_setup/func/SS: -0.066715 ns (at least 0), u_compress/u_egress/read_pointer$_SDFF_PP0_/QN to out_data[206]; 103 of 601 endpoints miss, by 2.484 ns in all
    fail setup/func/SS: -0.003489 ns (at least 0), u_compress/u_evaluate/candidates[11]$_DFF_P_/QN to u_compress/u_evaluate/g_row[0].stored[12]$_DFF_P_/D; 1 of 17066 endpoints miss

The ECO's own report had +10.0 ps before the reroute. The worst path after
it, from the final report::

     4    8.6   40.3   67.6  351.6 v u_compress/u_egress/read_pointer$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_L)
     7   14.3   31.2   39.4  391.0 v u_compress/u_egress/place6466/Y (BUFx6f_ASAP7_75t_L)
    97   91.5   97.7   58.8  449.8 v u_compress/u_egress/place6453/Y (BUFx10_ASAP7_75t_L)
     1    0.6   80.9  143.4  593.2 ^ u_compress/u_egress/_3792_/Y (NAND2x1_ASAP7_75t_SL)
     1    4.2   39.5   43.8  637.0 ^ u_compress/u_egress/_3793_/Y (OA21x2_ASAP7_75t_L)
                             -67.2   slack (VIOLATED)

The read pointer selects the output entry for about 260 bits, and the
second buffer drives 97 loads over the whole egress area. The 143 ps of the
NAND line is mostly the wire to its input on that net. Runs 36, 40 and 48
all end on this path, at -16.5, -7.5 and -66.7 ps, so the figure follows the
router's choice for one large net more than any repair. The fix is at the
cause: a copy of the pointer for each output slice group in the lane RTL, or
a fan-out limit in the lane flow so that no net spans the egress. Neither is
built yet, and the lane's setup stays in ``signoff/pending``.

The table below compares the ECO results of run 40 and run 48.

================================  =============  =============
Figure                            Run 40         Run 48
================================  =============  =============
Cells after the ECO               60,801         58,883
Sign-off setup, func SS           -7.5 ps        -66.7 ps
Sign-off hold, every mode         passes         +2.2 ps
Pins over the slew limit          4 SS, 28 FF    0
Power (TT, workload)              29.1 mW        28.7 mW
Clock mean at SS                  261.8 ps       256.6 ps
================================  =============  =============

3. Stage times and memory
=========================

``scripts/stage_memory.py`` on the logs gives the times below. The lane and
the decoder ran side by side with the top's placement, the helpers' benches
and the mutant run on the same 15 cores, so the routing stages ran slower
than alone (decoder route 63 minutes on four threads, 45 alone).

===========  ==============  ============  ========
Level        Stage           Minutes       Peak GB
===========  ==============  ============  ========
cmp_lane     synth to grt    26            2.3
cmp_lane     route           87.5          21.7
cmp_lane     ECO             86.6          22.7
cmp_decoder  synth to grt    16            1.5
cmp_decoder  route           63.1          11.5
cmp_decoder  ECO             74.0          19.0
vicosa_cmp   synth to place  21            1.9
===========  ==============  ============  ========

4. Top synthesis and placement (runs 49 to 52)
==============================================

Synthesis gives 63,107 cells and 26,545 flops, 1,067 cells more than run 43
for the copies. The first placement (run 50) did not end: the resizer inside
timing-driven global placement worked for 45 minutes on its first round. A
stack sample showed it in the parasitics update of each net it repaired::

    est::EstimateParasitics::updateParasitics()
    rsz::RepairDesign::repairNet(...)
    rsz::RepairDesign::repairDesign(...)
    rsz::Resizer::findResizeSlacks(bool)
    gpl::TimingBase::executeTimingDriven(bool)

``scan_en`` reached 26,908 pins on one net, against 7,514 in run 35. The top
now splits it before placement (``flow/vicosa_cmp/scan_swap.tcl``): leaves of
48 pins in name order under 24 branches, 585 buffers. The first round still
did not finish within 9 minutes, so global placement is no longer timing
driven at the top, and the repair ahead of legalization
(``place_repair.tcl``) stands in for it.

Run 51 then met every functional path after placement but missed the core
``scan_out`` ports by up to 298 ps. Each port's output buffer had been
placed between its pin and ``u_lane3``, which drove it in the RTL, 422 um
from the pin, and the stitch wired the chain's last flop to it there. The
stitch now moves that buffer to its pin. Run 52 placed with WNS +10.2 ps and
no failing endpoint at SS with ideal clocks, 71,212 cells.

5. Top clock tree (runs 53 to 55)
=================================

The trunk script (``clock_trunk.tcl``) was written for the six clock gates
of the top before the stages, each with registers along the whole strip, and
gave every gate a trunk of its own, stacked 2.16 um apart beside the register
trunk. With the stages the top has 370 gates of about 64 registers each, and
their trunks were laid up to 400 um off the strip. Before balancing, gated
groups arrived at up to 990 ps at SS and the balance target was 829 ps, with
3,012 pad buffers in its first round, so run 53 was stopped. A gate whose
registers lie within one trunk stage (130 um) now takes its clock from the
nearest trunk node and gets a leaf tree on its own output. All 370 gates are
local, and only 10 trunk buffers remain.

Run 54 balanced every group to within 17.8 ps of a 581 ps target (mean of
SS and FF), but the target is the latest partition register, so the top's
registers came to a mean of 716 ps at SS against the 540 ps of the
specification, section 13.1, with 3,636 clock buffers. After the tree
stage's repair::

    [INFO FLW-0940] 4_1_cts  slow  setup    -51.7 ps  tns     -997.5 ps  hold    -77.3 ps
    [INFO FLW-0940] 4_1_cts  fast  setup     84.5 ps  tns        0.0 ps  hold    -58.1 ps
    [INFO FLW-0940] 4_1_cts  slow  clock mean  715.8 ps  min  677.3  max  764.3  spread   87.0  sinks 26456
    [INFO FLW-0940] 4_1_cts  cells 99873  buffers 37675  clock buffers 3636

The pads go in front of each gate's clock pin as a chain on the trunk node's
net, so one node drives many chains spread along the strip. A timing run on
the tree database with placement parasitics shows the cost::

    u_lane_out2/u_buffer/g_copy[6].g_group.g_ring[0].g_gated.u_gate/clk_pad8805/A  320.00  572.06 -252.06 (VIOLATED)
    u_lane_out2/u_buffer/g_copy[6].g_group.g_ring[1].entry[387]$_DFF_P_/SI  762.77  545.10 -217.67 (VIOLATED)
    u_merge/u_buffer/head_flags$_DFF_P_/D                                  1555.60 1667.91 -112.31 (VIOLATED)

Pad buffers see up to 572 ps of slew, the groups behind them arrive about
200 ps after their neighbours, and hold misses by up to 218 ps on the chain
and stage inputs of those groups. The global route of run 55 has no overflow
(24.3% of M2 to M7 in use, M4 36%, M6 37%) and, before its repair, setup
-142.9 ps at SS and hold -109.9 ps at FF. It was stopped there, because the
tree itself needs the next change: the pads of each gate placed by the gate
on a net of their own fed from a tap buffer, and a target derived from the
partition pins' feed rather than from the latest partition register. The top
has no routed database from the RTL of aa6a698 yet.
