==================================
Vicosa-CMP interface specification
==================================

1. Top level ports
==================

``vicosa_cmp`` connects to the controller fabric through four valid/ready
interfaces on its south edge, and to the APB bus and the scan chains on its
west edge. Its ports are listed below. Data ports carry words little-endian,
word i at bits [32i+31:32i].

.. list-table::
   :header-rows: 1
   :widths: 16 8 8 10 58

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 888 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in ``func`` mode
   * - ``scan_in``
     - in
     - 9
     - ``clk``, ``pclk``
     - Chains 0 to 7 on ``clk``, chain 8 (APB) on ``pclk``
   * - ``scan_out``
     - out
     - 9
     - ``clk``, ``pclk``
     - Chains 0 to 7 on ``clk``, chain 8 (APB) on ``pclk``
   * - ``wr_valid``
     - in
     - 1
     - ``clk``
     - Write line offered
   * - ``wr_ready``
     - out
     - 1
     - ``clk``
     - Write line accepted
   * - ``wr_data``
     - in
     - 512
     - ``clk``
     - Line data
   * - ``wr_addr``
     - in
     - 40
     - ``clk``
     - Byte address, bits 5:0 ignored
   * - ``wr_tag``
     - in
     - 8
     - ``clk``
     - Line tag, returned in ``cw_tags``
   * - ``cw_valid``
     - out
     - 1
     - ``clk``
     - Record beat offered
   * - ``cw_ready``
     - in
     - 1
     - ``clk``
     - Record beat accepted
   * - ``cw_data``
     - out
     - 512
     - ``clk``
     - Record bytes of this beat
   * - ``cw_bytes``
     - out
     - 7
     - ``clk``
     - Valid bytes in the beat, 1 to 64
   * - ``cw_beat``
     - out
     - 2
     - ``clk``
     - Beat index, or the line index in a raw record
   * - ``cw_last``
     - out
     - 1
     - ``clk``
     - Last beat of the record
   * - ``cw_raw``
     - out
     - 1
     - ``clk``
     - Raw record
   * - ``cw_mask``
     - out
     - 4
     - ``clk``
     - Present lines, bit j for line j
   * - ``cw_addr``
     - out
     - 32
     - ``clk``
     - SB address (``wr_addr[39:8]``)
   * - ``cw_tags``
     - out
     - 32
     - ``clk``
     - Line tags, tag j at [8j+7:8j], 0 for an absent line
   * - ``rb_valid``
     - in
     - 1
     - ``clk``
     - Read beat offered
   * - ``rb_ready``
     - out
     - 1
     - ``clk``
     - Read beat accepted
   * - ``rb_data``
     - in
     - 704
     - ``clk``
     - Bases, codes and deltas of one line
   * - ``rb_tag``
     - in
     - 8
     - ``clk``
     - Read tag, returned in ``dl_tag``
   * - ``dl_valid``
     - out
     - 1
     - ``clk``
     - Decoded line offered
   * - ``dl_ready``
     - in
     - 1
     - ``clk``
     - Decoded line accepted
   * - ``dl_data``
     - out
     - 512
     - ``clk``
     - Decoded line
   * - ``dl_tag``
     - out
     - 8
     - ``clk``
     - ``rb_tag`` of the read beat
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - Register byte address
   * - ``psel``
     - in
     - 1
     - ``pclk``
     - Slave select
   * - ``penable``
     - in
     - 1
     - ``pclk``
     - Access phase
   * - ``pwrite``
     - in
     - 1
     - ``pclk``
     - Write access
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - Read data, 0 on an error
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - Access complete
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - Access failed, valid with ``pready``


2. Partition ports
==================

2.1 cmp_lane
------------

All ports of ``cmp_lane`` are on ``clk``. Its ports are listed below.

