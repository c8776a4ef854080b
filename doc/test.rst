Test structure
==============

Production test uses three structures: full scan with 32 chains, a March C-
controller on each of the 19 SRAM macros, and an IEEE 1149.1 TAP that starts
BIST and reads its results. The modes (``func``, ``shift``, ``capture``,
``bist``) and their clocks are listed in *Squaresail-CCA specification*,
Modes. The TAP's instructions and the BIST status bit order are in
*Interface*, TAP.

TAP
---

The controller follows IEEE Std 1149.1 (IEEE Standard for Test Access Port
and Boundary-Scan Architecture, clause 6). The state, the shift registers and
the BIST status change on the rising edge of ``tck``. The instruction and the
BIST enable are updated on the falling edge in Update-IR, Update-DR and
Test-Logic-Reset, so an update takes effect with ``tck`` stopped low.
``trst_n`` resets the TAP asynchronously through its reset synchronizer, which
releases on the second rising edge of ``tck``; five ``tms`` ones also reach
Test-Logic-Reset. At the falling edge in Test-Logic-Reset the instruction
becomes IDCODE and the BIST enable is cleared. ``tdo`` and ``tdo_en`` are
flops on the falling edge of ``tck``. At each falling edge in Shift-IR or
Shift-DR, ``tdo_en`` is set and ``tdo`` takes bit 0 of the shifting register.
At a falling edge in any other state ``tdo_en`` is cleared and ``tdo`` keeps
its value.

=============  ===========  =====================================  ===============================
instruction    DR length    Capture-DR loads                       Update-DR
=============  ===========  =====================================  ===============================
IDCODE         32           0x1CCA0001                             none
BIST_CTRL      1            the BIST enable                        BIST enable = shifted bit
BIST_STATUS    20           {fail[18:0], done} (status register)   none
BYPASS         1            0                                      none
=============  ===========  =====================================  ===============================

The IDCODE holds version 1 in bits 31:28, part number 0xCCA0 in bits 27:12,
a manufacturer field of zero in bits 11:1 and the mandatory 1 in bit 0. The
instruction register captures ``0001`` in Capture-IR. Registers shift
towards bit 0, with ``tdi`` entering the top bit of the selected register.

BIST control
------------

The BIST enable is a ``tck`` register. It crosses to ``core_clk`` through a
two-flop synchronizer and is registered again; that register, gated with the
inverse of ``test_mode``, is the BIST select. The register is on a scan chain,
and the gate keeps the select at 0 in shift and capture whatever a pattern
loads. On the cycle after the select rises, a one-cycle start pulse goes to
the top's three controllers and, through the partition boundary registers, to
the partitions, which see ``bist_mode`` one cycle after the select and
``bist_start`` one cycle after that.

The select falls when the enable is cleared through the TAP (Update-DR of
BIST_CTRL with 0, Test-Logic-Reset or ``trst_n``) or when the core reset is
asserted. The top's controllers are held in reset whenever the select is low
(outside test mode), so, as in the partitions, done and fail are held only
until the select falls.

While the select is high, and for 16 cycles after it falls, the top's
functional logic is held in synchronous reset:

- ``mac_in_ready`` and ``mac_out_valid`` are low and ``mac_busy`` is all
  ones, from the cycle in which the select rises;
- a request being decoded, a read response not yet transferred and every
  report in the queue or on ``mac_out`` are discarded, and the timers,
  decoder, collector and top registers return to their reset values;
- the sample FIFO keeps running, but no ``in_valid`` reaches the partitions.

If the select first reads low in cycle *F*, the functional reset is released
in cycle *F* + 16 and ``mac_in_ready`` can rise in cycle *F* + 17. Each
partition sees ``bist_mode`` fall in cycle *F* + 1 and then applies its own
16-cycle release.

March C-
--------

Each controller runs March C- with solid backgrounds, one memory operation a
cycle:

==========  ==========  ===========================
element     order       operations at each address
==========  ==========  ===========================
M0          up          write 0
M1          up          read 0, write 1
M2          up          read 1, write 0
M3          down        read 0, write 1
M4          down        read 1, write 0
M5          up          read 0
==========  ==========  ===========================

