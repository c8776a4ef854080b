Integration notes
=================

Squaresail-CCA is delivered as one L-shaped hard block, ``cca_top``, with four
hardened ``cca_segment`` partitions inside it. Chip integration places the
block, feeds its grid from bumps, connects its ports and runs its production
test. This page lists what integration must provide and what it receives.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases,
the results folders named by ``SEGMENT_RESULTS`` and ``TOP_RESULTS``, into
``build/handoff`` with one folder a level. A ``MANIFEST`` in that folder names
the database and commit of each file and carries the notes below that apply.
The target fails if any view cannot be written.

===========  =====================================  ==============================================
view         files (``cca_top``, ``cca_segment``)   content
===========  =====================================  ==============================================
GDS          ``.gds``                               the top with its four partitions, and the
                                                    partition alone
LEF          ``.lef``                               abstracts from ``write_abstract_lef``, with the
                                                    pins and each layer's shapes as obstructions
Liberty      ``_slow.lib``, ``_typ.lib``,           timing models, one corner a session
             ``_fast.lib``
netlist      ``.v``                                 scan-inserted netlists
chain order  ``.chains``, ``cca_top_flat.chains``   each level's chains, and the 32 chains of the
                                                    whole design flop by flop
SPEF         ``.spef``                              extracted parasitics
SDC          ``_func.sdc``, ``_shift.sdc``,         the constraints of each mode
             ``_capture.sdc``, ``_bist.sdc``
pin order    ``.pins``                              pin, edge, layer and position of every signal
                                                    pin
===========  =====================================  ==============================================

The top's GDS contains the partition cell from the partition's own GDS. If
the cell in the top's database differs from it, the partition's version
replaces it, and the manifest says which was the case.

The LEF macro of the top has the size of the L's bounding box. Its notch is
one obstruction on every layer, in addition to the merged shapes of the
abstract.

The Liberty models are written from each level's flow constraints with the
clock tree propagated and without port driving cells, because a timing model
would count the clock port's driver into every arc. The top's models load the
partition's models of the same corner from the same hand-off. The slow and
fast models are estimates, since the SRAMs have typical views only, and say so
in the ``comment`` attribute of the library header.

The PDK's extraction has one rule set, so each level has one SPEF, which
serves the slow, typical and fast corners.

A chain file has one line for each element: chain, position, instance, cell,
clock net, clock tree, inverting output and flop count. In ``cca_top.chains``
a partition segment is one line with its flop count. ``cca_top_flat.chains``
lists that segment's elements in its place, with the partition instance as a
prefix of each name.

A pin's position is the centre of its shape along its edge, in um from the
block's origin (x on the north and south edges, y on the east and west
edges). The edges of the notch are named ``notch_north`` and ``notch_east``.

The SDC files take their port budgets from ``at_mean_arrival``, which the
sign-off's SDC procedures provide. A receiving flow must provide the same
procedure.

Placement
---------

The block's outline is an L. The northeast quarter of its bounding box is left
for the receiver's FFT memory array: the block has no cell, pin, wire, via or
grid shape there. LEF describes a macro by a rectangle, and the kit's
technology LEF defines no overlap layer that could give the L, so the block's
LEF has the bounding box's size with the notch as one obstruction on every
layer. The chip floorplan must allow the array's macro over that obstruction.

The sample input pins are on the west edge, on M4 inside the horizontal
channel. The MAC link, busy bitmap, TAP, scan, reset and clock pins are on the
south edge, on M7. Signals use M1 to M7 inside the block, and M8 and M9 carry
only the block's power mesh.

Power
-----

The block's supply pins, ``VDD`` and ``VSS``, are its M9 straps. M8
(horizontal) and M9 (vertical) form a mesh over the whole L outside the notch.
Each strap is 1.96 um wide, with a ``VDD`` and a ``VSS`` strap 1.04 um apart
and one pair every 6.0 um. M7 straps of 0.544 um take the mesh down to the
partitions' M6 power pins, a pair every 5.4 um, and to the top's own M5 and
M6 straps, a pair every 2.7 um. Each top SRAM has M5 and M6 straps of its own
up to M7.

