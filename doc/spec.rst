========================
Vicosa-CMP specification
========================

1. Design
=========

Vicosa-CMP is the inline compression engine of a CXL memory-expander controller.
It compresses 64-byte write lines in groups of four, a 256-byte super-block (SB)
whose words share up to four 32-bit bases, and it rebuilds single lines from
compressed read beats. The engine is built in ASAP7 at 1.125 GHz (888 ps) with
OpenROAD-flow-scripts.

Write lines enter on the ``wr`` port and are steered to one of four compress
lanes by ``wr_addr[9:8]``. A lane gathers the lines of an SB, selects its bases,
codes each word and sends the record as 64-byte beats. The merge takes one lane
beat a cycle onto the ``cw`` port. Read beats enter on the ``rb`` port, and the
decoder rebuilds the target line and returns it on the ``dl`` port. An APB block
on its own clock holds the control and status registers.

The design has three levels, listed in the table below. Each level name is used
for the module, the macro, ``designs/NAME.json``, ``signoff/NAME.toml`` and the
locked ``signoff/NAME.limits.toml``.

===========  ======================  ==========================================
Level        Instances               Contents
===========  ======================  ==========================================
vicosa_cmp   top level               Port registers, line steering, merge, read
                                     buffers, APB registers, resets, crossings
cmp_lane     u_lane0 to u_lane3      Hardened partition, SB store and compressor
cmp_decoder  u_decoder               Hardened partition, read decoder
===========  ======================  ==========================================

Ports, registers and the outcome of requests that meet on one resource are
given in the Vicosa-CMP interface specification.


2. Clocks and modes
===================

The two clocks are listed below. SDC clock names equal the port names, and the
two clocks are asynchronous to each other.

======  =========  ==========  ==========  ===================================
Clock   Port       ``func``    ``shift``   Domain
======  =========  ==========  ==========  ===================================
core    ``clk``    888 ps      10 ns       Lanes, decoder, top datapath, counters
APB     ``pclk``   10 ns       10 ns       APB slave and its registers
======  =========  ==========  ==========  ===================================

In ``func`` mode ``scan_en`` is 0. In ``shift`` mode ``scan_en`` is 1 and both
clocks run at 10 ns. Clock gates are ``ICGx1`` cells behind ``cmp_clock_gate``
with ``SE`` on ``scan_en``. Synchronizers are instances of ``cmp_sync`` and the
SRAMs are instances of ``cmp_sram_128x64``.


3. Resets
=========

3.1 Structure
-------------

Each domain has an active-low reset, ``rst_n`` for the core and ``presetn`` for
APB. Both are asynchronous at the pins. Each is synchronized in its own domain
by a three-flop chain, a ``cmp_sync`` of two stages followed by one flop, and
the last flop is the domain's synchronous reset. No flop has an asynchronous
reset pin, because ASAP7 has no scan flop with one.

The partitions take the top's synchronized core reset on their ``rst_n`` port
from a flop. The port is synchronous and timed like data. Inside a partition it
is registered once into the active-high ``reset``, replicated where fan-out
needs it.

The following rules hold in both domains:

* No port accepts a transfer while the logic behind it is in reset.
* Port valid and ready flops are cleared from the middle stage of the chain
  (the ``cmp_sync`` output), one cycle ahead of the rest, so that no transfer
  is taken in the first cycle of reset.
* All clock-gate enables are forced to 1 while reset is high, and the stall
  flops reset to "run". A gated stage is therefore cleared even when a stall is
  held through the reset.
* The APB side sees the core reset through a ``cmp_sync`` on ``pclk`` fed from
  the middle stage of the core chain. The core sees the APB reset the same way.

3.2 Effect of each reset
------------------------

