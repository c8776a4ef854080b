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
The sample input pins are on the west edge; the
MAC link, busy bitmap, TAP, scan, reset and clock pins are on the south edge.
Signals use M1 to M7 inside the block. M8 and M9 carry the block's power mesh.

Power
-----

The grid is fed from bumps on a 50 um pitch over the outline. The block's
static drop is 2.0% at the top level and 0.4% inside a partition, at the power
of all subchannels detecting back-to-back preambles, so 2.4% in all, which is
3% at 1.25 times that power. The drop outside the block is integration's.

Clocks and resets
-----------------

``core_clk``, ``sample_clk`` and ``tck`` are independent. ``core_clk`` may run
at any frequency up to 1.06 GHz, but must stay at least 3.31 times the rate of
``sample_valid`` samples, because a partition takes one sample every three
cycles and the sample FIFO is eight words deep. Time in the busy timers is
counted from the sample stream (20 subchannel samples a microsecond), so the
busy bitmap is right only while ``sample_clk`` delivers the 320 Msps line rate.

Each reset is asynchronous at the pin and synchronized inside. Both
``core_clk`` and ``sample_clk`` must run during a core or sample reset, which
must last at least 4 sample periods plus 4 core periods (16.3 ns at nominal
rates). ``trst_n`` must last one ``tck`` period. The effect of each reset
alone is in *Top datapath*, Resets.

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

Production test
---------------

The tester drives ``test_mode``, ``scan_en``, ``scan_in[31:0]`` and reads
``scan_out[31:0]``, with ``core_clk`` and ``sample_clk`` both at 100 MHz in
shift. Memory BIST is started and read through the TAP (*Interface*, TAP, and
*Test structure*). The IDCODE manufacturer field is zero and must be replaced
with the chip's JEDEC code before tape-out of the chip.
