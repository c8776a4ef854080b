Top: power grid, SRAM pads and clock tree
=========================================

The top's RTL (unchanged since ``cd008f1``) with the grid of ``d79c15c`` and
the tree scripts of ``586971f`` was taken through placement, the clock tree
and global routing in ``build/h_phys/final`` on three threads. The partition
views were a copy of the routed partition's whose ``core_clk`` pin
capacitance is set to 1.5 fF (``build/h_phys/views_1p5``), standing in for
the partition that buffers its clock pin, whose views do not exist yet. An
earlier run in ``build/h_phys``, on the same netlist with an intermediate
grid, gave the first clock figures. Detailed routing was not run.

Static drop
-----------

Sign-off read the drop at the centre of the symbol buffer::

    drop/VDD  5.6384 % (at most 2), 39.5 mV at u_sym_ram/u_macro (208.789, 191.664)
    drop/VSS  4.4911 % (at most 2), 31.4 mV at u_sym_ram/u_macro (208.789, 191.28)

The top's SRAMs had no straps of their own. Their grid only joined the M4
pins to the top's M5 straps, which are 0.12 um wide at a 5.4 um pitch, so a
64x28 reached the mesh through 16 V4 vias on its eight VDD pins, two M5
straps and two M5-to-M6 vias of two cuts each into the one M6 strap that
crosses it. Sign-off counts each SRAM at Liberty's power plus the 1.5 mW of
``power.macro_mw``, which is 4.5 mW (6.4 mA) for a 64x28 and 7.3 mW for the
register file, and all of it passed those two vias. Two more faults lay
behind the SRAMs. Partition 3 already dropped 2.05% at its pins, through the
M8/M9 mesh of 1.6 um straps at a 10.8 um pitch. The bump sources had been
generated from a floorplan of 430.164 um, while the outline follows synthesis
and is now 431.784 um, so they no longer matched it.

Each SRAM now has M5 straps every 0.72 um, which meet every M4 pin, and M6
straps every 0.8 um, joined to the M7 straps that pass over it. M8 and M9,
which carry no signals, have 1.96 um straps at a 6 um pitch, just inside the
deck's 2 um width and 1 um spacing. The bump sources were generated again
from the new floorplan (30 VDD and 32 VSS bumps).

The drop was judged on placed databases with ``analyze_power_grid``, by a
script in the run folder (``build/h_phys/scratch/ir.tcl``). Each rail is fed
only at the points of a bump file, as 1.6 um squares on the M9 straps, and M8
and M9 take sign-off's 0.401 ohm a square. Instance power comes from the
power report of the sign-off run on the routed top, with the partitions at
46.9 mW each and the SRAMs with the added 1.5 mW, 211.4 mW in all. The grid of each row was built by ``pdngen`` on the same
placement of the first ``build/h_phys`` run. With the committed grid and bump
file this read 5.35% against sign-off's 5.64% on the routed top.

=========================================================  ==============  ======  ======
grid                                                       bumps           VDD     VSS
=========================================================  ==============  ======  ======
committed                                                  committed file  5.35%   4.38%
SRAM straps at 1.44 and 1.6 um, mesh at 5.4 um             regenerated     2.22%   1.54%
SRAM straps at 0.72 and 0.8 um, mesh at 5.4 um             regenerated     2.05%   1.27%
as above, with M7 straps over the SRAMs                    regenerated     2.06%   1.27%
SRAM straps at 0.72 and 0.8 um, mesh of 1.96 um at 6 um    regenerated     1.88%   1.24%
=========================================================  ==============  ======  ======

The M7 straps over the SRAMs changed nothing and were left out. The worst
point stays at the symbol buffer. With this outline no VDD bump lies over the
SRAMs, since a pad there would cross the notch edge, and the nearest ones are
about 53 um to the west. On the previous build's outline (432.216 um) a VDD bump
column fell over the SRAMs, and the intermediate grid read 1.21% there, so
the figure depends on where the chip's bump array falls against the notch.
The remaining drop is mostly the mesh between the elbow and those bumps.