The table below gives the effect of each reset when it acts alone and when both
act together.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Core domain
     - APB domain
   * - ``rst_n`` alone
     - Lanes, decoder, merge, buffers, counters and snapshot are cleared. Lines,
       SBs, records and read beats in flight are lost, and a record may stop
       after any beat. The core copy of CTRL returns to its reset value until
       CTRL is sent again.
     - Registers keep their values. ``snap_valid`` is cleared. SNAP and COUNTn
       accesses end with ``pslverr`` while the core is in reset. CTRL is sent
       again when the core leaves reset.
   * - ``presetn`` alone
     - Work in flight continues and reads are unaffected. Counters and the
       snapshot are kept. ``wr_ready`` falls and stays low until the CTRL value
       sent after the reset has been received.
     - CTRL returns to 0x0040_0000 and ``snap_valid`` to 0. All accesses end
       with ``pslverr`` while the domain is in reset. CTRL is sent to the core
       once the reset ends.
   * - Both
     - As for ``rst_n`` alone.
     - As for ``presetn`` alone.

While the core is in reset ``wr_ready`` and ``rb_ready`` are low and
``cw_valid`` and ``dl_valid`` are low. After a reset of either domain,
``wr_ready`` stays low until the first CTRL transfer that follows it has been
received by the core, so that each accepted line is handled under the CTRL
value held in the APB register. Writes wait for as long as the APB domain is in
reset. ``wr_ready`` is high again within 8 ``pclk`` cycles (80 ns) after the
later of the two resets is released at its pin.

3.3 Minimum length
------------------

The synchronizer chain delays the start and the end of a reset by the same
number of cycles. The length needed is therefore the time that the synchronized
reset must stay asserted, plus one cycle that can be lost when the pin is
sampled. A synchronous reset clears all flops of a pipeline in one edge, so the
pipelines themselves need only a few core cycles. The crossing handshakes set
the length, because each must be back to idle on both sides before the reset
ends.

The core reset must be seen by the APB side, which then abandons its open
requests before the core leaves reset. The steps are listed below.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step after the synchronized core reset asserts
     - Worst case
   * - Core reset state reaches the APB side through ``cmp_sync`` (one cycle of
       phase and two stages)
     - 3 ``pclk``
   * - APB side ends a waiting SNAP or COUNTn access with ``pslverr`` and drops
       its CTRL and SNAP requests
     - 1 ``pclk``
   * - Dropped request passes the core's ``cmp_sync`` and reads low before the
       core leaves reset (3 ``clk``, 2.7 ns)
     - 1 ``pclk``
   * - Cycle lost when ``rst_n`` is sampled and when the core state is sampled
       on ``pclk``
     - 1 ``pclk``
   * - Total
     - 6 ``pclk``

The core logic itself needs 4 ``clk`` cycles (3.6 ns) for the partition reset
flops, the forced clock-gate enables and one edge to act, which falls inside the
first step.

The APB reset must clear the requests that it owns and see the core's
acknowledges fall. Its steps are listed below.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - Step after the synchronized APB reset asserts
     - Worst case
   * - CTRL and SNAP request flops are cleared
     - 1 ``pclk``
   * - Cleared request passes the core's ``cmp_sync`` and the core drops its
       acknowledge (4 ``clk``)
     - 1 ``pclk``
   * - Acknowledge low passes the APB side's ``cmp_sync`` (phase and two
       stages)
     - 3 ``pclk``
   * - Cycle lost when ``presetn`` is sampled
     - 1 ``pclk``
   * - Total
     - 6 ``pclk``

The minimum lengths below add two ``pclk`` cycles of margin to each total.

=============  ============================  ==================================
Reset          Minimum low time              Condition
=============  ============================  ==================================
``rst_n``      8 ``pclk`` cycles (80 ns)     Alone or with ``presetn``
``presetn``    8 ``pclk`` cycles (80 ns)     Alone or with ``rst_n``
``rst_n`` of   4 ``clk`` cycles              Partition driven on its own, as in
a partition                                  the lane and decoder testbenches
=============  ============================  ==================================

When both resets act they may overlap in any way and be released in either
order, provided each is low for its own minimum.


4. Formats
==========

4.1 Super-block and addresses
-----------------------------

