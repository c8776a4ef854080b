Interface
=========

Squaresail-CCA is seen from outside through the ports of ``cca_top``: a sample
input on its own clock, a 64-bit packet link in each direction to the MAC, the
busy bitmap, an IEEE 1149.1 TAP and the scan ports. Each partition
(``cca_segment``) is seen by the top through its own ports, which are specified
here too because the partition is hardened and tested alone.

All data buses are unsigned unless marked signed, in which case they are two's
complement. Bit 0 is the least significant bit. A cycle is a ``core_clk``
cycle unless another clock is named.

Top ports
---------

========================  =====  =========  ==================================================
port                      dir    clock      function
========================  =====  =========  ==================================================
``sample_clk``            in     \-         sample clock, 320 MHz
``sample_rst_n``          in     async      sample-domain reset, active low
``sample_valid``          in     sample     one complex sample on ``sample_i``, ``sample_q``
``sample_i[11:0]``        in     sample     in-phase sample, signed
``sample_q[11:0]``        in     sample     quadrature sample, signed
``core_clk``              in     \-         core clock, up to 1.06 GHz
``core_rst_n``            in     async      core-domain reset, active low
``mac_in_valid``          in     core       request packet valid
``mac_in_data[63:0]``     in     core       request packet
``mac_in_ready``          out    core       request accepted in a cycle with ``mac_in_valid``, driven by a flop
``mac_out_valid``         out    core       report packet valid, driven by a flop
``mac_out_data[63:0]``    out    core       report packet, driven by flops
``mac_out_ready``         in     core       report taken in a cycle with ``mac_out_valid``
``mac_busy[15:0]``        out    core       busy bitmap, bit *g* for subchannel *g*, driven by flops
``tck``                   in     \-         test clock, up to 50 MHz
``tms``                   in     tck        test mode select
``tdi``                   in     tck        test data in
``tdo``                   out    tck fall   test data out, changes on the falling edge
``tdo_en``                out    tck fall   high while ``tdo`` is driven (Shift-IR, Shift-DR)
``trst_n``                in     async      TAP reset, active low
``test_mode``             in     static     high in scan shift and capture
``scan_en``               in     static     high in scan shift
``scan_in[31:0]``         in     core       scan chain inputs
``scan_out[31:0]``        out    core       scan chain outputs
========================  =====  =========  ==================================================

Subchannel *g* (0 to 15) is the *g*-th 20 MHz subchannel of the 320 MHz
channel, counted from the lowest frequency. Partition *p* owns subchannels
4\ *p* to 4\ *p* + 3; within a partition they are numbered *k* = 0 to 3, so
*g* = 4\ *p* + *k*.

Partition ports
---------------

===========================  =====  ============================================
port                         dir    function
===========================  =====  ============================================
``core_clk``                 in     core clock
``rst_n``                    in     synchronous reset, active low
``in_valid``                 in     one input sample; at most one every 3 cycles
``in_i[11:0]``               in     in-phase sample, signed
``in_q[11:0]``               in     quadrature sample, signed
``cfg_valid``                in     register access, one cycle
``cfg_write``                in     1 write, 0 read
``cfg_addr[7:0]``            in     register word address
``cfg_wdata[31:0]``          in     write data
``cfg_rdata[31:0]``          out    read data, valid with ``cfg_rvalid``
``cfg_rvalid``               out    read data valid, one cycle
``evt_valid``                out    event valid, one cycle
``evt_data[47:0]``           out    event (format below)
``floor_hold[3:0]``          in     top's busy bit for subchannel *k*
``sub_valid``                out    one 20 Msps subchannel sample
``sub_index[1:0]``           out    subchannel *k* of that sample
``sub_i[11:0]``              out    subchannel sample, in-phase, signed
``sub_q[11:0]``              out    subchannel sample, quadrature, signed
``bist_mode``                in     BIST select from the top
``bist_start``               in     starts March C- on all four macros, one cycle
``bist_done``                out    all four macros finished; held until ``bist_mode`` falls
``bist_fail[3:0]``           out    per macro, valid with ``bist_done``
``test_mode``                in     scan test mode
``scan_en``                  in     scan shift enable
``scan_in[7:0]``             in     scan segment inputs
``scan_out[7:0]``            out    scan segment outputs
===========================  =====  ============================================

The top registers every signal that it sends to or takes from a partition,
on both sides of the channel, so each partition port has a full cycle less the
channel wire.