On the placement of ``build/h_phys/final``, with its own grid and the
committed bump file, the drop reads 1.93% on VDD and 1.24% on VSS, both at
the symbol buffer. The partitions read 0.30 to 1.20% on VDD.

Worst VDD drop (%) at the instance nodes of each 54 um tile, north row first,
with the committed grid on the first placement of ``build/h_phys`` and with
the final grid on that of ``build/h_phys/final`` (``--`` marks the notch, or a
tile that holds no node)::

    committed grid and bumps                 final grid and bumps
     0.02  0.10  0.54  2.49    --    --    --    --     0.01  0.03  0.25  1.13    --    --    --    --
       --  0.49  0.55  5.35    --    --    --    --       --  0.30  0.27  1.93    --    --    --    --
     0.25  0.32  0.40  1.88  0.58  0.81  0.99  0.07     0.10  0.15  0.22  0.93  0.25  0.37  0.42  0.03
       --  0.60  0.14  1.36  0.16  0.16  2.05  0.10       --  0.37  0.02  0.80  0.02  0.02  1.20  0.01
       --    --  0.38    --  0.56  0.56    --  0.38       --    --  0.12    --  0.17  0.17    --  0.11

SRAM pin pads
-------------

The new M4-to-M5 vias on the SRAM pins leave pads 96 nm tall, which break
M4.W.3 in a GDS without the SRAMs' layout. ``flow/common/sram_pads.tcl`` now
runs after the grid as ``POST_PDN_TCL``::

    [INFO FLW-0921] 978 SRAM pin pads widened to 120 nm on M4.

A count of the supply vias' M4 pads 96 nm tall on the floorplan
(``build/h_phys/scratch/padcheck.tcl``) found 978, each covered by a 120 nm
pad. On the intermediate grid built without the hook the same count found
489 bare pads and failed. The previous grid's vias left pads 24 nm tall on
the top's own SRAMs.

Clock tree
----------

On the routed top the partitions' clock pins saw 402, 411, 42 and 239 ps at
SS. The tree builder put them on nets near its root, 100 um and more from
the pins::

    u_segment0: slew 449.3 arrival 359.9
       clkbuf_1_0_0_port_1_inside(BUFx8_ASAP7_75t_L 137 148 fo4) <- clkbuf_0_port_1_inside(...)

Each pin is now driven by two INVx1 (RVT) in the channel, 5 um from the pin.
With the new load of one buffer input, every buffer that the flow may use
drives the pin faster than 10 ps at the fast corner (BUFx2 gave 7.8 ps on
partition 2), and INVx1 is the weakest cell allowed. The pair stands 5 um
away so that the wire adds load. At global routing the estimate found no
route to three of the pins (``EST-0026 Missing route to pin
u_segment0/core_clk``) and read the pair driving the pin alone, 9.05 ps on
the falling edge at the fast corner, in both runs. Partition 2, whose route
was found, read 15.5 ps with the pair 5 um away. The first run's 1 um had
been moved to 5 um on the strength of that 9.05 ps before this was seen.

The two synchronizer clock pins over 60 ps at TT sat on a sample tree leaf
at 85 and 79 ps (SS, placement parasitics, previous tree database). The tree
script now strengthens the driver of every register clock pin over 60 ps at
SS before routing. On the new trees no pin needed it. On a trial tree built
on the previous build's placement the one such fault came from the SRAMs,
whose clock pins had been hung on a register leaf net and took the registers
on it to 99.5 ps. Each SRAM now has a copy of that leaf buffer, fed from the
same net and placed beside its clock pins.

The six MAC request registers over the port skew limit lay at the foot of the
channel between P2 and P3. On the trial tree their leaf nets, at the far end
of the tree, were 49.8 ps after the link registers' mean. With the port
buffers placed before global placement these registers now sit in the elbow.
The script moves a link register more than 25 ps from the mean to a nearby
leaf net closer to it, or feeds its leaf buffer one tree level up, and on
the new trees had nothing to move.