An SB is 64 little-endian 32-bit words. Line j holds words 16j to 16j+15, and
word i of a line lies at bits [32i+31:32i] of the 512-bit line. ``wr_addr`` is a
byte address whose bits 5:0 are ignored. The SB address is ``wr_addr[39:8]``,
the line index ``wr_addr[7:6]`` and the lane ``wr_addr[9:8]``. The lane receives
the line address ``in_addr = wr_addr[39:6]``, so the SB address is
``in_addr[33:2]`` and the line index ``in_addr[1:0]``. Note that the lane number
is also ``cw_addr[1:0]``.

4.2 Word classes
----------------

A word w is coded against a base b by d = w - b (mod 2^32), read as a signed
value. The classes are listed below.

=====  ==========================  ===========  ===============================
Class  Condition                   Delta bytes  Decoded word
=====  ==========================  ===========  ===============================
0      d = 0                       0            b
1      -128 <= d <= 127            1            b + sign-extended 8-bit delta
2      -32768 <= d <= 32767        2            b + sign-extended 16-bit delta
3      otherwise (raw)             4            the 4 delta bytes, b ignored
=====  ==========================  ===========  ===============================

A word's code is {base index[1:0], class[1:0]}. A class-3 word is stored
verbatim in the coder and taken verbatim in the decoder, with no base added.

4.3 Base selection
------------------

Candidate k is word k of the SB, for k below ``cmp_pkg::CANDIDATES`` (C). C is 8
and may be set from 6 to 12 in ``cmp_pkg`` only, never at an instance. The
coverage of a candidate is the number of still-uncovered words whose class
against it is at most 2.

Four picks are made greedily. Each pick takes the candidate of largest coverage
(lowest index on a tie) as the next base and marks its words covered. Picking
stops when the best coverage is 0, and the unused bases are 0. An unused base is
never chosen for coding. Each word then takes the chosen base of lowest class,
the lowest base index on a tie. A word of class 3 against every chosen base gets
code 4'b0011 and its delta field holds the word itself.

4.4 Record byte stream
----------------------

A compressed record is the byte stream shown below. Its length is
L = 48 + the sum of the delta widths, at most 304 bytes.

===========  ================================================================
Bytes        Contents
===========  ================================================================
0 to 15      Bases 0 to 3, 32 bits each, little-endian
16 to 47     The 64 codes, word 2n in the low nibble of byte 16+n and word
             2n+1 in the high nibble
48 to L-1    Each word's delta in word order, little-endian at its width
             (class 1 the low byte of d, class 2 the low two bytes of d,
             class 3 the word)
===========  ================================================================

The record is raw instead in three cases:

* L > 256.
* ``CTRL.force_raw`` was 1 when the lane took the SB for compression.
* The SB is partial (fewer than four lines).

A raw record is one 64-byte beat for each present line, the line verbatim, in
line order. A compressed record of L bytes takes ceil(L/64) beats, from 1 to 4.
The beat fields are defined in the interface specification, section 5.

4.5 Size classes
----------------

Each record falls into one of the six size classes below, and each class has a
counter.