Every partition output but ``scan_out`` is driven directly by a flop, with no
logic between the flop and the port, so the partition's timing view gives
each output the flop's own clock-to-output path for setup and for hold.
``scan_out`` is tied to zero in the RTL and is driven by the scan chains after
stitching. If ``rst_n`` is first low in cycle *c*, every output is zero from
cycle *c* + 1 while ``rst_n`` stays low and in the first two cycles after it
rises. ``cfg_rdata``, ``cfg_rvalid``, ``evt_valid``, ``evt_data`` and the
``sub_*`` outputs behave the same way while the functional logic is held in
reset for BIST (*Partition back end*, Reset and BIST).

Partition macro index for ``bist_fail``: 0 is HB4 bank 0 (64x28), 1 is HB4
bank 1 (64x28), 2 is the sample history (128x64), 3 is the metric store
(256x64).

``bist_start`` is taken only in a cycle in which ``bist_mode`` is also high,
including the first such cycle. A start during or after a run restarts all
four controllers and clears their done and fail flags, and ``bist_done`` and
``bist_fail`` are 0 from the third cycle after the start. The controllers are
held in reset while ``bist_mode`` is low outside test mode, so ``bist_done``
shows only a run that was started after ``bist_mode`` last rose. When
``bist_mode`` falls and rises again, ``bist_done`` and ``bist_fail`` stay 0
until a run started after the rise has finished.

Partition register bus
----------------------

A request is a single cycle with ``cfg_valid`` high. A write takes effect at
the end of the following cycle. A read returns ``cfg_rvalid`` high exactly two
cycles after the request, with ``cfg_rdata``; in every other cycle
``cfg_rdata`` is zero. The top issues at most one request every four cycles,
so requests never overlap. Requests in a cycle in which ``rst_n`` is low or
``bist_mode`` is high, and in the 17 cycles from the one in which
``bist_mode`` falls, are ignored and return no ``cfg_rvalid``. A read of an
address that holds no register returns zero. Writes to read-only registers
are ignored.

The partition's registers are listed in `Partition registers`_.

Events
------

``evt_data`` on the partition and the event packet on ``mac_out`` carry the
same fields.

=========  ============  ====================================================
bits       field         meaning
=========  ============  ====================================================
47:44      kind          see the table of kinds
43:42      subchannel    *k* within the partition
41:40      reserved      zero
39:24      timestamp     subchannel sample index (below)
23:0       metric        depends on the kind
=========  ============  ====================================================

The subchannel sample index counts HB4 outputs of one subchannel, modulo
65,536, from 0 for the first output after reset. All subchannels of all
partitions produce outputs in step, so indices from different partitions
compare directly. One index step is 50 ns at the line rate.

======  =================  ======================================================
kind    name               meaning
======  =================  ======================================================
1       ``STF_DETECT``     short training field detected; metric is block power
2       ``LTF_TIMING``     index of the first sample of the first long symbol;
                           metric is the LTF correlation magnitude
3       ``ENERGY_START``   block power rose above the ED threshold
4       ``ENERGY_END``     block power fell below the ED threshold
5       ``DETECT_END``     after an ``STF_DETECT``, block power fell below the
                           level that the detection's own power sets
======  =================  ======================================================

The partition's event output is a single cycle with ``evt_valid`` high, with
no back-pressure. The top writes each partition's events into a queue of four
for that partition and merges the four queues at one event a cycle (*Top
datapath*, Event collector). An event that finds its partition's queue holding
four events, even with one leaving in that cycle, is dropped and counted in
``COLLECTOR_DROPPED``. Events of one partition keep their order. Events of
different partitions that arrive in the same cycle are merged round robin,
starting from the partition after the one served last, so their order on
``mac_out`` is free and only their timestamps order them.

Subchannel samples
------------------

Each HB4 output appears once on ``sub_valid`` with its ``sub_index``, 12 bits
I and Q at the full scale of the 20 Msps signal. The four subchannels appear in
order 0, 1, 2, 3 and then repeat, one every 12 cycles at the full input rate.

MAC request packets
-------------------

A packet is transferred in a cycle with ``mac_in_valid`` and ``mac_in_ready``
both high. ``mac_in_ready`` does not depend on ``mac_in_valid`` or on the
packet.