The block is fed from one bump array on a 50 um pitch in x and y, in which
``VDD`` and ``VSS`` alternate along both axes. A bump is used only where its
whole 16 um pad lies inside the outline and over an M9 strap of its own net.
Sign-off takes each bump as a set of source points every 2 um along each of
its net's M9 straps under the pad, because M9's sheet resistance makes the
pad's width count. The chip's alignment of the array is not fixed, so
``flow/top/bump_sources.py`` reads the floorplan database, takes the
alignment that leaves the rail with fewer bumps the fewest, and then the
fewest bumps in all, and writes the points to ``flow/top/bump_sources.toml``,
which the top's sign-off configuration includes. On the present outline that
is 13 ``VDD`` and 12 ``VSS`` bumps, against 20 and 19 at the best alignment.
If the chip's bumps lie elsewhere, the block's drop must be analysed again
with the chip's bump positions. At this alignment the column of bumps
nearest the notch has no whole pad above the south arm, so the three top
SRAMs beside the notch are the farthest loads from a bump. An alignment that
puts a bump over those SRAMs was estimated at 1.27% on a placed top.

The block's static drop at the power of all subchannels detecting
back-to-back preambles is 2.12% at the top level and 0.35% inside a
partition, 2.47% in all, which is 3.08% at 1.25 times that power, over the
3% allowed. Its shares are 2.0% for the top and 0.4% for a partition. The
drop outside the block is integration's.

Clocks
------

The clocks, their periods in each mode and their relations are given in
*Squaresail-CCA specification*, Clocks and Modes. Every mode of both levels
was closed with 30 ps of setup and 8 ps of hold uncertainty on every clock and
5% on-chip variation on cells and nets (10% on the SRAM instances, whose views
are typical only), setup at SS (0.63 V, 100 C) and hold at SS and FF. Chip
timing of the block's ports should use at least these margins.

The constraints drive every input, the three clock ports included, from a
``BUFx4_ASAP7_75t_L`` and load every output with 4 fF. The top sets no input
transition of its own, so each clock port was timed with the edge of that
buffer driving the port. The chip's clock tree must deliver an edge at least as
fast. The Liberty models are written with the block's trees propagated, so
their arcs include the insertion delay from each clock port to the registers.

Inside the block each partition's ``core_clk`` pin is driven by its own
inverter pair in the channel. The partition's constraints take 10 ps and
60 ps as the transition at that pin and time every mode at both values, so a
partition that is used alone needs a clock edge in that range at every
corner.

In scan shift the tester drives ``core_clk`` and ``sample_clk`` at 10 ns with
their rising edges together, because the shift constraints time the two trees
as one synchronous pair. ``tck`` is not used in shift.

``core_clk`` may run slower than 1.06 GHz, but at least three times as fast as
``sample_valid`` samples arrive, because the sample FIFO's read side takes one
word every three core cycles. At the 320 Msps line rate that is 960 MHz.
Below it the FIFO fills and samples are dropped (*Interface*, Top registers,
``SAMPLES_DROPPED``). Time in the busy timers is counted from the sample
stream (20 subchannel samples a microsecond), so the busy bitmap is right only
while ``sample_clk`` delivers the 320 Msps line rate.

Port budgets
------------

A port budget is the time left outside the block. It counts from the mean
arrival of its clock at the block's registers on the port paths, not from the
clock port. The constraints take that reference from ``at_mean_arrival``,
which gives the clock itself before the tree is built and adds a reference pin
at each corner after it (see `Hand-off views`_). An input may change from the
mean arrival of the launching edge and must be stable by the budget after it.
An output changes no earlier than the mean arrival of the edge that launches
it and is valid at the pin the budget before the next edge.

=====================================================  ============  ==============  ===========
ports                                                  clock         func, capture,  shift
                                                                     bist