==================  ====  =====  ================================================
Port                Dir   Width  Description
==================  ====  =====  ================================================
``clk``             in    1      Core clock
``rst_n``           in    1      Synchronous reset, active low, registered inside
``scan_en``         in    1      Scan shift enable, drives the clock gates' SE
``scan_in``         in    8      Scan chains in, unread in RTL
``scan_out``        out   8      Scan chains out, 0 in RTL
``cfg_force_raw``   in    1      CTRL.force_raw, quasi-static, registered inside
``cfg_close_idle``  in    10     CTRL.close_idle, quasi-static, registered inside
``in_valid``        in    1      Line offered
``in_ready``        out   1      Line accepted
``in_data``         in    512    Line data
``in_addr``         in    34     Line address (``wr_addr[39:6]``)
``in_tag``          in    8      Line tag
``out_valid``       out   1      Record beat offered
``out_ready``       in    1      Record beat accepted
``out_data``        out   512    As ``cw_data``
``out_bytes``       out   7      As ``cw_bytes``
``out_beat``        out   2      As ``cw_beat``
``out_last``        out   1      As ``cw_last``
``out_raw``         out   1      As ``cw_raw``
``out_mask``        out   4      As ``cw_mask``
``out_addr``        out   32     As ``cw_addr``
``out_tags``        out   32     As ``cw_tags``
==================  ====  =====  ================================================

2.2 cmp_decoder
---------------

All ports of ``cmp_decoder`` are on ``clk``. Its ports are listed below.

=============  ====  =====  ===================================================
Port           Dir   Width  Description
=============  ====  =====  ===================================================
``clk``        in    1      Core clock
``rst_n``      in    1      Synchronous reset, active low, registered inside
``scan_en``    in    1      Scan shift enable, drives the clock gates' SE
``scan_in``    in    8      Scan chains in, unread in RTL
``scan_out``   out   8      Scan chains out, 0 in RTL
``in_valid``   in    1      Read beat offered
``in_ready``   out   1      Read beat accepted
``in_data``    in    704    As ``rb_data``
``in_tag``     in    8      As ``rb_tag``
``out_valid``  out   1      Decoded line offered
``out_ready``  in    1      Decoded line accepted
``out_data``   out   512    As ``dl_data``
``out_tag``    out   8      ``in_tag`` of the beat
=============  ====  =====  ===================================================

The top drives ``u_lane0`` to ``u_lane3`` and ``u_decoder`` as follows. Line
steering sends each line to lane ``wr_addr[9:8]``. All lanes take the same
``cfg_*`` values from the core copy of CTRL. Scan chain i (0 to 7) enters at
``scan_in[i]`` and runs through ``u_lane0``, ``u_lane1``, ``u_decoder``,
``u_lane2`` and ``u_lane3`` to ``scan_out[i]``. ``scan_out[8]`` is 0 in RTL
because the APB chain is inserted by the flow.


3. Transfer rules
=================

A transfer takes place at a rising ``clk`` edge at which valid and ready are
both high. The same rule holds at the valid/ready ports of all levels.

* A source that raises valid keeps valid and its data unchanged until the
  transfer. The engine's outputs obey this, and the engine requires it of
  ``wr`` and ``rb`` (and of the partition inputs).
* Ready may rise and fall at any time without a transfer. The engine's ready
  outputs never depend on valid in the same cycle.
* Each data or valid input reaches a flop through at most a buffer, and each
  output, ready included, comes from a flop.
* A ready input is the one exception. It may drive a few gates to the pointer
  and valid flops of its port's output buffer, because the transfer happens
  in the cycle that both are high. Each stall further upstream comes from the
  buffer's registered fill level.
* While the logic behind a port is in reset its ready and valid outputs are
  low. The reset rules and minimum lengths are in the Vicosa-CMP specification,
  section 3.

Any pattern of ``cw_ready`` and ``dl_ready`` is allowed. No beat or line is lost,
repeated or changed by a stall.


4. Write lines
==============

Each ``wr`` transfer carries one 64-byte line. Its SB address is
``wr_addr[39:8]``, its line index ``wr_addr[7:6]`` and its lane
``wr_addr[9:8]``. ``wr_tag`` is not interpreted and comes back in ``cw_tags``
of the record that holds the line. Lines of one SB may arrive in any order and
need not be consecutive. After a reset of either domain ``wr_ready`` stays low
until CTRL has reached the core, as the Vicosa-CMP specification states in
section 3.2.