=======  ==================================================
Counter  Record
=======  ==================================================
COUNT0   Compressed, 1 beat
COUNT1   Compressed, 2 beats
COUNT2   Compressed, 3 beats
COUNT3   Compressed, 4 beats
COUNT4   Raw, full SB (mask 4'hF)
COUNT5   Raw, partial SB
=======  ==================================================

4.6 Read beat
-------------

A read beat ``rb_data[703:0]`` carries one target line, laid out as below.

==========  ================================================================
Bits        Contents
==========  ================================================================
127:0       Bases, base j at [32j+31:32j]
191:128     The line's 16 codes, word i at [128+4i+3:128+4i]
703:192     Packed deltas from bit 192, byte-aligned, in word order,
            little-endian at the code's width, zero-padded
==========  ================================================================

The largest delta field is 16 words of 4 bytes (512 bits), which sets the beat
at 128 + 64 + 512 = 704 bits. A raw line arrives as 16 codes of 4'b0011 with
its 64 bytes as deltas, so the decoder has one path. Bits beyond the used
deltas are ignored.


5. Compress lane
================

5.1 Units
---------

The lane consists of the units listed below.

==================  ==========================================================
Unit                Function
==================  ==========================================================
``lane_ingress``    Port register and three lines of half-line entries,
                    writes 256 bits a cycle into the SB's slot
``lane_slots``      16 slots, the open SB, close rules and the slot queue
``lane_sram_bank``  Four ``cmp_sram_128x64`` (``u_sram0`` to ``u_sram3``)
``lane_compress``   Schedule, pass 1, selection, pass 2, packing and egress
``lane_evaluate``   Pass 1, 8 words a cycle against C candidates
``lane_select``     Four greedy picks, codes and record length
``lane_code``       Pass 2, 8 words a cycle minus their base
``lane_pack``       Header, delta compaction into 64-byte beats
``lane_egress``     Two-beat output buffer
==================  ==========================================================

The SRAM row of a half-line is slot x 8 + line x 2 + half. SRAM m holds words 2m
and 2m+1 of the half-line, so row word k is SB word line x 16 + half x 8 + k.
The SRAM read latency is two cycles, and a write is visible to a read issued in
the next cycle.

5.2 Ingress and slots
---------------------

A sequential stream gives a lane four lines in four cycles, once every 16
cycles. The SRAM write port drains half a line a cycle, so 2.5 lines must be
held during such a burst. The ingress therefore holds three lines, the port
register included, and ``in_ready`` is predicted from the fixed write schedule.

A lane holds one open SB. The open SB closes when its fourth line arrives, when
a line of another SB arrives, when a line index repeats, or after
``cfg_close_idle`` cycles without a line (0 disables the timer). A repeated
line opens a new SB of the same address. Closed SBs join the slot queue in
order. The head of the queue is offered to the engine only after the last
half-line of each present line has been written to the SRAM. A slot is free
again from the cycle after its last read was issued, so a row is never read and
written in one cycle. With all 16 slots taken ``in_ready`` falls until a slot
is freed.

5.3 Schedule
------------

A full SB is handled in a strict 16-cycle slot with the read port busy in
all 16 cycles. Pass 1 of SB n+1 and pass 2 of SB n share the slot as shown below.

=========  ================================  ==================================
Cycles     SRAM read port                    ``lane_select``
=========  ================================  ==================================
0 to 7     Rows of SB n+1 for pass 1         Forms the codes of SB n
8 to 15    Rows of SB n for pass 2           Makes the four picks of SB n+1
=========  ================================  ==================================

The exact cycle chart, with the read and compute latencies, is kept with
``lane_compress``. The raw decision for L > 256 is made before pass 2 data
reaches the packer, so a full SB that turns out raw still takes its 16-cycle
slot. An SB that is partial, or taken while ``force_raw`` is 1, skips pass 1
and selection and uses the read port for two cycles a present line. The
``force_raw`` value is sampled when the engine takes the SB from the queue. The
schedule has no slack, so a stall of pass 2 by a full egress costs throughput.


6. Merge
========

``top_merge`` grants one lane beat a cycle into the ``cw`` output buffer, whose
head is the ``cw`` output register. Among the lanes that offer a beat the grant
rotates in lane order. Beats of different records may interleave, and the beats
of one record stay in order. The grants to the lanes (their ``out_ready``) come
from the buffer's registered fill level, and ``cw_ready`` only pops the buffer.
With four lanes offering beats and ``cw_ready`` high a beat leaves each cycle.

Each record is counted on the ``cw`` transfer of its last beat. The compressed
classes are told apart by ``cw_beat`` + 1 of that beat. A raw record counts as
raw full when ``cw_mask`` is 4'hF and as raw partial otherwise. The six counters
are 32 bits wide and wrap.


7. Read pipeline
================

The read path is a fixed pipeline of seven register stages, listed below.

=====  ==============================  ====================================
Stage  Contents                        Buffer
=====  ==============================  ====================================
1      Top input register              Head of the 2-entry ``rb`` buffer
2      Decoder input register          Head of a 2-entry buffer
3      Offset prefix sums              None
4      Byte expansion to 16 words      None
5      Base plus sign-extended delta   None
6      Decoder output register         Head of a 2-entry buffer
7      Top output register             Head of the 3-entry ``dl`` buffer
=====  ==============================  ====================================

With ``dl_ready`` high, a line whose ``rb`` transfer takes place in cycle t has
``dl_valid`` high in cycle t+7. The decoder alone shows ``out_valid`` 5 cycles
after its input transfer. Both return a line a cycle. The pin-to-pin budget
is 8 cycles, which leaves one stage spare.

A ready input drives only the pop of the output buffer of its port, and each
stall upstream comes from a registered fill level:

* The ``dl`` buffer needs three entries: the head, the line pushed in the cycle
  that ``dl_ready`` falls, and the line pushed while the registered ready to the
  decoder takes effect.
* The decoder output buffer holds two entries. Its registered level freezes the
  decoder stages through their clock-gate enables.
* The top ``rb`` buffer holds two entries, so a beat taken while the decoder's
  registered ``in_ready`` falls is kept. ``rb_ready`` comes from the registered
  level.


8. APB block
============

``top_regs`` is an APB slave on ``pclk`` holding ID, CTRL, STATUS, SNAP and the
six snapshot counters. The register map is in the interface specification,
section 7.

CTRL crosses to the core by a four-phase handshake whose data is held stable
while the request is high. It is sent after each CTRL write, after the APB
reset, and whenever the core leaves reset. The core's copy therefore equals the
APB register once both domains are out of reset and ``STATUS.ctrl_busy`` is 0.
The core copy drives ``cfg_force_raw`` and ``cfg_close_idle`` of all four lanes
from flops.

A SNAP write sends a four-phase request to the core, which copies the six
counters into snapshot flops in one ``clk`` cycle and acknowledges. The APB side
reads the snapshot flops only after the acknowledge has been synchronized back,
and the flops are stable from then on. After a COUNTn read has sampled the
snapshot, ``pready`` stays low until a core reset at the sampling edge would have
shown in the synchronized core-reset state. If it shows, the read ends with
``pslverr``.


9. Throughput
=============

A lane's read port needs 16 cycles for a full SB taken for compression and
2n cycles for a raw SB of n present lines taken without pass 1. The SRAM write
port needs 2n cycles for n lines, which is no more than the read port needs. For
a stream whose SBs are spread evenly over the four lanes, the line rate at the
``wr`` port is

   R = min(1, 4 x n / S) lines a cycle,

where S is the read-port cycles per SB. Each line is 64 bytes, so
R = 1 is 72 GB/s at 1.125 GHz. The ``cw`` port carries at most one beat for each
line, so it does not limit R while ``cw_ready`` is high. The rates for each SB
fill are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Traffic
     - n
     - S
     - Lane limit (lines a cycle)
     - R at ``wr``
   * - Sequential full SBs, compressed or raw for L > 256
     - 4
     - 16
     - 0.25
     - 1 (72 GB/s)
   * - Sequential full SBs with ``force_raw`` set
     - 4
     - 8
     - 0.5
     - 1
   * - Sequential partial SBs
     - 1 to 3
     - 2n
     - 0.5
     - 1
   * - Random single-line writes, lanes uniform
     - 1
     - 2
     - 0.5
     - about 1
   * - Single-line writes all to one lane
     - 1
     - 2
     - 0.5
     - 0.5 (36 GB/s)
   * - Full SBs all to one lane
     - 4
     - 16
     - 0.25
     - 0.25 (18 GB/s)

Random single-line writes load each lane with a quarter of a line a cycle
against its limit of half a line, so the ``wr`` port stays the limit. The only
loss is a short stall when one lane receives more lines within a few cycles than
its three-line ingress can absorb.

The decoder returns a line a cycle whatever the mix of classes, so reads run at
72 GB/s alongside writes. The testbench figures and their limits are listed
below. A rate is counted in lines accepted per 1000 cycles in a steady window.

============================  ==============================  ===============
Figure                        Run                             Limit
============================  ==============================  ===============
``write_lines_per_kcycle``    Top bench ``workload``          at least 990
``read_lines_per_kcycle``     Top bench ``workload``          at least 990
``read_latency_cycles``       Top bench ``workload``          at most 8 (7)
``random_line_rate``          Top bench ``random_lines``      at least 900
``lane_sb_cycles``            Lane bench ``stream``           at most 16
``decoder_latency_cycles``    Decoder bench ``stream``        5
============================  ==============================  ===============


10. Ordering
============

The design keeps order by construction in the following ways:

* All lines of one SB address go to one lane, because the lane is
  ``wr_addr[9:8]``. Records of one SB address therefore leave in arrival order.
* A lane emits its records one after another in the order its SBs closed,
  because the slot queue is first in, first out and the egress does not mix two
  records.
* A repeated line index closes the open SB first, so two writes of one line
  never meet in one record.
* The merge interleaves beats of different lanes only. The order between lanes
  is free.
* The write and read paths share no state. There is no read-after-write
  ordering between ``cw`` and ``rb``, and each ``rb`` beat carries its own data.
* APB has one outstanding access, so register accesses are serialized.

The outcome seen at the ports for each case is listed in the interface
specification, section 8.


11. Timing
==========

11.1 Corners
------------

Paths at all levels run flop to flop through at most one level boundary.
The analysis corners are listed below.

=======  ==========================  ======  ===================================
Corner   Conditions                  Check   Margins
=======  ==========================  ======  ===================================
SS       0.63 V, 100 C, max RC       setup   5% OCV, 27 ps uncertainty
FF       0.77 V, 0 C, min RC         hold    5% OCV, 8 ps uncertainty
=======  ==========================  ======  ===================================

The SRAM macro has a typical view only. It is timed with a 10% derate at both
corners, and the figures that rest on it are estimates. ``cfg_*`` ports are
quasi-static but timed as single-cycle paths. ``rst_n`` and ``presetn`` are
asynchronous at the pins and the ``clk``-``pclk`` crossings are bounded by the
destination period, each exception with its reason in the SDC.

11.2 Top ports
--------------

The top port budgets count from the mean clock arrival at the port registers,
with a minimum of 0. A ready signal takes the budget of its own interface. The
time left inside the top is the period less the budget and the setup
uncertainty.

=================  ===============================  =========  ==============
Interface          Ports                            Outside    Inside
=================  ===============================  =========  ==============
Write lines        ``wr_*`` in, ``wr_ready`` out    400 ps     461 ps
Compressed beats   ``cw_*`` out, ``cw_ready`` in    356 ps     505 ps
Read beats         ``rb_*`` in, ``rb_ready`` out    445 ps     416 ps
Decoded lines      ``dl_*`` out, ``dl_ready`` in    400 ps     461 ps
APB                all APB ports, on ``pclk``       4 ns       about 6 ns
Test (``shift``)   ``scan_*``                       4 ns       about 6 ns
=================  ===============================  =========  ==============

11.3 Partition ports
--------------------

The first partition budgets put 60% of the period outside the lane and
decoder inputs and outputs, 0.6 x 888 = 533 ps, because the top side carries up
to 600 um of buffered wire and the merge multiplexer. That leaves
888 - 533 - 27 = 328 ps inside for the port buffer and the path to the port
register. An input's minimum is 50 ps, the shortest top-side path (clock to
output at FF and the shortest wire). A port register may be 44 ps late and the
hold uncertainty is 8 ps, so a minimum of 0 would need about 52 ps of added
delay on each input, and 50 ps covers nearly all of it. Output minimums are 0.
In ``shift`` mode the partition ports have 4 ns outside.