That is 10 *N* operations for *N* words. Read data arrives one cycle after the
read; it is compared with the expected word and the comparison is registered
before it can set the fail flag, so done rises three cycles after the last
operation reaches the macro, together with a valid fail. A controller takes
10 *N* + 4 cycles from its start pulse: 644 for 64 words, 1,284 for 128 and
2,564 for 256. Done and
fail stay set until the controller's reset or a new start.

The register file has one write and one read port. The top maps the
controller's single port onto them: a write operation drives the write port
and a read operation the read port, both at the same address.

=====  =======================================  ==========  =====  =============
bit    macro                                    type        words  cycles
=====  =======================================  ==========  =====  =============
1      ``u_ce_ram`` (channel estimate)          64x28       64     644
2      ``u_sym_ram`` (symbol)                   64x28       64     644
3      ``u_survivor`` (Viterbi survivors)       64x64 1R1W  64     644
4+4p   ``u_segment``\ *p* ``u_hb4_bank0``       64x28       64     644
5+4p   ``u_segment``\ *p* ``u_hb4_bank1``       64x28       64     644
6+4p   ``u_segment``\ *p* ``u_history``         128x64      128    1,284
7+4p   ``u_segment``\ *p* ``u_metric``          256x64      256    2,564
=====  =======================================  ==========  =====  =============

The core-side done is the AND of the four partitions' ``bist_done`` and the
top's three done flags, registered; the 19 fail flags are registered beside
it. All controllers run in parallel, so BIST ends about 2,570 cycles after the
select rises, set by the 256-word metric stores, well inside the 40,000 cycles
allowed.

BIST status
^^^^^^^^^^^

Done crosses into ``tck`` through a two-flop synchronizer. When the
synchronized done rises, the status done bit is set and the 19 fail flags are
copied into ``tck`` registers; they are stable then because the core-side
fail flags are set no later than done. When the synchronized done falls, the
status done bit is cleared and the fail bits are kept until the next rise.

A copy of ``core_rst_n`` passes through its own reset synchronizer into
``tck``. While it is asserted the status done and fail bits are cleared and
the synchronized done is treated as already seen, so a done that is still in
the synchronizer from before the reset is not taken as a new rise. A core
reset therefore can never be read through BIST_STATUS as a pass; done reads 1
again only after a BIST run that starts after the reset has completed.
``trst_n`` clears the status as well.

Fault injection in the macro models
-----------------------------------

The macro models in ``rtl/macros`` (one per macro type, with the LEF pin
names) are simulation models: writes on ``ce_in`` and ``we_in`` high, reads
on ``ce_in`` high and ``we_in`` low with the data on ``rd_out`` after the
clock edge, ``rd_out`` held otherwise. The register file writes on
``wen_in`` under ``wmask_in`` and reads on ``ren_in``; a read and a write of
the same word at the same edge return the old word. The models are read by
simulators only, not by synthesis, which takes the macros from their LEF and
Liberty views.

A testbench cannot reach inside the design, so a model can be told to fail by
plusargs. Every model whose hierarchical name contains the text given with
``+mem_fault`` gets one stuck-at cell, and prints a line saying so at time 0.

=========================  =======  ==============================================
plusarg                    default  meaning
=========================  =======  ==============================================
``+mem_fault=TEXT``        none     models whose instance path contains TEXT fail
``+mem_fault_addr=N``      0        word of the stuck cell
``+mem_fault_bit=N``       0        bit of the stuck cell
``+mem_fault_value=V``     1        the cell reads as V (0 or 1)
=========================  =======  ==============================================

For example, ``+mem_fault=u_segment2.u_metric`` makes the metric store of
partition 2 fail, which sets BIST status bit 15.

Scan
----

