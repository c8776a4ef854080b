SRAM pin pads and the drc windows
=================================

The grid reaches each SRAM's M4 power pins (96 nm tall stripes along the
macro) through M4-to-M5 vias whose M4 enclosure is 216 nm wide and 96 nm
tall. The SRAMs have no layout, so in the block's GDS each enclosure stands
alone, and the kit's deck bars an M4 shape under 481 nm wide whose height is
an even multiple of 24 nm (M4.W.3). The routed top of the earlier build had
1,792 such markers (``top_signoff.rst``).

The rebuild of ``a4b647b`` widened every pad to 120 nm after the grid was
built. That answers M4.W.3 in a GDS without the SRAMs' metal, but over the
pin itself a 120 nm pad on a 96 nm stripe makes a cross. Sign-off's drc takes
the black boxes as their LEF pins, and on the rebuilt partition's routed base
(default draw of windows, 4 cores, 25 minutes) it found the bends::

    FAIL  drc          4 of 5 items passed, 1493 s
            fail rule/M4.AUX.3: 20 of 'M4 may not bend' at (119.74, 45.36) in cca_segment, (120.88, 45.36) in cca_segment, (121.09, 45.36) in cca_segment and 17 more; stock blocks have none

The markers are the corners of the pads where they stand 12 nm over the pin,
216 nm apart, on two pin rows of the 256x64 store. Only one of the 36 windows
fell on an SRAM, so the other 2,300 or so pads were not looked at.

Fix
---

``flow/common/sram_pads.tcl`` now draws each pad 504 nm long and 96 nm tall,
centred on the via and kept inside its pin. Alone, as in the GDS, the pad is
too wide for M4.W.3. Over the pin, from the SRAM's own metal or its LEF pin,
it merges into the stripe and leaves no corner. The script finds the pins of
every macro by query, stops if a pad lies on no pin or a pin is shorter than
a pad, and removes pads that an earlier rule drew, so that it also runs on a
routed database (``flow/common/sram_pads_eco.tcl``, a step of both ECO
stages). On the rebuilt partition's ECO result::

    [INFO FLW-0921] 2344 SRAM pin pads drawn 504 nm long on M4, 2344 earlier pads removed.

Read back from the partition's new GDS with KLayout, M4 holds 2,344 shapes
of 504 by 96 nm and the vias' own 216 by 96 nm boxes inside them, and no
shape 120 nm tall.

Windows that sign-off draws
---------------------------

The partition is 13 by 13 windows of about 10 um, and sign-off's drc runs the
kit's deck on 36 of them. The pads lie in 19 of the 169: the south row from
x = 0 to 48 um under the two 64x28 stores, and columns 11 and 12 from y = 0
to 67 um under the 128x64 and 256x64 stores. The windows of 16 draws
(``--seed`` 1 to 16) were read back from the clipped GDS files that each run
writes before its deck starts, and each run was stopped there. Of the 576
windows, three fell on a pad window, each in the south row, and none in
columns 11 and 12 (counts of draws a window, the SRAM strip on the right and
at the bottom)::

    12  3  3  2  3  4  3  4  4  4  1  3  1  0
    11  3  5  6  4  6  7  3  8  1  5  8  0  0
    10  0  5  5  3  1  3  2  3 10  4 10  5  1
     9  2  4  2  4  6  5  3  8  2  4  8  6  1
     8  1  2  4  1  3  6  6  6  3  6  4  2  3
     7  3  4  5  6  3  1  1  2  0  4  3  8  2
     6  4  5  4  1  1  1  4  4  5  3  2  0  0
     5  2  9  5  6  2  3  5  7  5  7  6  0  0
     4  3  5  5  6  3  3  4  5  4  3  5  0  0
     3  3  5 12  4  5  0  5  4  4  4  4  0  0
     2  7  2  4  5  3  0  4  4  5  4  2  0  0
     1  1  6  5  5  5  6  4  2  5  1  0  0  0
     0  1  0  1  0  1  6  3  3  5  2  0  0  0
        0  1  2  3  4  5  6  7  8  9 10 11 12

The default draw is the only one seen to fall on the east stores. Covering
the SRAM strip by further draws is therefore not practical, so the M4 height
rule also runs on the whole layout as the project's own deck
(``signoff/rules/m4_height.drc``, ``[decks] own`` in both configurations),
which sign-off runs with the kit's. It reads the GDS alone, without the
SRAMs' pins, and takes 10 s on the partition:

==============================================  =======
GDS                                             markers
==============================================  =======
partition before the rebuild (96 nm pads)       4,688
rebuilt base (120 nm pads)                      0
rebuilt ECO result (504 nm pads)                0
==============================================  =======

The 4,688 are the two vertical edges of each of the 2,344 pads, so the rule
is seen to fail on the layout that broke M4.W.3. M4.AUX.3 over the pins is
judged only where sign-off's windows fall, as before.
