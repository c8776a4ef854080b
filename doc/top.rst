Top datapath
============

The top, ``cca_top``, takes the 320 Msps sample stream on ``sample_clk``,
moves it into the core domain and hands it to the four partitions. It merges
their events, runs the legacy-signal decoder and the sixteen busy timers, and
carries configuration and reports on the MAC link. The decoder itself is
described in *Legacy signal decoder*, the TAP, BIST and scan in *Test
structure*, and the port and packet formats in *Interface*.

===================  ====================================================  ==============
module               function                                              clock
===================  ====================================================  ==============
``sample_fifo``      input register, 8-word asynchronous FIFO, pacing      both
``event_collector``  four event queues merged round robin                  ``core_clk``
``time_base``        subchannel sample index and microsecond tick          ``core_clk``
``lsig_decoder``     legacy-signal decoder                                 gated core
``busy_timers``      per-subchannel timers, holds and the busy bitmap      ``core_clk``
``mac_request``      request decode, partition register bus, responses     ``core_clk``
``top_registers``    registers of target 15                                ``core_clk``
``report_queue``     report packets, output FIFO, loss accounting          ``core_clk``
``bist_control``     BIST select, start and release, done and fail          ``core_clk``
``tap_controller``   IEEE 1149.1 TAP and the BIST status register          ``tck``
===================  ====================================================  ==============

Every signal to or from a partition passes a register in the top next to that
partition (``in_*``, ``cfg_*``, ``floor_hold``, ``bist_mode``, ``bist_start``
out; ``cfg_*``, ``evt_*``, ``sub_*``, ``bist_done``, ``bist_fail`` in). The
partition's ``rst_n`` is the top's synchronized core reset, registered once
for each partition.

Sample input
------------

``sample_valid``, ``sample_i`` and ``sample_q`` are captured on every rising
edge of ``sample_clk``. A captured sample is written into an 8-word FIFO of
24-bit words in the next cycle, unless the FIFO is full or the write side is
not running (see `Resets`_); such a sample is dropped and counted in
``SAMPLES_DROPPED``. The FIFO pointers are 4-bit Gray counters, and each
crosses into the other clock through a two-flop synchronizer. Storage words are
flops written on ``sample_clk`` and read directly by the core side, which reads
a word only after its pointer has crossed.

The read side takes at most one word every three core cycles, which is the
partition's input limit. At 320 Msps and 1.06 GHz a sample arrives every 3.31
cycles on average, so the FIFO holds at most two words in steady state and
never fills. It fills only when ``core_clk`` is slower than three times the
sample rate. A word read from the FIFO is registered once and then loaded into
four broadcast registers, one set beside each partition, which drive
``in_valid``, ``in_i`` and ``in_q``. Samples leave in order, each at most
once. From the ``sample_clk`` edge that captures a sample to the ``core_clk``
edge at which ``in_valid`` rises for it, the delay is one ``sample_clk``
period plus three to four core cycles, plus up to two cycles of pacing.

The FIFO keeps running while the BIST select or its release delay holds the
functional logic in reset. The broadcast registers are part of that logic, so
the partitions see no ``in_valid`` during the hold and the words read then are
discarded.

Event collector
---------------

Each partition's ``evt_valid`` and ``evt_data`` are registered at the boundary
and written into a queue of four events for that partition. An event that
finds its queue holding four events is dropped and counted in
``COLLECTOR_DROPPED``; it reaches neither the timers, the decoder nor the MAC.
The reserved bits 41:40 are not kept.

Every cycle the collector takes one event from the first non-empty queue,
searching from the partition after the one served last (round robin), and
presents it for one cycle as the merged event with subchannel
*g* = 4\ *p* + *k*. Events of one partition keep their order. Events of
different partitions arriving in the same cycle leave in round-robin order.
With empty queues, a merged event is presented from the second rising edge
after the one that samples ``evt_valid`` at the boundary.

The merged event goes to the busy timers and the report queue in the same
cycle, and to the decoder one cycle later through its input register.

Time base
---------

``sample_index[15:0]`` counts the beats of partition 0 with ``sub_valid`` high
and ``sub_index`` = 3, modulo 65,536, starting at 0 when the functional reset
ends. It counts from the first register of the partition boundary, so in the
cycle in which the decoder's ``sub_*`` inputs carry a beat with index 3,
``sample_index`` already includes it. In steady state it is one more than the
timestamp of partition 0's latest subchannel-3 sample. The microsecond tick is
a one-cycle pulse after every twentieth counted beat (20 x 50 ns).