5. Record beats
===============

Each line accepted on ``wr`` leaves in exactly one record on ``cw``. The beat
fields of the two kinds of record are listed below. The record byte stream and
the raw rules are given in the Vicosa-CMP specification, section 4.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Field
     - Compressed record of L bytes
     - Raw record
   * - ``cw_data``
     - Record bytes 64b to 64b+63 of beat b, byte k of the beat at bits
       [8k+7:8k], zero beyond ``cw_bytes``
     - The line verbatim
   * - ``cw_bytes``
     - min(64, L - 64b)
     - 64
   * - ``cw_beat``
     - b, from 0 to ceil(L/64) - 1
     - Line index
   * - ``cw_last``
     - 1 on beat ceil(L/64) - 1
     - 1 on the highest present line
   * - ``cw_raw``
     - 0
     - 1
   * - ``cw_mask``
     - 4'hF
     - Present lines
   * - ``cw_addr``
     - SB address
     - SB address
   * - ``cw_tags``
     - {tag3, tag2, tag1, tag0}
     - {tag3, tag2, tag1, tag0}, 0 for an absent line

``cw_mask``, ``cw_addr`` and ``cw_tags`` are the same on all beats of a
record. The lane's ``out_*`` ports carry the same fields.


6. Read beats and decoded lines
===============================

Each ``rb`` transfer gives exactly one ``dl`` line, and lines leave in the order
of their read beats. ``dl_tag`` is the ``rb_tag`` of the beat, and tags are not
checked. ``dl_data`` word i is word i of the line decoded from the beat's base,
code and delta (Vicosa-CMP specification, section 4.6). The latency is given in
section 7 of that document. The read path holds no state between beats, so any
sequence of beats is decoded one by one.


7. Registers
============

7.1 Map
-------

The registers are 32 bits wide at the byte offsets below. ``paddr[1:0]`` must be
0.

==============  ==========  ======  ============  ===============================
Offset          Name        Access  Reset         Contents
==============  ==========  ======  ============  ===============================
0x000           ID          RO      0x5643_4D50   Constant
0x004           CTRL        RW      0x0040_0000   Compression control
0x008           STATUS      RO      see 7.2       Reset, snapshot and CTRL state
0x00C           SNAP        WO      none          Snapshot request
0x010           COUNT0      RO      none          Compressed records of 1 beat
0x014           COUNT1      RO      none          Compressed records of 2 beats
0x018           COUNT2      RO      none          Compressed records of 3 beats
0x01C           COUNT3      RO      none          Compressed records of 4 beats
0x020           COUNT4      RO      none          Raw records of a full SB
0x024           COUNT5      RO      none          Raw records of a partial SB
==============  ==========  ======  ============  ===============================

7.2 Fields
----------

The fields are listed below. Bits not listed read as 0 and ignore writes.

=========  =====  =================  =====  =================================================
Register   Bits   Field              Reset  Description
=========  =====  =================  =====  =================================================
CTRL       0      ``force_raw``      0      Send every SB as a raw record
CTRL       25:16  ``close_idle``     64     Idle ``clk`` cycles before an open SB closes,
                                            0 disables the timer
STATUS     0      ``core_in_reset``  none   Core reset as synchronized to ``pclk``
STATUS     1      ``snap_valid``     0      The snapshot holds data from a completed SNAP
STATUS     2      ``ctrl_busy``      1      A CTRL transfer to the core is open or queued,
                                            which includes the time from a core reset until
                                            the value sent after it has been received
SNAP       0      ``snap``           none   Write 1 to copy the six counters into the snapshot
COUNTn     31:0   ``count``          none   Snapshot of counter n, 32 bits, wrapping
=========  =====  =================  =====  =================================================

``core_in_reset`` follows the core reset with a lag of up to three ``pclk``
cycles. ``ctrl_busy`` is 1 after the APB reset because CTRL is then sent to the
core.