=========  =========  ====================================================
bits       field      meaning
=========  =========  ====================================================
63:60      opcode     1 write, 2 read; others are ignored
59:56      target     0 to 3 partition *p*, 15 the top; others: see below
55:48      tag        returned in the read response
47:40      reserved   zero
39:32      address    register word address at the target
31:0       data       write data; zero for a read
=========  =========  ====================================================

``mac_in_ready`` is low while the link is closed for a core reset or for BIST
(`MAC ports in reset and BIST`_), while a partition access is in progress,
from the acceptance of a read until the cycle after its response packet has
been transferred on ``mac_out``, and for the two cycles after each accepted
request, so at most one request is accepted every three cycles. A request
presented while ``mac_in_ready`` is low stays with the MAC, so a read never
finds the read response slot in use. Writes are posted and give no response.
A read gives exactly one read-response packet. A read of an unknown target
returns a response with the error bit set and data zero; a write to it is
ignored. Requests are carried out in the order accepted.

MAC report packets
------------------

A packet is transferred in a cycle with ``mac_out_valid`` and
``mac_out_ready`` both high. Once ``mac_out_valid`` is high, it and
``mac_out_data`` hold until the transfer.

=========  ===============================================================
type       fields
=========  ===============================================================
1          read response: [59:56] target, [55:48] tag, [47] error,
           [39:32] address, [31:0] data
2          event: [59:56] subchannel *g*, [55:52] kind, [51:36] timestamp,
           [23:0] metric
3          L-SIG report: [59:56] subchannel *g*, [55:52] status,
           [51:48] RATE field, [47:36] LENGTH field, [35:23] duration in
           microseconds, [15:0] LTF timestamp
4          bitmap change: [31:16] subchannel sample index, [15:0] busy bitmap
5          loss report: [47:32] events dropped, [31:16] L-SIG reports
           dropped, [0] bitmap change was held back
=========  ===============================================================

Bits 63:60 hold the type. Bits not listed are zero. The RATE field is given
as transmitted, R1 in bit 51 and R4 in bit 48, so 6 Mb/s reads ``1101``. L-SIG status is 0 for a
valid L-SIG, 1 for a parity failure, 2 for a RATE field outside the table and
3 for a nonzero tail or a reserved bit set.

Packets of one type leave in the order in which they arose. A read response is
presented as soon as the output register is free, ahead of every report
waiting in the queue, but it never replaces the packet already presented.
Reports wait in an eight-word queue, which takes at most one word a cycle in
this order: L-SIG report, loss report, bitmap change, event. A bitmap change
can therefore overtake events that arose before it.

Nothing upstream waits for ``mac_out_ready``. Each report source has a small
buffer in front of the queue. A report that finds its buffer full, with no
word leaving the buffer in that cycle, has this outcome:

================  ========  ==========================================  ===============================
report            buffer    outcome                                     counted in
================  ========  ==========================================  ===============================
event             2 words   dropped                                     ``EVENTS_DROPPED``, loss report
L-SIG report      1 word    dropped                                     ``LSIG_DROPPED``, loss report
bitmap change     1 word    replaces the waiting change, so the word    ``BITMAP_HELD``, loss report
                            sent carries the latest bitmap              bit 0
================  ========  ==========================================  ===============================

Events masked by ``EVENT_MASK`` and reports disabled in ``CONTROL`` are not
offered and not counted. The loss report counts the drops since the previous
loss report, and a drop in the cycle in which it is written counts towards
the next one.

Busy bitmap
-----------

``mac_busy`` is registered. It is all ones while the link is closed for a core
reset or for BIST (`MAC ports in reset and BIST`_). Each bit follows the busy
timer, detect hold and energy state of its subchannel (*Top datapath*, Busy
timers). Where requests meet on one subchannel, the outcome is this:

- A valid decode result loads the timer even while it is counting and
  replaces the time left, longer or shorter. The loaded value is not
  decremented in its load cycle.
- When a microsecond tick, a result and an event act on one subchannel in one
  cycle, the tick is applied first, then the result, then the event. An
  ``STF_DETECT`` in the load cycle therefore sets the detect hold again.
- An ``STF_DETECT`` that reaches the decoder while it is decoding another
  detection is not decoded and gives no L-SIG report. Its subchannel stays
  busy on the detect hold until its ``DETECT_END`` or the 5,484 us cap, unless
  a result whose LTF timestamp lies within 2 samples of the subchannel's own
  ``LTF_TIMING`` loads its timer as part of a wider PPDU. For a detection
  within three subchannel samples of the end of a decode, whether it is
  decoded is free.

