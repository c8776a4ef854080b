Squaresail-CCA specification
============================

Squaresail-CCA is the clear-channel-assessment engine of a 320 MHz Wi-Fi 7
receiver. It takes the 320 Msps complex channel from the digital front end,
splits it into sixteen 20 MHz subchannels, detects legacy preambles and energy
on each of them, decodes the legacy signal field of a detected PPDU and keeps a
busy bitmap that the MAC uses for NAV and preamble puncturing. It is built in
ASAP7 for a 1.06 GHz core clock and is taken through production test: full
scan, memory BIST on all 19 SRAM macros and an IEEE 1149.1 TAP.

The design has two levels. The top, ``cca_top``, holds the sample input, the
shared legacy-signal decoder, the busy timers, the MAC link and the test
logic. Four copies of one hardened partition, ``cca_segment``
(``u_segment0`` to ``u_segment3``), each own an 80 MHz segment. The ports,
packet formats and registers are in *Interface*. The partition's datapath is
in *Partition front end* and *Partition back end*, the decoder in *Legacy
signal decoder*, the rest of the top in *Top datapath* and the test structure
in *Test structure*.

Levels
------

=========  ===============  =========  ==============  =====================================================
level      module           copies     planned cells   macros
=========  ===============  =========  ==============  =====================================================
top        ``cca_top``      1          46,000 own      2 x fakeram7_64x28, 1 x fakeregfile_64x64 (1R1W)
partition  ``cca_segment``  4          51,000 each     2 x fakeram7_64x28, 1 x fakeram7_128x64, 1 x fakeram_256x64
=========  ===============  =========  ==============  =====================================================

The first estimate was 24,000 cells a partition and 17,000 at the top, about
113,000 placed cells in all. The sizes above are the corrected ones, taken
from the synthesis of the frozen RTL with ``CORR_TAPS`` at 8: about 250,000
synthesized cells and 19 macros. Nothing was added or removed to move them.
The correlator width (8 to 16 taps, over which the throughput holds) moves a
partition by only 5%. The front end holds most of it, with its halfband
filters lengthened for 60 dB of alias rejection (*Partition front end*).

=======================================  ======
partition unit (hierarchical synthesis)   cells
=======================================  ======
NCO mixer                                 5,673
HB1                                       5,283
HB2                                       6,069
HB3                                       8,552
HB4 engine                               10,805
correlator                                5,796
noise floor and detection                 7,078
history, metric store, quantizer,         4,548
events and glue
configuration registers                   1,717
memory BIST                               1,100
SRAM wrappers                               487
=======================================  ======

The unit counts come from a hierarchical synthesis of the partition at 8
taps, which keeps every module's boundary and so gives 57,120 cells, 10%
more than the flat synthesis that the flow uses.

Clocks
------

==============  ==============  ===========================  ====================================
clock           port            period                       relation
==============  ==============  ===========================  ====================================
``core_clk``    ``core_clk``    943 ps (1.06 GHz); 10 ns     asynchronous to the others, except
                                in scan shift                in shift
``sample_clk``  ``sample_clk``  3.125 ns (320 MHz); 10 ns    timed with ``core_clk`` in shift,
                                in scan shift                where the tester drives both
``tck``         ``tck``         20 ns (50 MHz)               asynchronous in every mode
==============  ==============  ===========================  ====================================

Setup is signed off at the SS corner (0.63 V, 100 C) and hold at SS and FF,
with 5% on-chip variation, 30 ps of setup and 8 ps of hold uncertainty on
every clock. The fakeram and fakeregfile views are typical-only, so their
instances carry a 10% derate.

Each partition builds its own ``core_clk`` tree. The top's core tree balances
the partitions' clock pins against the insertion delay that the partition
timing views give, and clocks the top's SRAMs on the register tree rather than
on a separate macro tree. The ``sample_clk`` and ``tck`` trees stay inside the
top's region at the elbow.