The budgets are revised once from flat timing with extracted parasitics. The
table of budget against flat arrival for each lane instance and port group,
before and after that revision, is kept in ``runs/``. All four lanes close
against the one revised lane constraint set.


12. Floorplan
=============

12.1 Outlines
-------------

The outlines were fixed at RTL freeze from the utilization targets, counting
cells, taps and macros over the core, and the floorplan checks hold every
level to them. The synthesized netlists are more than twice the plan's
estimate (section 14), so each core was sized from its own netlist at the
target and the top follows from the partition outlines. The utilization below
is that of the placed partitions (runs 6 and 8).

===============  ===========  ===================  ===================  ===========
Level            Utilization  Core (um)            Die (um)             Die area
===============  ===========  ===================  ===================  ===========
``cmp_lane``     53.7%        126.738 x 128.520    128.898 x 130.680    16,845 um2
``cmp_decoder``  50.6%        120.852 x 72.360     123.012 x 74.520     9,167 um2
``vicosa_cmp``   not set      686.664 x 226.260    688.824 x 228.420    157,341 um2
===============  ===========  ===================  ===================  ===========

The top's die has an aspect ratio of 3.02. Its width is four lane outlines, the
decoder, four channels of 8 um, an 8 um gap at each end and the core inset, and
its height is the lane outline over a south strip of 85 um and one channel
(section 12.2).