7.3 Side effects
----------------

A CTRL write updates the register at once and starts a transfer to the core. A
write while ``ctrl_busy`` is 1 does not wait, and the newest value is sent when
the open transfer ends. The core uses ``force_raw`` for an SB when it takes the
SB for compression, and ``close_idle`` from the cycle it arrives. Which SBs in
flight see a new value is free, so a testbench must wait for ``ctrl_busy`` to
read 0 before relying on it. ``ctrl_busy`` reads 0 from the eighth ``pclk`` edge
after the setup phase of the CTRL write. For a write made while ``ctrl_busy`` is
1, the count starts when the open transfer ends.

A SNAP write with bit 0 set waits until the core has copied the six counters
into the snapshot, then sets ``snap_valid``. The copy is made at one ``clk``
edge during the wait. A record whose last ``cw`` transfer falls inside the wait
may or may not be included, so exact counts are compared only when ``cw`` has
been idle through the SNAP access. A SNAP write with bit 0 clear has no effect.

A COUNTn read returns the snapshot. After the data has been sampled, ``pready``
stays low until a core reset at the sampling edge would have shown in
``core_in_reset``. If it shows, the read ends with ``pslverr``.

7.4 Responses
-------------

The APB interface follows the AMBA APB protocol with ``pready`` and ``pslverr``.
The response to each access is listed below. An access that ends with
``pslverr`` has no effect and returns 0.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Access
     - Condition
     - Response
   * - Any access
     - ``presetn`` domain in reset
     - ``pslverr``, no wait
   * - Read ID, CTRL or STATUS, write CTRL
     - Otherwise
     - OKAY, no wait
   * - SNAP write or COUNTn read
     - Core in reset, or the core enters reset during the wait
     - ``pslverr``, and ``snap_valid`` is cleared
   * - SNAP write, bit 0 set
     - Core out of reset
     - OKAY after the snapshot is taken
   * - SNAP write, bit 0 clear
     - Core out of reset
     - OKAY, no wait
   * - COUNTn read
     - ``snap_valid`` is 0
     - ``pslverr``, no wait
   * - COUNTn read
     - ``snap_valid`` is 1
     - OKAY with the snapshot after the hold of section 7.3
   * - Write ID, STATUS or COUNTn, read SNAP
     - Always
     - ``pslverr``, no wait
   * - Offset above 0x024 or ``paddr[1:0]`` not 0
     - Always
     - ``pslverr``, no wait

Each access ends within 16 ``pclk`` cycles of its setup phase. A testbench
waits on ``pready`` and does not count wait states.


8. Meeting cases
================

The outcome of each case in which requests meet on one address or resource is
listed below. Where the order is free, a testbench must accept any order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - The same line index twice in an open SB
     - The repeated index closes the open SB, which leaves as a raw partial
       record. The second write opens a new SB of the same address and leaves
       in a later record. Nothing is merged or overwritten.
   * - Lines of one SB in any order (for example 1, 2, 3, 0)
     - One record of the SB, coded from the words in word order. Raw beats
       leave in line order.
   * - The same SB address in two records
     - The records leave in arrival order from one lane and their beats never
       interleave.
   * - Records of one lane
     - They leave in the order their SBs closed, one after another. The lane is
       ``cw_addr[1:0]``.
   * - Records of different lanes
     - The order is free. Their beats may interleave on ``cw``, while the beats
       of each record stay in beat order. The merge grants lanes that offer a
       beat in rotating order.
   * - A read beat for an SB whose write is still pending
     - The order is free. There is no read-after-write ordering between ``cw``
       and ``rb``, and the controller must not send a read beat for data it has
       not received as ``cw`` beats. The engine decodes the beat it is given,
       because each ``rb`` beat carries its own data.
   * - Read beats with equal tags
     - Each beat gives one line, in ``rb`` order.
   * - A CTRL write while lines flow
     - SBs taken before the new value arrives use the old one. Which SBs fall
       in that window is free.
   * - A SNAP write while records complete
     - Records counted before the copy edge are included. The position of the
       edge within the wait is free.
   * - An APB write racing a snapshot
     - Cannot occur, because APB has one outstanding access. A CTRL write during
       a SNAP wait is impossible.
   * - A counter passing 2^32 - 1
     - It wraps to 0.
   * - A core reset while records or lines are in flight
     - Lines accepted and not yet sent in full are lost. A record may stop
       after any beat and is not completed. Read beats in flight are lost. Beats
       already transferred stand.
   * - A SNAP or COUNTn access meeting a core reset
     - ``pslverr``, never wrong data.
   * - A CTRL transfer meeting either reset
     - CTRL is sent again once both domains are out of reset, and the core copy
       then equals the APB register.