MAC ports in reset and BIST
---------------------------

``mac_in_ready``, ``mac_out_valid``, ``mac_out_data`` and ``mac_busy`` are
each driven directly by a flop on ``core_clk``, with no logic between the flop
and the pin. They change only at rising edges of ``core_clk``, except that
``mac_in_ready`` also falls as soon as ``core_rst_n`` is asserted, because the
synchronized core reset clears its flop asynchronously. The BIST hold closes
the link through the D inputs of these flops, and so does a core reset for
``mac_out_valid`` and ``mac_busy``. While the link is closed,
``mac_in_ready`` and ``mac_out_valid`` are low and ``mac_busy`` is all ones.

``core_rst_n`` is asserted asynchronously. Edges are counted from the change
of ``core_rst_n``: *E*\ :sub:`0` is the first rising edge after it falls, and
*E*\ :sub:`n` is the *n*-th rising edge after it rises. A change that comes
too close to an edge to meet its setup time is counted from the next edge.
``mac_out_valid`` and ``mac_busy`` close at *E*\ :sub:`0`. ``mac_in_ready``
is low at *E*\ :sub:`0`, so no request is transferred there, when
``core_rst_n`` falls ahead of *E*\ :sub:`0` by at least the MAC output budget
(*Integration notes*, Port budgets) plus the delay from ``core_rst_n``
through the reset synchronizer's clear to the pin. After a later fall
``mac_in_ready`` can still be high at *E*\ :sub:`0`, and a request
transferred there is lost.

The BIST hold closes the link from the cycle in which the BIST select rises
(cycle *S*), with no delay, because the flops take the hold of the next cycle
at their D inputs. Cycle *F* is the first cycle in which the select reads low
again after the enable was cleared through the TAP or by a TAP reset
(*Test structure*, BIST control). A port changes at the edge or fall named in
the table, or at the edge that starts the cycle named.

==================  ================  ===============  ===============  ==========================
port                closed from       reopens after a  reopens after    first value when open
                                      core reset       BIST
==================  ================  ===============  ===============  ==========================
``mac_in_ready``    fall of           *E*\ :sub:`4`    *F* + 17         1
                    ``core_rst_n``
                    or *S*
``mac_out_valid``   *E*\ :sub:`0`     *E*\ :sub:`7`    *F* + 20         1, with the bitmap change
                    or *S*                                              packet of the zero bitmap
                                                                        (0x4000000000000000), or
                                                                        with the response to a
                                                                        read of target 15 or of an
                                                                        unknown target accepted
                                                                        in the cycle that starts
                                                                        at *E*\ :sub:`4` (cycle
                                                                        *F* + 17), which goes
                                                                        ahead of it
``mac_busy``        *E*\ :sub:`0`     *E*\ :sub:`4`    *F* + 17         0x0000
                    or *S*
==================  ================  ===============  ===============  ==========================

Before *E*\ :sub:`0` (for ``mac_in_ready``, before ``core_rst_n`` falls), and
before *S*, every port keeps the value that function gives it. After it
reopens, each port follows its rules in function. The first reports are the
same after either event, because the BIST hold also resets ``CONTROL``, whose
bit 1 enables bitmap change reports. A report packet on the link when
``core_rst_n`` falls can still be taken at *E*\ :sub:`0`, and is then
delivered to the MAC. A core reset during BIST clears the select and the
release delay, and the ports then reopen as after any core reset. If the BIST
enable is still set when the reset ends, the select rises again at
*E*\ :sub:`3`, so the link stays closed and reopens as after BIST.

``mac_out_data`` is not reset and carries no packet while ``mac_out_valid`` is
low. It is unknown after power-up until the first packet is presented. In a
core reset it takes at most one new word, with ``mac_out_valid`` low, at
*E*\ :sub:`0` or at the rising edge after it (a read response or report that
was on its way to the output register when ``core_rst_n`` fell). In a BIST
hold it takes at most one, in cycle *S*, *S* + 1 or *S* + 2. It keeps that
word until the next packet is presented.

TAP
---

The TAP follows IEEE 1149.1 (IEEE Standard for Test Access Port and
Boundary-Scan Architecture, clause 6 for the controller). ``tdo`` and
``tdo_en`` change on the falling edge of ``tck``. The instruction and the BIST
enable change on the falling edge of ``tck`` in Update-IR, Update-DR and
Test-Logic-Reset, so an update takes effect with ``tck`` stopped low. The
instruction register is 4 bits and captures ``0001``. ``trst_n`` and five
``tms`` ones both reset the controller, which then selects IDCODE.