Partition pins lie on the south edge in the same west-to-east bit order as the
top's pins, at most one pin every two M5 tracks (0.096 um). The decoder's 1,255
pins need 120 um at that pitch, which sets its width at 125 um and its height at
4,230 / 125 = 35 um. The lane's 1,179 pins would need 113 um, so about 1,060 go
on the south edge on M5 and the rest on M3 or the lower parts of the side edges
on M4 and M6.

In each lane the four SRAMs (8.36 x 33.6 um) stand as two stacked pairs, 67.2 um
tall, flush with the north edge. One pair lies against the west edge in
orientation MY and the other against the east edge in R0, with their pins
facing the datapath between them. The ingress and egress sit in the band below
them along the south edge by the ports.

12.2 Top
--------

The partitions stand in one row along the north edge, west to east ``u_lane0``,
``u_lane1``, ``u_decoder``, ``u_lane2``, ``u_lane3``, all in R0, with channels of
at most 12 um. The width is 4 x 102 + 125 + 4 x 12 = 581 um plus 9 um at the two
ends, so about 590 um. The top's logic fills a strip along the south edge under
its pins, 80 to 95 um deep, and the height is 102 + 93 = 195 um, about 3:1. The
merge and the ``cw`` and ``dl`` output buffers are placed in the strip by their
pins. The pocket north of the decoder (149 x 67 um) carries no wide bus and may
hold the APB block and the counters.