The transition at each partition's ``core_clk`` pin must lie between 10 and
60 ps at every corner. The partition buffers the clock at its pin, so that the
pin's load is one buffer input, and its constraints time every mode at both
ends of that range. The top drives each of the four pins from a buffer placed
beside it, and the flat timing run reports the transition at each pin.

Modes
-----

==========  =============  ===========  ============  ==========================================
mode        ``test_mode``  ``scan_en``  BIST select   purpose
==========  =============  ===========  ============  ==========================================
func        0              0            0             mission operation
shift       1              1            0             scan load and unload at 100 MHz
capture     1              0            0             at-speed capture at the functional periods
bist        0              0            1             March C- on every macro at 1.06 GHz
==========  =============  ===========  ============  ==========================================

The BIST select is the registered output of the synchronizer that carries the
TAP's BIST enable into the core domain, gated with the inverse of
``test_mode``. In the partition it is ``bist_mode`` gated the same way. The
gate makes the select 0 in shift and capture even though its register is on a
scan chain, so that a capture pattern can never raise it on an edge that no
mode times. While the select is high the functional logic of both levels is
held in synchronous reset, ``mac_in_ready`` and ``mac_out_valid`` are low and
``mac_busy`` is all ones. Function resumes 16 cycles after the select falls.

Throughput
----------

A partition accepts one input sample every three core cycles, which is
353 Msps at 1.06 GHz and 10.4% above the 320 Msps line rate (3.31 cycles a
sample). Decimation by 16 gives each subchannel one sample every 48 cycles at
that rate, so the four subchannels of a partition share the time-shared units
in 12-cycle turns:

=====================  ============================================  ==========
unit                   work per subchannel sample                    cycles
=====================  ============================================  ==========
HB4 engine             10 symmetric pair reads, 1 write              11 of 12
correlator             five 16-tap groups, two tap cycles each       10 of 12
history                8 reads and a write every 8th sample,         9 or 10 of 12
                       else 10 reads
metric store           4 reads and 1 write                           5 of 12
=====================  ============================================  ==========

The correlator takes each 16-tap group in two cycles whatever ``CORR_TAPS``
is, so the taps per cycle change the size and not the schedule, and the
throughput holds over the whole range.

Latency
-------

From ``in_valid`` to the ``evt_valid`` that the sample causes is at most 48
core cycles, not counting the wait for a subchannel's turn in the HB4 engine or
the correlator, because the busy bitmap's timing to the MAC is fixed by the
chip specification. It is allocated as 22 cycles from ``in_valid`` to
``sub_valid`` (*Partition front end*, Latency) and 26 from ``sub_valid`` to
``evt_valid`` (*Partition back end*, Latency). The partition testbench
measures it and prints ``FIGURE latency_cycles``.

Resets
------

``core_rst_n``, ``sample_rst_n`` and ``trst_n`` each reset one domain alone.
Each is asynchronous at the port and reaches its domain through a reset
synchronizer. The TAP's flops and the ``mac_in_ready`` port register take a
synchronizer's output as an asynchronous reset and are not scanned. All other
flops use synchronous reset, because ASAP7 scan flops have no asynchronous
reset. A port refuses transfers while the logic behind it is in reset. What
each reset does alone and its minimum length are given in *Top datapath*,
Resets; the lengths cover the sample FIFO's reset round trip. A partition's
``rst_n`` is the top's synchronized core reset, registered.

Memory BIST
-----------

One March C- controller per macro runs all 19 macros in parallel: four in each
partition and three at the top. March C- takes 10 N operations, so the
256-word metric store bounds the run at about 2,600 cycles, well inside the
40,000 that the specification allows. Done and a fail bit per macro are read
through the TAP (*Interface*, TAP). The top testbench prints
``FIGURE bist_cycles`` from a run that starts BIST and reads every result
through the TAP.

Floorplan
---------

The top's outline is an L. The northeast quarter of the bounding box belongs to
the receiver's FFT memory array, so no cell, pin, wire, via or grid shape of
this block lies there, and the floorplan blocks it on every layer.