============  ===========  =====  ==============================================
instruction   code         DR     function
============  ===========  =====  ==============================================
IDCODE        ``0001``     32     device identification
BIST_CTRL     ``1000``     1      bit 0 is the BIST enable; Update-DR sets it
BIST_STATUS   ``1001``     20     bit 0 done, bits 19:1 fail per macro
BYPASS        ``1111``     1      bypass; every other code selects it too
============  ===========  =====  ==============================================

BIST status bit 1 + *i* is macro *i*: 0 the top's channel-estimate buffer
(64x28), 1 the top's symbol buffer (64x28), 2 the top's survivor memory
(64x64 1R1W), and 3 + 4\ *p* + *m* macro *m* of partition *p*.

Done reads 1 from the end of a BIST run until the enable is cleared, and the
fail bits are copied when done rises, so they are read together. A Capture-DR
at the same ``tck`` edge as a change of the status loads the value before the
change. A Capture-DR at the first rising edge of ``tck`` after ``core_rst_n``
falls may still load the status from before the reset. From the second edge
on, done and the fail bits read 0 until a BIST run that starts after the reset
has finished. An Update-DR of BIST_CTRL with 1 while the enable is already set
starts no new run, so BIST runs again only after the enable has been cleared
and set. The TAP stays accessible during a core reset.

Top registers
-------------

Target 15 of a request packet addresses these 32-bit registers. A write takes
effect at the end of its decode cycle; a read returns the value in its decode
cycle (*Top datapath*, MAC link). Addresses not listed read as zero and ignore
writes. Writes to read-only (RO) registers are ignored. A write of any value
to a counter (RC) clears it; an increment in the same cycle is counted after
the clear. Counters saturate at their largest value. Bits not listed read as
zero. Except for ``SAMPLES_DROPPED``, the registers take their reset values at
a core reset and during every BIST run; registers marked live show the
current state of the logic, which is cleared at the same times. Requests are
decoded one at a time and at least three cycles apart, so a write and a read
of one register never meet. A write to ``CONTROL`` or ``EVENT_MASK`` applies
to reports that arise after its decode cycle, and a write to ``DECODES``
clears both of its counts.

=======  =====================  ======  ============  ====================================================
address  name                   access  reset         bits
=======  =====================  ======  ============  ====================================================
0x00     ``ID``                 RO      0x53434341    [31:0] design identifier
0x01     ``CONTROL``            RW      0x00000003    [0] L-SIG reports on ``mac_out``;
                                                      [1] bitmap change reports on ``mac_out``
0x02     ``EVENT_MASK``         RW      0x0000003E    [*k*] report event kind *k* on ``mac_out``,
                                                      *k* = 1 to 5
0x03     ``STATUS``             RO      live          [0] decoder engaged; [7:4] engaged subchannel;
                                                      [11:8] report FIFO words (0 to 8);
                                                      [12] sample FIFO read side running
0x04     ``BUSY``               RO      live          [15:0] busy bitmap as on ``mac_busy``;
                                                      [31:16] ``sample_index``
0x05     ``HOLD``               RO      live          [15:0] detect hold per subchannel;
                                                      [31:16] energy per subchannel
0x06     ``EVENTS_DROPPED``     RC      0             [15:0] events not sent on ``mac_out`` because
                                                      the report queue was full
0x07     ``LSIG_DROPPED``       RC      0             [15:0] L-SIG reports not sent for the same
                                                      reason
0x08     ``BITMAP_HELD``        RC      0             [15:0] bitmap changes replaced before they were
                                                      sent
0x09     ``COLLECTOR_DROPPED``  RC      0             [15:0] partition events lost in the event
                                                      collector (seen by no timer, decoder or MAC)
0x0A     ``SAMPLES_DROPPED``    RO      0             [7:0] input samples not written into the
                                                      sample FIFO, modulo 256, since the last sample
                                                      reset (not cleared by a core reset)
0x0B     ``DECODES``            RC      0             [15:0] decoder results with status 0;
                                                      [31:16] results with any other status
0x0C     ``LAST_LSIG``          RO      0x00000000    [3:0] subchannel; [7:4] status; [11:8] RATE;
                                                      [23:12] LENGTH of the latest decoder result