9. Pin order
============

The top's south pins are given below in groups from west to east. Within a
slice the lowest bit lies furthest west. The 64-bit data slices of ``wr``,
``cw``, ``rb`` and ``dl`` are interleaved, the three extra ``rb`` slices are
spread among them, and the sideband with ``clk`` and ``rst_n`` sits near the
centre. The pin script of the flow reads this table.

.. table:: South edge pin groups, west to east

   =====  =====================  ====
   Group  Pins                   Bits
   =====  =====================  ====
   1      wr_data[63:0]          64
   2      cw_data[63:0]          64
   3      rb_data[63:0]          64
   4      dl_data[63:0]          64
   5      wr_data[127:64]        64
   6      cw_data[127:64]        64
   7      rb_data[127:64]        64
   8      dl_data[127:64]        64
   9      rb_data[575:512]       64
   10     wr_data[191:128]       64
   11     cw_data[191:128]       64
   12     rb_data[191:128]       64
   13     dl_data[191:128]       64
   14     wr_data[255:192]       64
   15     cw_data[255:192]       64
   16     rb_data[255:192]       64
   17     dl_data[255:192]       64
   18     wr_valid               1
   19     wr_ready               1
   20     wr_tag[7:0]            8
   21     wr_addr[39:0]          40
   22     cw_valid               1
   23     cw_ready               1
   24     cw_bytes[6:0]          7
   25     cw_beat[1:0]           2
   26     cw_last                1
   27     cw_raw                 1
   28     cw_mask[3:0]           4
   29     cw_addr[31:0]          32
   30     cw_tags[31:0]          32
   31     clk                    1
   32     rst_n                  1
   33     rb_valid               1
   34     rb_ready               1
   35     rb_tag[7:0]            8
   36     dl_valid               1
   37     dl_ready               1
   38     dl_tag[7:0]            8
   39     wr_data[319:256]       64
   40     cw_data[319:256]       64
   41     rb_data[319:256]       64
   42     dl_data[319:256]       64
   43     wr_data[383:320]       64
   44     cw_data[383:320]       64
   45     rb_data[383:320]       64
   46     dl_data[383:320]       64
   47     rb_data[639:576]       64
   48     wr_data[447:384]       64
   49     cw_data[447:384]       64
   50     rb_data[447:384]       64
   51     dl_data[447:384]       64
   52     rb_data[703:640]       64
   53     wr_data[511:448]       64
   54     cw_data[511:448]       64
   55     rb_data[511:448]       64
   56     dl_data[511:448]       64
   =====  =====================  ====


The APB and scan pins on the west edge are given below from south to north.
Within a port the lowest bit lies furthest south.

.. table:: West edge pins, south to north

   =====  =====================  ====
   Group  Pins                   Bits
   =====  =====================  ====
   1      pclk                   1
   2      presetn                1
   3      paddr[11:0]            12
   4      psel                   1
   5      penable                1
   6      pwrite                 1
   7      pwdata[31:0]           32
   8      prdata[31:0]           32
   9      pready                 1
   10     pslverr                1
   11     scan_en                1
   12     scan_in[8:0]           9
   13     scan_out[8:0]          9
   =====  =====================  ====

The south pins are placed on M5 and M7 and the west pins on M4 and M6.