Scan is inserted by the flow after synthesis. In the RTL, ``scan_out`` of the
top and of every partition is tied to 0 and the partitions' ``scan_in`` to 0;
insertion replaces the flops and stitches the chains. Every flop of the top is
scanned except the TAP (the ``tck`` domain, including the BIST status
register and its done synchronizer), the six reset synchronizers and the
``mac_in_ready`` port register. These have asynchronous resets; during scan
the tester holds ``core_rst_n`` and ``sample_rst_n`` high and ``trst_n`` low.

There are 32 chains at the boundary. Chain *i* runs from ``scan_in[i]``
through a balanced share of the top's scanned flops, then into segment
*i* mod 8 of partition *i* div 8, which ends in the partition's lockup
latch and drives ``scan_out[i]``.
The first synthesis of the top without the decoder gives about 3,900 scanned
flops, to which the decoder's are added; each partition has eight balanced
segments. Chains are ordered by
placement, and the longest must be within 2% of the shortest.

Wherever a chain passes from one clock tree to another, the last flop before
the crossing is followed by a lockup latch that is transparent while the
launching clock is low:

- the top's last flop to a partition segment, on every chain;
- core flops to sample-domain flops. The sample-domain flops (input
  register, FIFO storage and write side, about 250) are placed at the end
  of the top's share on the chains that hold them, so each such chain
  changes tree once and enters its partition segment from a latch on
  ``sample_clk``;
- sample to core, if placement puts a core flop after a sample flop on a
  chain;
- partition to top, if placement lets a chain return to top flops after a
  partition segment.

In shift, ``core_clk`` and ``sample_clk`` both run at 10 ns and are timed
together; ``tck`` is not used. The decoder's clock gate has its test enable
on ``scan_en``, so its flops shift with the others and capture under the
functional enable. The BIST select is 0 in shift and capture, so the SRAM
multiplexers stay on their functional inputs; the March controllers are not
held in reset in test mode and capture like other logic.

Top testbench
-------------

The self-checking testbench of the top, ``tb_top``, drives ``cca_top`` at its
ports only. Its expectations come from *Interface*, *Top datapath*, this
document and the decode cases that ``model/gen_top_cases.py`` writes
(*Legacy signal decoder*, Test cases). It has twelve runs, selected with
``+test``, each with its own watchdog. Together they must finish in under
40 seconds.

================  ===========================================================================
run               stimulus and main checks
================  ===========================================================================
``workload``      case ``workload``: events, L-SIG reports, bitmap changes and ``mac_busy``
                  against the model
``decode``        cases ``decode_rates_a`` to ``decode_rates_d``: every RATE, carrier offsets
                  of 0, ±50 and ±250 kHz; then ``decode_edges``
``overlap``       cases ``decode_wide``, ``decode_overlap``, ``decode_weak_overlap``,
                  ``decode_errors_a``, then ``decode_errors_b`` with bitmap reports off and
                  an event mask of 0x26
``config``        every register of the top and the partitions at reset, written and read
                  back, posted writes, unknown addresses, targets and opcodes
``stall``         ``workload`` with ``mac_out_ready`` low for about 47 us and a read issued
                  during the stall; drops, loss report and drop counters
``resets``        core and sample reset alone at the minimum length in each of 16 cycles
                  of a word's transfer, an access in the first cycle after each reset, the
                  sample FIFO's drop count and pacing, and a ``SCRATCH`` write and three
                  reads (target 15, partition 2, an unknown target), each held at the port
                  while ``core_rst_n`` falls 100 ps after the edge at which
                  ``mac_in_ready`` rises and taken once the port reopens
``reset_mix``     each reset alone under traffic, a TAP reset during BIST, and all three
                  overlapping from a random state
``tap``           IDCODE, BYPASS, every instruction code, paused shifts, ``trst_n`` and
                  five ``tms`` ones, then Update-IR, Update-DR (enable set and cleared)
                  and Test-Logic-Reset with ``tck`` stopped low after the falling edge,
                  the link closing and reopening with ``tck`` stopped
``bist``          ``tap`` without its stopped-``tck`` cases, then BIST through the TAP;
                  prints ``FIGURE bist_cycles``