Decoder connection
------------------

The decoder's ``sub_*`` inputs are the partitions' outputs registered twice,
its ``evt_*`` inputs the merged event registered once, and its ``rst_n`` is the
functional reset (core reset or BIST hold) registered. Its three macros are
instantiated in the top on the ungated ``core_clk``: ``u_ce_ram`` and
``u_sym_ram`` (``sram_64x28``) and ``u_survivor`` (``regfile_64x64``), each
with its own March C- controller.

The decoder's clock comes from a clock gate (``u_decoder_clock_gate``). While
the decoder is engaged, while its ``rst_n`` is low or ``result_valid`` is high,
and for 15 cycles after the last of these, the clock runs in every cycle.
Otherwise it runs only in the cycles in which the decoder's inputs carry a
sample beat (any ``sub_valid`` bit) or an event, which is one cycle in twelve
at the full input rate. Any register of the decoder that changes while it is
not engaged must therefore change only in such cycles; a register that
follows ``sample_index`` must sample it in a beat cycle, when it has just
changed. The gate's test enable is ``scan_en``.

Busy timers
-----------

Each subchannel *g* has this state, all cleared by the functional reset:

=================  ======  ======================================================
state              bits    meaning
=================  ======  ======================================================
timer              13      decoded time left, in microseconds
detect hold        1       set by ``STF_DETECT``, cleared by ``DETECT_END``, a
                           valid decode or the cap
cap                13      microseconds left before the detect hold is dropped
energy             1       between ``ENERGY_START`` and ``ENERGY_END``
LTF timestamp      16      timestamp of the latest ``LTF_TIMING``
=================  ======  ======================================================

busy[*g*] = (timer[*g*] != 0) or detect hold[*g*] or energy[*g*].

The merged event acts on its own subchannel:

- ``STF_DETECT`` sets the detect hold and loads the cap with 5,484. A new
  ``STF_DETECT`` during a hold restarts the cap.
- ``DETECT_END`` clears the detect hold.
- ``ENERGY_START`` sets energy, ``ENERGY_END`` clears it.
- ``LTF_TIMING`` stores its timestamp.
- Other kinds have no effect here.

On each microsecond tick every nonzero timer counts down by one, and every cap
of a subchannel in detect hold counts down by one. The tick that takes a cap
from 1 to 0 clears the hold, so a detection that sees no ``DETECT_END`` holds
its subchannel for 5,484 ticks.

A decoder result with ``result_status`` = 0 is registered and, two cycles
later, applied to its own subchannel *r* and to every subchannel *g* that is
in detect hold at that moment and whose stored LTF timestamp differs from
``result_ltf_timestamp`` by at most 2 modulo 65,536 (a PPDU wider than
20 MHz). For each of these the timer is loaded with ``result_remaining_us``
and the detect hold is cleared. The timestamp comparison uses the stored
timestamps of the cycle before the load. Results with any other status change
no timer or hold. The remaining time is loaded as reported; the three cycles
of this pipeline are not subtracted.

When an event, a result and a tick meet on one subchannel in one cycle, the
tick is applied first, then the result, then the event. A loaded timer is
therefore not decremented in its load cycle, and an ``STF_DETECT`` in the
cycle of a result sets the hold again.

``mac_busy`` is the registered busy vector. An event changes it at the fourth
rising edge after the edge that samples the partition's ``evt_valid`` (with an
idle collector); a result changes it at the third rising edge after the edge
that samples ``result_valid``. ``mac_busy`` comes from a port register. It is
all ones from the first ``core_clk`` edge after the core reset is asserted and
while the functional logic is held for BIST (*Interface*, MAC ports in reset
and BIST). ``floor_hold`` of partition *p* is
``mac_busy[4p+3:4p]`` registered once more at the partition boundary.

MAC link
--------

Requests
^^^^^^^^