::

  +-----------+------+
  |  P0 (FS)  | top  |          northeast quarter: not ours
  +-----------+------+---------------------------------+
  |  horizontal channel, 12 um: all partition pins     |
  +-----------+-+-----------+-+-----------+
  |  P1 (N)   | |  P2 (N)   | |  P3 (N)   |
  +-----------+-+-----------+-+-----------+
  west: sample pins in the channel      south: MAC, TAP, scan, core_clk

Three partitions sit in a row along the south arm and the fourth above the
first, flipped so that its pin edge faces the channel. A hardened partition
cannot turn by 90 degrees, so all four keep the N, FN, S, FS family. The top's
logic takes the rest of the northwest quarter, east of P0 and above P2, with
no channel between P0 and the top's region. The sample bus enters on the west
edge inside the channel. MAC, TAP, scan and clock pins on the south edge reach
the elbow on M7 over P2, which is free above the partitions' M6.

With a partition of *w* by *h*, the bounding box is 3\ *w* + 24 by
2\ *h* + 24 um and the top's region about *w*/2 + 12 by *h* + 12 um. Inside
the partition the pins are on the north edge and the macros sit along the
south and east edges, flush with the core edge and with their pins towards the
logic: the two 64x28 beside the HB4 engine, the 128x64 and 256x64 beside the
correlator and metric logic. Starting utilization is 52% in each partition and
in the top's region; the plain channels are left out of the top's figure.

Outline
^^^^^^^

The outline follows from synthesis of the frozen RTL at 52% starting
utilization, counted as standard-cell area over the rows that the SRAMs and
their halos leave free.

=========================================  ==========================
partition                                  value
=========================================  ==========================
synthesized cells                          50,737
standard-cell area with scan flops         6,823 um2
SRAMs (two 64x28, 128x64, 256x64)          1,239 um2
core at 52%: 6,823 / 0.52 + 1,239          14,360 um2
core as built (0.432 um columns, 2.16 um   120.096 x 118.8 um,
row pairs)                                 52.4%
die (2.16 um margin for the pins)          124.416 x 123.12 um
=========================================  ==========================

The top's own logic then sets its region. With *w* = 124.416 um and
*h* = 123.12 um, the lower arm is *h* + 12 um tall, snapped down to the row
pitch (135.0 um), and the bounding box is twice that, 270.0 um. The region
east of P0 needs the top's cells at 52% plus its three SRAMs with their 2 um
halos.

=========================================  ==========================
top                                        value
=========================================  ==========================
synthesized cells, partitions aside        46,042
standard-cell area with scan flops         6,034.5 um2
SRAMs with halos                           768.1 um2
region at 52%: 6,034.5 / 0.52 + 768.1      12,373 um2
region width at 135.0 um                   91.692 um
notch edge (*w* + region width)            216.108 um
bounding box (twice the notch edge by      432.216 x 270.0 um
twice the arm)
=========================================  ==========================

The planned box of 3\ *w* + 24 um by 2\ *h* + 24 um (397.2 by 270.2 um)
is widened to 432.216 um, because the top's region of *w*/2 + 12 um could
not hold its logic at 52%. The east end of the lower arm beyond P3 carries
only filler cells.

Power
-----

Partitions route signals on M1 to M6 with their grid on M1, M2, M5 and M6 and
power pins on M6. The top routes signals on M1 to M7, joins the partitions'
M6 pins with M7 straps and carries an M8 and M9 mesh over the L, fed from
bumps on a 50 um pitch.

The static drop allowed is 3% at 1.25 times the power of all subchannels
detecting back-to-back preambles. Static drop is linear in current, so that is
2.4% at the workload's own power. The two levels' drops add, and the path from
the bumps through M9, M8 and M7 also carries the partitions' SRAM power, so
2.4% is split as 0.4% inside a partition and 2.0% at the top. For the
workload's power each 256x64 counts 3 mW and each smaller SRAM 1.5 mW: 7.5 mW
a partition and 4.5 mW at the top, 34.5 mW in all. Each bump is given to
sign-off as a pad-sized set of source points on the M9 straps under it, not
as one point, because M9's sheet resistance makes the bump's width count.