``bist_fault``    BIST with the metric store of partition 2 failing
``bist_traffic``  BIST started under ``workload``, then ``decode_rates_a`` after the release
``bist_reset``    a core reset in each ``tck`` cycle around done, with the survivor memory
                  failing
================  ===========================================================================

Every run checks the link rules (``mac_in_ready`` independent of the request,
``mac_out`` held until taken, unused packet bits zero, read responses in
order), ``mac_busy`` all ones in reset and during BIST and its release, and
``tdo`` moving only after a falling edge of ``tck``. In a core reset
``mac_in_ready`` must already be low at the first rising edge of ``core_clk``
after ``core_rst_n`` falls, when the fall comes at least 0.5 ns before that
edge, and every MAC port is judged closed from that edge on. Every bitmap
change must match a change of ``mac_busy``, and in the decode cases also the
sample index that it carries.

Decode cases
^^^^^^^^^^^^

Each case starts from a core reset. Events and L-SIG reports must equal the
model's. ``mac_busy`` is compared with the model's busy intervals at every
sample index whose state is fixed: detect holds and energy states from the
events, with 3 sample indices of margin for the event path, and timers from
each valid report to the end of its PPDU, with 40 indices of margin at the
load and 25 at the end.

After each valid report the testbench reads:

- ``TIMER_VALUE`` of the reported subchannel, which must lie within the
  case's range (the model's remaining time ±1 us), less one tick;
- ``HOLD``, whose detect hold and energy bits of all 16 subchannels must
  match the model's events with this report's load applied. A bit is not
  judged when one of its events lies within 3 sample indices of the read, or
  between 176 sample indices after the report's LTF timestamp and the read;
- ``TIMER_VALUE`` of every other subchannel that shares the result (LTF
  timing within 2 samples and in detect hold at the load), which must hold the
  reported remaining time less the ticks since the first read;
- when at least 12 us remain, ``TIMER_VALUE`` again 100 sample indices later.
  It must have dropped by one for every 20 sample indices between the two
  reads, ±1.

A detection that no decode replaces (one ``STF_DETECT``, its ``DETECT_END``,
no energy state and no valid report that covers the subchannel) is read
halfway through its hold: busy, a timer of zero, the hold bit set, and a cap
of 5,484 less one for every 20 sample indices since the ``STF_DETECT``, ±1.
The bitmap changes that set and clear its bit must carry the sample index of
the ``STF_DETECT`` and of the ``DETECT_END``, or the next one. The event
leaves the partition at most 24 cycles after the ``sub_valid`` of its
decision sample and changes ``mac_busy`` at the fourth edge after the
boundary samples it (a few edges more when the collector queues it), while
the next subchannel-3 beat comes at least 48 cycles after that ``sub_valid``,
so the index can only be these two.

``decode_weak_overlap`` holds the case that the specification covers with
the detect hold alone. A 40 MHz PPDU on subchannels 8 and 9 (12 Mb/s, LENGTH
30, -30 dBFS, two data symbols) is decoded on 8, and 9 takes the same timer
by its LTF timing. Three microseconds after its start, a 6 Mb/s PPDU of
LENGTH 12 at -52 dBFS arrives on subchannel 14, about 10 dB above the noise
and below the ED level. The decoder is engaged, so 14 is held by its
``STF_DETECT`` until its ``DETECT_END``. Its ``LTF_TIMING`` reaches the
top after those of 8 and 9 and before the load, so the timestamp match of 9
is made with a later event on the merged path. The decoded duration (44 us)
outlasts the first PPDU's two data symbols, so 8 and 9 stay busy on their
timers alone for about 12 us. The generator refuses the case if 14 reaches the ED level, detects
while the decoder is free or is decoded.