Partitions own M1 to M6 and the top's M7 runs north-south, so all east-west
top wires run in the strip on M2, M4 and M6 at about 34 usable tracks per um.
The south pins are spread evenly along the edge in the order given in the
interface specification, section 9. The cut through the channel west of the
decoder lies at 38% of the pins and the cut east of it at 62%. Each write line
bit and each ``cw`` bit crosses a cut once, because the lanes on the far side
need it or the far lane pair drives it. The wires through each cut are counted
below.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Traffic
     - West of decoder
     - East of decoder
   * - Write-line broadcast (512 data, 44 lane fields, 2 ready, 11 ``cfg``)
     - 569
     - 569
   * - Lane outputs to the ``cw`` buffer (512 data, 84 sideband and grant)
     - 596
     - 596
   * - Read beats to the decoder
     - 256
     - 320
   * - Decoded lines to the ``dl`` buffer
     - 192
     - 215
   * - Total
     - 1,613
     - 1,700

The worst cut of 1,700 wires takes 50 um of track, so a strip of 80 to 95 um
uses 53% to 63% of its usable tracks.

12.3 Layers
-----------

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. The top's south pins use M5 and M7, and the west-edge APB and scan pins
use M4 and M6.


13. Clocks, power and test
==========================

13.1 Clock trees
----------------