=====================================================  ============  ==============  ===========
``sample_valid``, ``sample_i``, ``sample_q`` (in)      sample_clk    1,250 ps        4 ns
``mac_in_valid``, ``mac_in_data``, ``mac_out_ready``   core_clk      470 ps          4 ns
(in)
``mac_in_ready``, ``mac_out_valid``,                   core_clk      470 ps          4 ns
``mac_out_data``, ``mac_busy`` (out)
``tms``, ``tdi`` (in)                                  tck, rising   10 ns           10 ns
``tdo``, ``tdo_en`` (out)                              tck, falling  10 ns           10 ns
``test_mode``, ``scan_en``, ``scan_in`` (in)           core_clk      377 ps (40%)    4 ns (40%)
``scan_out`` (out)                                     core_clk      not timed       4 ns (40%)
``core_rst_n``, ``sample_rst_n``, ``trst_n`` (in)      none          asynchronous    asynchronous
=====================================================  ============  ==============  ===========

Each mode's constraints hold ``test_mode`` and ``scan_en`` constant, so they
must be settled before the first clock edge of the mode that they select. The
flow allows them ten core periods.

Resets
------

Each reset is asynchronous at the pin and synchronized inside, so its driver
needs no timing relation to any clock. Both ``core_clk`` and ``sample_clk``
must run during a core or sample reset, which must last at least 4 sample
periods plus 4 core periods (16.3 ns at the mission rates, 80 ns with both
clocks at the 10 ns shift period). ``trst_n`` must last one ``tck`` period.
The resets may be asserted and released in any order and may overlap. Each
resets its own domain alone, as *Top datapath*, Resets describes. When
``core_rst_n`` falls, ``mac_in_ready`` falls with it, without waiting for a
clock edge, because the core reset synchronizer clears its flop
asynchronously. After ``core_rst_n`` rises, ``mac_in_ready`` rises at the
fourth rising edge of ``core_clk`` (*Interface*, MAC ports in reset and
BIST).

In scan the tester holds ``core_rst_n`` and ``sample_rst_n`` high and
``trst_n`` low, because the TAP, the reset synchronizers and the
``mac_in_ready`` port register are not scanned. During memory BIST
``core_rst_n`` and ``trst_n`` stay high, since either one stops the run.

Configuration after reset
-------------------------

A partition's registers, including ``NCO_STEP``, return to their reset values
after a core reset and after every BIST run. The MAC must then write each
partition's ``NCO_STEP`` before its detections mean anything. For partition
*p*, whose segment is centred at (-120 + 80\ *p*) MHz from the channel centre,
the value is round(-(-120 + 80\ *p*) / 320 x 2\ :sup:`24`) modulo 2\ :sup:`24`:

==========  ==========
partition   NCO_STEP
==========  ==========
0           0x600000
1           0x200000
2           0xE00000
3           0xA00000
==========  ==========

Detection reports are held off for a settling time after each reset and after
BIST while the noise floors settle (*Partition back end*, Noise floor).

Scan
----

Scan runs with ``test_mode`` high, ``scan_en`` high to shift and low to
capture. Test mode holds the BIST select at 0, so every SRAM stays on its
functional inputs, and the decoder's clock gate takes ``scan_en`` as its test
enable. Shift runs both ``core_clk`` and ``sample_clk`` at 100 MHz (see
`Clocks`_), and capture runs them at their mission periods.

There are 32 chains. Chain *i* runs from ``scan_in[i]`` through its share of
the top's flops and a lockup latch into segment *i* mod 8 of partition
*i* div 8, whose own lockup latch drives ``scan_out[i]``. The top's
sample-domain flops (about 250) are placed at the end of the top's share on
chains 30 and 31. In the current hand-off the chains are made up as follows:

===================  ==========================================  =============
part of chain *i*    elements                                    flops
===================  ==========================================  =============
top's share          scanned flops of the top                    186 or 187
partition segment    segment *i* mod 8 of partition *i* div 8    791 or 792
whole chain          ``scan_in[i]`` to ``scan_out[i]``           977 to 979
===================  ==========================================  =============

A lockup latch follows the last flop before every change of clock tree. Each
is a ``DLL`` latch on the launching tree, transparent while that clock is low,
so it passes the last bit half a period after the rising edge.