``decode_errors_b`` ends with a late detection. A 12 Mb/s PPDU on subchannel
15 (LENGTH 30, -30 dBFS, two data symbols) starts with only the last 60
samples of its L-STF, so its ``STF_DETECT`` comes 49 samples before its LTF
timing *T*. The first long symbol then starts before the first derotated
sample (*S* = *T* - 3 is less than *c* + 49), and the decoder must refuse the
``LTF_TIMING`` and report status 4 at the 400th sample after the claim, while
the detect hold and the energy state keep 15 busy. Subchannel 15 is the last
of its partition, so its claim reaches the decoder after the next round's
subchannel-0 beat of partition 0, from which the decoder takes the index *c*
of its first sample (*Legacy signal decoder*, Sample stream). That beat comes
while the decoder is idle, in a cycle in which the decoder's clock runs only
because of the beat. The generator refuses the case unless 15 reports an
``LTF_TIMING`` and times out.

Report timing
^^^^^^^^^^^^^

In every run that plays a decode case, except ``stall``, every L-SIG report
other than a time-out is timed on ``mac_out`` against the decode timeline
(*Legacy signal decoder*, Decode timeline). The last L-SIG sample leaves the
delay line at the beat of sample *T* + 216, whose last channel sample,
16 (*T* + 216), the testbench sends itself. Counted from the ``sample_clk``
edge that captures that channel sample, the report is presented after these
steps:

==================================================  =========================================
step                                                cycles
==================================================  =========================================
sample FIFO to the edge that samples ``in_valid``   one ``sample_clk`` period and 4 to 5,
                                                    up to 2 more of pacing
``in_valid`` to ``sub_valid`` of subchannel *k*     20 + 12\ *k*
boundary and decoder input registers                2
delay line to ``result_valid``                      1,434 + *s* - 4
L-SIG buffer, report FIFO, output register          3
==================================================  =========================================

Here *s* is the pilot shift of the L-SIG, which the generator writes as a
``pilot_shift`` record after every ``lsig`` record but a time-out. The
crossing leaves a window of three cycles, the earliest and the two after it.
Every cycle in which ``mac_out`` presents another packet after the earliest
cycle widens it by one, and ``mac_out_ready`` is held high from 40 cycles
before the earliest cycle until the report is taken, so that only packets
that are really queued count. Every report of the current runs is presented
in the earliest cycle of its window, so a decoder that is three cycles late
fails. An expectation whose pilot shift is raised from 4 to 9, which moves the
expected report five cycles later, fails the ``decode`` run, and so does a
demapper that waits five cycles too long.

Pilot-shift edges
^^^^^^^^^^^^^^^^^

The report timing also checks the low bits of the decoder's arithmetic,
because the pilot shift *s* of each report sets its cycle. The case
``decode_edges`` is written by ``tb/top/gen_edge_cases.py`` with the models
of ``model/gen_top_cases.py`` (``python3 tb/top/gen_edge_cases.py``). It holds
two PPDUs whose pilot sums have their larger part just above 2\ :sup:`16`,
where *s* steps from 3 to 4:

==========  =======  ======  ========  ===========  ================
subchannel  RATE     LENGTH  offset    level        pilot sum
==========  =======  ======  ========  ===========  ================
5           12 Mb/s  20      +50 kHz   -8.224 dBFS  (65,686, 191)
10          24 Mb/s  40      -50 kHz   -44.32 dBFS  (66,192, 3,712)
==========  =======  ======  ========  ===========  ================

Subchannel 5 is strong enough for an input gain *G* of 0, so the lowest bit
of every derotator input counts. Subchannel 10 is weak enough that
*C*\ :sub:`16` loses no bits in its normalization, so an error of one step
in any of its products turns the coarse angle and with it the derotation of
every later sample. A pilot sum that falls below 2\ :sup:`16` presents its
report one cycle before the earliest cycle of its window, which fails. The
channel noise (seed 6) and the two levels were chosen by running the
bit-accurate model with each fault put in. With the lowest bit of the
derotator's Q input held at 0, subchannel 5 gives (65,528, 219), and with
every product of the multiplier's second half one step off, subchannel 10
gives (65,445, 3,942). The generator refuses the case unless both
reports keep *s* = 4.

Sample FIFO counts
^^^^^^^^^^^^^^^^^^