``mac_in_ready`` is a register. It is high in a cycle only if, in the cycle
before, no request was accepted, no request was being decoded, no partition
access was in progress, the read response slot was free and the functional
logic was out of reset. It is also low while the BIST hold is asserted, and
falls as soon as the core reset is asserted. The synchronized core reset
clears this register asynchronously and also gates the acceptance, so no
request is accepted at the first ``core_clk`` edge after ``core_rst_n``
falls. The register is not scanned. A request is accepted in a cycle with
``mac_in_valid`` and ``mac_in_ready`` high, registered, and decoded in the
next cycle (the decode cycle). At most one request is accepted every three
cycles.

=============================  ===================================================
request                        action in the decode cycle
=============================  ===================================================
write, target 15               register written at the end of the decode cycle
read, target 15                register read in the decode cycle; response
write or read, target 0 to 3   partition access starts (below)
read, target 4 to 14           response with the error bit set and data zero
write, target 4 to 14          none
opcode other than 1 and 2      none, and no response
=============================  ===================================================

Because requests are decoded in the order accepted and at least three cycles
apart, a read of a top register always returns the value left by every write
accepted before it. A read of an address that holds no register returns zero
with the error bit clear. Writes to read-only registers are ignored.

A partition access drives ``cfg_valid`` for one cycle at the partition two
cycles after acceptance, with ``cfg_write``, ``cfg_addr`` (request bits 39:32)
and ``cfg_wdata`` (request bits 31:0, zero for a read). After a write the next
request can be accepted no earlier than four cycles after the ``cfg_valid``
cycle, so partition requests are at least six cycles apart. A read waits for
``cfg_rvalid`` from the addressed partition and returns its ``cfg_rdata``. If
the partition has not raised ``cfg_rvalid`` within ten cycles after the
``cfg_valid`` cycle, the response carries the error bit and data zero, and a
later ``cfg_rvalid`` is ignored.

Every read (top, partition or unknown target) takes the read response slot
from its decode cycle until its response packet has been transferred on
``mac_out``, so one read is outstanding at a time. Writes give no response.

Report queue
^^^^^^^^^^^^

Report packets enter an 8-word FIFO at most one per cycle. Each source has a
small buffer in front of it:

===============  ========  =============================================================
source           buffer    enters when
===============  ========  =============================================================
L-SIG report     1 word    every ``result_valid``, if ``CONTROL`` bit 0 is set
loss report      counters  a drop or a held-back bitmap change has happened since the last
bitmap change    1 word    ``mac_busy`` changes, if ``CONTROL`` bit 1 is set
event            2 words   a merged event whose kind (1 to 5) has its ``EVENT_MASK`` bit set
===============  ========  =============================================================

In a cycle in which the FIFO holds fewer than eight words, the first waiting
source in the order of the table writes one word: L-SIG report, loss report,
bitmap change, event. Words leave the FIFO in the order written.

The read response has its own register, the reserved slot, so it never waits
for room. The output register drives ``mac_out_valid`` and ``mac_out_data``
and loads a new packet when it is empty or its packet is taken. It takes the
read response when one is waiting, else the oldest FIFO word. A read response
therefore overtakes reports waiting in the FIFO, but never the packet already
presented.

Nothing upstream waits for ``mac_out_ready``. When the FIFO stays full:

- An event that finds both event buffer words in use, with neither leaving in
  that cycle, is dropped.
- An L-SIG report that finds the earlier report still waiting, and not leaving
  in that cycle, is dropped.
- A bitmap change that finds the previous change still waiting, and not
  leaving in that cycle, replaces it; the replacement is counted as held
  back. The waiting word always carries the latest bitmap.

Each drop and each replacement is counted in ``EVENTS_DROPPED``,
``LSIG_DROPPED`` or ``BITMAP_HELD`` and in the loss counters. The loss report
(type 5) carries the events and L-SIG reports dropped since the previous loss
report, each saturating at 65,535, and bit 0 set if a bitmap change was held
back in that time. It is written when it wins the FIFO's write as above, and
a drop in the cycle it is written counts towards the next loss report.

A bitmap change packet carries the new ``mac_busy`` value and
``sample_index`` in the cycle in which ``mac_busy`` takes that value. The busy
register is all ones in reset, so after every reset and every BIST run the
first functional bitmap is reported (when enabled) unless it is all ones.

Resets
------