``clk`` enters at the centre of the south edge. Each partition builds its own
tree with an insertion delay of at most about 200 ps at SS, and the top
balances the partitions' clock pins against its own registers using the latency
from their views. SRAM clock pins join the register tree. Port registers at each
level lie within 5% of the period (44 ps) of the mean arrival.

13.2 Power grid and IR drop
---------------------------

Partitions have M1 and M2 rails and M5 and M6 straps, with supply pins on M6.
The top adds M7 straps joined to the partitions' M6, and an M8 and M9 mesh fed
from an array of points on M9. The 3% static drop is shared as 1.5% at the top
and 1.5% in each partition, because the drops of the levels add.

13.3 SRAM power
---------------

The kit's Liberty for ``fakeregfile_128x64`` charges 1.345 pJ for each rising
and each falling edge on ``rclk`` and on ``wclk``. ``rclk`` runs every cycle and
``wclk`` is gated to write cycles. At full load a lane writes eight half-line
rows every 16 cycles, so ``wclk`` runs half the time. The power of one macro at
full load is worked out below.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Part
     - Working
     - Power
   * - ``rclk``
     - 2 x 1.345 pJ x 1.125 GHz
     - 3.03 mW
   * - ``wclk``
     - 2 x 1.345 pJ x 1.125 GHz x 0.5
     - 1.51 mW
   * - Data and address pins
     - 0.013 pJ a transition, random data
     - about 0.3 mW
   * - Leakage
     - Liberty
     - 0.13 mW
   * - Total
     -
     - about 5.0 mW

This is about 20 mW a lane and 80 mW for the 16 macros, against the 2 mW a
macro (32 mW in all) that the requirements take. Sign-off power and IR drop use
the Liberty's figure, so the grids are sized for it. The Liberty is typical
only (0.7 V, 25 C), so these figures are estimates.

13.4 Cell flavours and scan
---------------------------

LVT is the default flavour and SLVT cells are at most 28% of the cells of each
level. Scan is full and all flops are ``SDFH`` cells. No chain mixes
domains. The lane and the decoder have 8 chains each. The top has 8 core chains
and one APB chain. Top chain i runs from ``scan_in[i]`` through the top's own
segment and chain i of ``u_lane0``, ``u_lane1``, ``u_decoder``, ``u_lane2`` and
``u_lane3`` to ``scan_out[i]``, and chain 8 is the APB chain.


14. Cell counts
===============

The plan estimates (with C = 8) and the counts of the first synthesis in the
project flow (ORFS Yosys, ASAP7 LVT with SLVT allowed, before placement and
scan) are listed below. At C = 8 the lane came to 57,517 cells, so
``CANDIDATES`` is set to 6, the setting nearest the planned size. Even so, every
level is larger than planned. The lane is about 2.4 times its estimate, mostly
in the class units of pass 1 (about 14,700 cells), the packer (9,200) and the
flops of the ingress, slots and egress. The corrected planned sizes are the
measured counts, and the outlines are derived from them (section 12).

=====================  ==================  ===================
Level                  Plan estimate       First synthesis
=====================  ==================  ===================
``cmp_lane``, each     22,000 to 24,000    53,038 (C = 6)
``cmp_decoder``        14,000 to 20,000    33,398
``vicosa_cmp`` alone   about 12,000        26,026
Whole design           about 120,000       271,576
=====================  ==================  ===================

15. RTL freeze
==============

The RTL under ``rtl/`` and the reference model under ``model/`` are frozen at
commit 89c8b55, from which every level is built to layout. The outlines of
section 12.1 were fixed at the same point. A later change to the RTL needs a
reason from a sign-off report, a row of the design review or a failing test,
and is made as an ECO on the routed databases.