Test
----

There are 32 scan chains at the boundary. Chain *i* passes through a balanced
share of the top's flops and then through segment *i* mod 8 of partition
*i* div 8, each partition having eight balanced segments. The longest chain is
within 2% of the shortest and chains are stitched by placement. Wherever a
chain passes from one clock tree to another (top to partition, partition to
top, core to sample, sample to core) the last flop before the crossing is
followed by a lockup latch that is transparent while the launching clock is
low. The TAP, the reset synchronizers and the ``mac_in_ready`` port register
are not scanned. Details are in *Test structure*.

Scan wire is limited over the whole design. It is the routed wire of the nets
that carry only scan data (scan ports, links into and out of lockup latches
and partitions, and shift hold buffers), together with the routed branches of
functional nets that reach only a scan input. It must be at most 4% of the
design's routed signal wire, clock nets left out. Each partition's wire is
counted once for every instance and the top's once, so a level may exceed 4%
of its own wire as long as the whole stays within it. The chain check
reports each level and the whole, and judges the whole.

A partition's ``scan_in`` reaches only the scan input of its segment's first
flop, through hold buffers at most, and its ``scan_out`` leaves a lockup
latch. These paths carry data only while ``scan_en`` is high, which is in
shift alone, so the flow's constraints time them, and ``scan_in`` into the
sample flops, on the shift clocks only. The func, capture and bist
constraints hold ``scan_en`` at 0 by case analysis, leave ``scan_out``
untimed and take no setup check from the top's core lockup latches into the
partitions' ``scan_in``, which would otherwise get half a core period. The
sample lockup latches into partition 3 and the core lockup latch into a
sample flop keep the crossing bound of one core period. ``scan_in`` into the
sample flops is bounded by the 10 ns shift period, because its input delay
counts from the core tree's mean arrival, which the crossing bound does not
credit. Shift times these paths at 10 ns. The six partition outputs that the
partition ties low (``cfg_rdata[27]``, ``[29]``, ``[31]`` and
``evt_data[40]``, ``[41]``, ``[47]``) are held at 0 by case analysis in every
mode of the top, since the partition's timing view gives them no arc.

Where the latch is on ``core_clk`` the exception lies within one clock. It
rests on the structure, not on a testbench assertion. The chain trace
(``scripts/scan_chains.tcl``) follows each ``scan_in`` to the ``SI`` pin of
one flop and fails on a fork to a second scan input, in CI on the placed
partition and in ``make checks`` on the routed one. Its ``scan_only_links``
check also fails where a net from a ``scan_in`` port or a lockup latch, or
into a partition's ``scan_in``, reaches any load through repeaters other than
the next scan input. That nothing else reads ``scan_in`` also follows from
the partition's RTL, which never reads the port. With
``scan_en`` at 0 that one flop takes its functional input, so the value on
``scan_in`` is never captured. The top's ``scan_in`` ports are not read by
the top's RTL either, and reach the sample flops only at their scan inputs.

Targets
-------

=======================================  ==========================================
target                                    value
=======================================  ==========================================
core clock                                1.06 GHz at SS, 0.63 V, 100 C; hold at SS and FF
uncertainty                               30 ps setup, 8 ps hold
sample bus input delay                    1,250 ps on ``sample_clk``
MAC link                                  470 ps in and out on ``core_clk``
TAP                                       10 ns on ``tck``
SLVT share                                at most 28% of cells
starting utilization                      52% in partitions and the top's region
plain channels                            at most 12 um
layers                                    partition M1 to M6, top M1 to M7, grid M8 and M9
static IR drop                            0.4% partition, 2.0% top, at the workload's power
scan                                      32 chains, longest within 2% of shortest, scan nets within 4% of wire length
BIST                                      March C- on every macro within 40,000 core cycles
throughput                                one sample every 3 core cycles per partition
latency                                   48 core cycles, port to port
=======================================  ==========================================