=======================================  =====================  ===============
where                                    clock                  count
=======================================  =====================  ===============
end of the top's share, before the       ``core_clk``           30
partition (chains 0 to 29)
end of the top's share, before the       ``sample_clk``         2
partition (chains 30 and 31)
chain 30, from core to sample flops      ``core_clk``           1
end of each partition segment, before    the partition's own    8 a partition
its ``scan_out``                         ``core_clk`` tree
=======================================  =====================  ===============

Each ``scan_out`` therefore changes after the falling edge of ``core_clk``
and holds through the next rising edge, while ``scan_in`` is taken at the
rising edge. ASAP7 scan flops have only an inverting output, so each flop
inverts the bit it passes on. The chain files of the hand-off give the
order and the polarity (`Hand-off views`_): ``cca_top.chains`` and
``cca_segment.chains`` for each level, and ``cca_top_flat.chains`` for the
32 chains of the whole design flop by flop, which is the file that pattern
generation needs.

Memory BIST
-----------

BIST is started and read through the TAP in the ``bist`` mode: ``test_mode``
and ``scan_en`` low, ``core_clk`` at its mission rate and ``tck`` at up to
50 MHz. ``sample_clk`` may run, but no samples reach the partitions. The
instruction codes and the status register are given in *Interface*, TAP, and
the controllers in *Test structure*.

=====  =====================================================  ==============================================
step   TAP operation                                          result
=====  =====================================================  ==============================================
1      ``trst_n`` low for one ``tck`` period, or five         Test-Logic-Reset, with IDCODE selected and the
       ``tms`` ones                                           BIST enable cleared. ``trst_n`` also clears
                                                              the BIST status
2      Shift-IR ``1000`` (BIST_CTRL), Update-IR               BIST_CTRL selected
3      Shift-DR of one bit, 1, then Update-DR                 BIST enable set, the select rises a few core
                                                              cycles later and all 19 controllers start
4      Run-Test/Idle for about 2,700 core cycles              March C- on every macro
5      Shift-IR ``1001`` (BIST_STATUS), then Capture-DR and   done in bit 0 and the fail bits in bits 19:1;
       Shift-DR of 20 bits                                    repeat the DR scan until done is 1
6      Shift-IR ``1000``, Shift-DR of one bit, 0, then        BIST enable cleared, and function resumes 17
       Update-DR                                              core cycles after the select falls
7      the MAC writes each partition's ``NCO_STEP``           see `Configuration after reset`_
=====  =====================================================  ==============================================

Each controller takes 10 *N* + 4 cycles for *N* words, so the 256-word metric
stores bound the run at 2,564 cycles, and the select, the start pulse and the
done synchronizer add a few more. The top testbench reads done through the TAP
2,704 core cycles after the falling edge of ``tck`` in the Update-DR that sets
the enable. A DR scan of one bit reads done alone, which makes a short poll.

The status shifts out least significant bit first: done, then the fail bits of
the top's channel-estimate buffer, symbol buffer and survivor memory (bits 1
to 3), then for each partition *p* from 0 to 3 its two HB4 banks, sample
history and metric store (bits 4 + 4\ *p* to 7 + 4\ *p*). A fail bit of 1
marks a failing macro. Done and the fail bits must be read before step 6,
because clearing the enable clears done.

While the select is high, and for 17 core cycles after it falls, the MAC link
is closed, with ``mac_in_ready`` and ``mac_out_valid`` low and ``mac_busy``
all ones (*Interface*, MAC ports in reset and BIST).

The IDCODE manufacturer field is zero and must be replaced with the chip's
JEDEC code before tape-out of the chip.

Open items
----------

The block is not signed off. The README lists what is open, and
``signoff/pending`` holds every miss with its figure. The classes that are
open are:

- the top's mutation score, which is below the bar (a verification
  figure, with no effect on the layout or the views);
- scan-only wire, which is above 4% of the whole design's routed wire;
- the static drop, 3.08% at 1.25 times the workload's power against 3%, at
  the top's SRAMs beside the notch.

See ``signoff/pending`` for the current list.