0x0D     ``TIMER_SELECT``       RW      0x00000000    [3:0] subchannel shown in ``TIMER_VALUE``
0x0E     ``TIMER_VALUE``        RO      live          [12:0] busy timer, microseconds;
                                                      [28:16] detect-hold cap left, microseconds
                                                      (0 while the subchannel is not in detect
                                                      hold)
0x0F     ``SCRATCH``            RW      0x00000000    [31:0] no function; for link tests
=======  =====================  ======  ============  ====================================================

``SAMPLES_DROPPED`` counts in the ``sample_clk`` domain and crosses to the
core as a Gray code, so a read sees the count of three to four core cycles
earlier. It counts every captured sample that is not written: while the FIFO
is full, while the sample side waits for the core side after a reset, and
while the core reset holds the write side clear. The sample input has no
back-pressure. The write side sees the read pointer through a two-flop
synchronizer, so a word that has been read still counts as occupied for up to
three ``sample_clk`` cycles.

Partition registers
-------------------

Registers are 32 bits at 8-bit word addresses. Bits not listed read as zero
and are ignored on a write. Levels, offsets and norms are in units of 1/16
octave of the measured quantity (0.188 dB for a power), as defined in
*Partition back end*. RO registers ignore writes, and the WO register reads as
zero.

=======  ================  ======  ============  ==========================================
address  name              access  reset         fields
=======  ================  ======  ============  ==========================================
0x00     ``ID``            RO      0x53470100    partition identification
0x01     ``NCO_STEP``      RW      0x00000000    [23:0] NCO phase step, to the front end
0x02     ``CONTROL``       RW      0x0000003F    [3:0] ``SUB_ENABLE``, bit *k* lets
                                                 subchannel *k* start detections and energy
                                                 states; [4] ``PD_ENABLE``; [5]
                                                 ``ED_ENABLE``
0x03     ``ED_LEVEL``      RW      0x0010006A    [8:0] ``ED_OFFSET`` (106), ED level above
                                                 the floor; [23:16] ``ED_HYST`` (16)
0x04     ``PD_LEVEL``      RW      0x02006B08    [7:0] ``PD_OFFSET`` (8), least block power
                                                 above the floor for a preamble; [16:8]
                                                 ``STF_NORM`` (107); [26:24] ``STF_RUN`` (2),
                                                 STF periods in a row
0x05     ``LTF_LEVEL``     RW      0x01400066    [8:0] ``LTF_NORM`` (102); [24:16]
                                                 ``LTF_WINDOW`` (320), samples after
                                                 STF_DETECT in which an LTF peak may start
0x06     ``END_LEVEL``     RW      0x000C0040    [7:0] ``END_DROP`` (64), DETECT_END level
                                                 below the detection's power; [23:16]
                                                 ``END_MARGIN`` (12), least DETECT_END level
                                                 above the floor
0x07     ``FLOOR_CONFIG``  RW      0x00001002    [3:0] ``FLOOR_RISE`` (2), floor rise per
                                                 evaluation; [15:8] ``SETTLE`` (16),
                                                 evaluations before reports start
0x08     ``HOLD_LIMIT``    RW      0x00001D4C    [12:0] held evaluations after which the
                                                 floor rises regardless (7,500, 6.0 ms)
0x09     ``SAMPLE_INDEX``  RO      0x00000000    [15:0] sample index of the next round
0x0A     ``STATUS``        RO      0x00000000    [3:0] detecting, [7:4] energy, [11:8]
                                                 searching for the LTF, bit *k* for
                                                 subchannel *k*; [12] settled; [13]
                                                 history full
0x0B     ``COUNT_CLEAR``   WO      \-            a write of any value clears the five event
                                                 counters
0x0C+k   ``FLOOR``\ *k*    RO      0x000B01FF    [8:0] floor of subchannel *k*; [19:16] its
                                                 quantizer shift
0x10+j   ``EVENT_COUNT``   RO      0x00000000    [15:0] events of kind *j* + 1 (0x10
                                                 STF_DETECT to 0x14 DETECT_END), saturating
                                                 at 0xFFFF
=======  ================  ======  ============  ==========================================

A read of ``STATUS``, ``SAMPLE_INDEX``, a floor or a counter returns its value
in the cycle after the request. An event that comes in the same cycle as the
write to ``COUNT_CLEAR`` takes effect is not counted. A sample whose
``sub_valid`` comes after a write has taken effect uses the new value; a
sample already in the back end at that time may use either.