The ``resets`` run counts delivered words exactly from the partitions'
sample index, which steps once every 16 words. After a sample reset with no
word sent, ``SAMPLES_DROPPED`` must read zero. Twenty words sent inside a
120 ns core reset must all be dropped. Then 240 words are sent at the line
rate with ``core_clk`` at 1.25 ns, slower than three sample periods. At one
word every three cycles, plus the eight words the FIFO holds, at most
240 × 3.125 / 3.75 + 9 = 209 words can be delivered. At least one must be
dropped, and ``SAMPLES_DROPPED`` must move by exactly the words sent less the
words delivered.

Known gaps
^^^^^^^^^^

Sign-off's mutation check draws 30 mutants over all modules and 20 in
control logic. The testbench catches 25 of the 30 (the bar is 26) and 18 of
the 20. The case ``decode_edges`` catches the two that were low bits of the
decoder's arithmetic. Of the survivors below, the first three do not reach
the ports for the reasons given, the fourth needs far more traffic than a run
allows, and the last three act only in decoder or filter states that the
ports do not lead to. The two decoder states are argued from the decode
sequence and are not proved. A property check of both conditions on
``lsig_decoder`` (SBY, ``abc pdr``) did not converge in 25 minutes, with or
without its multipliers and shifters cut to free values.

==================================================  ===================================================
survivor                                            reason
==================================================  ===================================================
partition 0's BIST done held at the select          every partition takes the same reset, start and
(``segment_bist``)                                  test mode, and March C- takes the same number of
                                                    cycles whatever a macro returns, so the four done
                                                    flags rise in the same cycle and the top reads
                                                    only their AND. A macro fault in partition 0 sets
                                                    its fail bit but does not move its done.
bit 1 of a partial sum of partition 1's HB2 Q       the added step cancels within each output sum.
multiplier held at 1 (``tap_multiplier``)           The front end simulated with and without it gives
                                                    the same HB2 outputs for 600,000 random full-scale
                                                    samples, 4,096 single-sample impulses on a silent
                                                    channel and tones at the four subchannel centres.
                                                    Only the first sum after a reset differs, by two
                                                    steps in 34 bits, and none of 16,384 first
                                                    samples after a reset moved that output.
HB1 product valid of partition 0 reset to 2         the extra accumulation when the reset ends adds
(``halfband_hb1``)                                  the product of the mixer output, which the same
                                                    reset holds at zero. The product is nonzero only
                                                    after a partition reset of one or two cycles,
                                                    while the shortest core reset (*Top datapath*,
                                                    Minimum reset lengths) holds the partitions in
                                                    reset for at least 17 cycles and the BIST hold
                                                    for longer.
saturation value of ``DECODES`` (``drop_counter``)  the check mutates one instance of the flattened
                                                    design, the valid-decode count, so the other
                                                    counters built from ``drop_counter`` cannot stand
                                                    in for it. The count saturates only after 65,535
                                                    valid decodes. A decode engages the decoder for
                                                    about 22 us, so that is about 1.4 s of traffic,
                                                    or some nine hours of simulation at the
                                                    ``decode`` run's 45 us a second. A write can only
                                                    clear the counter. A preload by hierarchical name
                                                    is not possible either, because the testbench
                                                    drives the ports only and the flattened copy that
                                                    the check simulates keeps no name of the RTL.
bit 3 of the transform's write count held at 0      the count is cleared when the pass ends and is
during the LTF pair pass (``decoder_fft``)          used during it only while a transform is also
                                                    running, which would need a new LTF before the
                                                    previous decode's transforms had ended. The pass
                                                    starts only in a claim whose LTF was accepted, a
                                                    new claim waits for the previous result or
                                                    time-out, a result follows the last transform,
                                                    and a claim that times out starts none.
demapper wait count cleared in idle cycles          the two differ only if a demapping starts in the
instead of at the start (``decoder_demap``,         cycle after the previous one ended, and a new
control)                                            demapping needs a new claim and a whole preamble
HB3 partial sum of partition 0 reset to 0 instead   the first HB3 output after a reset can lose its
of the rounding term (``halfband_fs8``, control)    rounding. Detection reports are held off for the
                                                    settling time after a reset, which absorbs it.
==================================================  ===================================================