The figures below are at the slow corner unless marked, after each stage's
repair, with placement parasitics at the tree and global-route parasitics at
global routing (``build/h_phys/scratch/clock_report.tcl``), all of
``build/h_phys/final``.

=========================================  =====================  ===============  ===============
figure                                     before                 tree             global routing
=========================================  =====================  ===============  ===============
partition clock pins (ps)                  402, 411, 42, 239      29.9 to 43.3     18.4 to 43.2
                                           (routed)
partition clock pins, fast corner (ps)     \-                     14.9 to 19.1     9.1 to 18.3
inverter pair's own delay (ps)             \-                     37.8 to 58.4     28.9 to 35.3
worst register clock pin (ps)              66.4 at TT (routed)    50.3             54.6
write pointer synchronizer clock pins      85, 79 (tree)          21.2 to 23.3     16.3 to 18.9
(ps)
link registers, furthest from their        47.8 (routed)          12.0             5.6
mean (ps)
setup WNS (ps)                             \-                     +2.8             +4.1
hold WNS (ps)                              \-                     +15.0            +15.0
hold buffers added                         723                    3,235            120
=========================================  =====================  ===============  ===============

The pair's input sits at the end of the long tree net, with 77 to 99 ps of
transition, so the pair adds 38 to 58 ps to the partitions' clock after the
tree had balanced it. The repairs after the tree absorbed the shift at the
top's boundary registers, but flat timing has not judged it. Global routing
had no overflow. The 9.1 ps at the fast corner is the estimate without the pin's
wire described above.

Horizontal channel under the notch
----------------------------------

Global placement diverges in every run of this flow and keeps a snapshot at
an overflow of 0.19 (``build/h_phys/final``)::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0810311, HPWL increase: 34.3586%.
    [WARNING GPL-0999] Revert to iter: 1184 overflow: 0.194 HPWL: 287099951

At that point 468 cells stand over the notch, which has no rows, most of them
sample FIFO logic and partition 3's boundary buffers. The legaliser, which
may move a cell 150 by 110 um, takes them to the nearest rows: the channel
under the notch and the east edge of the elbow. After detailed placement the
channel under the notch held 195 buffers and 72 logic cells (61 of the sample
FIFO and 11 of partition 3's ``cfg_rdata`` boundary registers), and 29 logic
cells in the first ``build/h_phys`` run. The channel's soft blockage does not
bind the legaliser, and a hard one would only send the same cells further
away, so the keep-out is not the cause and ``keepout.tcl`` is unchanged. The
cure lies in the global placement's settings, which these scripts do not
set.

What was not checked
--------------------

- Sign-off's ``ir`` check was not run: it rests on the power check's
  simulation of the routed netlist. Every drop figure here is the
  analysis above on a placed database, which read 5.35% where sign-off read
  5.64% on the routed top, so the 1.93% may come out near the 2.0% limit.
- The grid's new shapes (1.96 um M8 and M9 straps 1.04 um apart, the SRAM
  straps and the widened pads) have not been through the DRC deck, since no
  GDS was made.
- The flow loads no typical corner, so sign-off's 60 ps clock pin limit at TT
  was judged by the slow corner, which is slower.
- The partitions' new views did not exist. Every clock pin figure rests on
  the 1.5 fF copy, and the pin pair's delay was not balanced against the
  partitions' insertion delay again.
- Hold repair after the tree inserted 2,825 buffers in the first run (1,690
  of them in front of scan inputs) and 3,235 in the final one, against 723
  in the previous build (*Top sign-off*). Part of the rise may be the pair's
  delay, and the rest was not traced.
- The fast edge at partitions 0, 1 and 3 is not confirmed after the tree,
  since the global-route estimate left out their pin wire. Only an extracted
  layout will show it at or above 10 ps.
- Detailed routing was not run.