``core_rst_n``, ``sample_rst_n`` and ``trst_n`` are asynchronous at the port.
Each reaches its own domain through a reset synchronizer that asserts at once
and releases on the second rising edge of its clock after the port rises. The
core and sample resets also reach the other domain of the sample FIFO through
synchronizers of their own, and the core reset reaches the ``tck`` domain
through one. The TAP's flops take the ``tck`` synchronizer's output, and the
``mac_in_ready`` port register the core synchronizer's, as an asynchronous
reset. All other flops reset synchronously from these synchronizer outputs.

============  ======================================================================
reset alone   effect
============  ======================================================================
core          Clears the core domain: FIFO read side, broadcast, partitions (through
              ``rst_n``), collector, decoder, timers, MAC link, report queue and the
              BIST controllers and select. Requests, reports and samples in flight
              are lost. The FIFO write side is held clear and drops samples until the
              read side is running again. In ``tck`` the BIST status is cleared;
              the TAP state, instruction and BIST enable are kept, so BIST runs
              again after the reset if the enable is still set.
sample        Clears the input register and the FIFO write side, and through its
              synchronizer the FIFO read side. The partitions see no samples until
              the stream resumes; timers, decoder and MAC link run on. Samples that
              were in the FIFO are lost.
tck           Puts the TAP in Test-Logic-Reset, selects IDCODE, clears the BIST
              enable and the BIST status. A running BIST stops and function
              resumes after the release delay (*Test structure*).
============  ======================================================================

No port accepts a transfer while the logic behind it is in reset.
``mac_in_ready`` and ``mac_out_valid`` are low and ``mac_busy`` is all ones
while the core reset is asserted, and samples are not written while the sample
reset or the FIFO handshake holds the write side. The resets may be asserted
and released in any order and may overlap.

Sample FIFO handshake
^^^^^^^^^^^^^^^^^^^^^

The write side is clear while the sample reset or its copy of the core reset
is asserted. The read side is clear while the core reset or its copy of the
sample reset is asserted. A clear side holds its pointers at zero, and the read
side ignores the synchronized write pointer. The read side raises a running
flag one cycle after it leaves clear; this flag crosses to ``sample_clk``
through a synchronizer, and the write side writes only while it sees it. Every
word that the read side delivers after a reset was therefore captured after
the read side was running again.

Minimum reset lengths
^^^^^^^^^^^^^^^^^^^^^

Both clocks must run while the core or sample reset is asserted. The clear of
one side is safe only if the other side's pointer has reached zero and passed
its synchronizer before that side leaves clear. With *T*\ :sub:`s` the
``sample_clk`` period and *T*\ :sub:`c` the ``core_clk`` period:

- the far side's pointer is zero by the second edge of its clock after the
  reset falls (the asynchronous assertion may just miss the first edge), at
  most 2 *T*\ :sub:`s` for the write side;
- that zero passes the near side's two-flop synchronizer within three of its
  edges, at most 3 *T*\ :sub:`c` for the read side;
- the near side leaves clear no earlier than one of its own periods after the
  reset rises, at least *T*\ :sub:`c`.

A reset of length *L* is safe when *L* + *T*\ :sub:`c` >= 2 *T*\ :sub:`s` +
3 *T*\ :sub:`c`, and with the roles swapped, so *L* >= 2 *T*\ :sub:`s` + 2
*T*\ :sub:`c` = 8.1 ns. The running flag adds nothing to this bound, because
it only delays writing.

=================  ======================================================  ===========
reset              minimum low time                                        at nominal
=================  ======================================================  ===========
``core_rst_n``     4 *T*\ :sub:`s` + 4 *T*\ :sub:`c`, both clocks running   16.3 ns
``sample_rst_n``   4 *T*\ :sub:`s` + 4 *T*\ :sub:`c`, both clocks running   16.3 ns
``trst_n``         one ``tck`` period                                       20 ns
=================  ======================================================  ===========

The specified lengths are twice the bound. All synchronous resets behind the
synchronizers take effect at the first clock edge while the synchronizer output
is low and stay asserted until two edges after release, so every pipeline is
cleared by any length that satisfies the FIFO. The ``tck`` side needs no
length of its own: the core reset's copy in ``tck`` asserts at once, and a done
still in the synchronizer after it is masked (*Test structure*, BIST status).

After the core synchronizer releases, ``mac_in_ready`` rises on the second
rising edge of ``core_clk``, so a request can be accepted in the first cycle
after it.
