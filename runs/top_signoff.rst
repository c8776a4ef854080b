Top sign-off
============

The routed top of ``runs/top_route.rst`` (top RTL and flow of commit
``cd008f1`` with the SRAM origins of ``69d1163``; partitions from the ECO
result of the partition RTL before commit ``41f07f8``) was judged by a whole
``signoff run signoff/cca_top.toml``, six cores, 123 minutes next to other runs, and by the
project's own checks (``scripts/project_checks.sh``). The run was made from
a second checkout at ``cda59a4``, so that the RTL it read is the RTL the
layout was built from; the lock check is not applicable there and passes in
the main checkout.

Whole run on the routed top
---------------------------

===========  ======  ==========================================================
check        result  figure or first failure
===========  ======  ==========================================================
placement    pass
size         pass
grid         pass
design       pass
bench        pass    17 of 17
coverage     pass
gatesim      pass    24 of 24
routing      pass
lvs          pass    metal and vias traced to the cells' and partitions' pins
parasitics   pass
corners      pass
power        pass    220.0 mW for the whole design at the workload, each
                     partition at its own run's 46.9 mW (estimate: the SRAMs'
                     views are typical only)
sdc          pass
structure    fail    33 lockup latches and ``mac_in_data[47:40]`` not listed
equiv        fail    the partitions' ``scan_in`` pins, which synthesis ties
                     low, differ from the synthesized netlist
crossings    fail    19 unlisted: the constant partition outputs, the sample
                     tree's scan links into partition 3, ``drop_binary[7]``
rtl          fail    the same ``scan_in`` pins, and 16 registers that synthesis
                     dropped or merged (``lsig_word[61:60]``,
                     ``pending_address``)
macros       fail    the partition LEF differs on M2 to M4 from the abstract
                     that the top was routed with
slack        fail    ``mac_busy`` outputs -28.8 ps at SS (9 of 84), hold
                     -7.7 ps at FF in func (17 endpoints, ``scan_in`` into scan
                     inputs) and -15.6 ps in shift (41 endpoints)
electrical   fail    slew over 320 ps on 25 pins at SS (boundary register
                     gates, lockup latch outputs, MAC request gates), 26 at FF
clocks       fail    port skew 47.8 ps against 47.2 ps at six MAC request
                     registers; clock slew 66.4 ps against 60 ps at TT on two
                     synchronizer pins
constrained  fail    16 boundary registers behind constant partition outputs;
                     the scan links between the sample and core trees have no
                     bound in func, capture and bist
exceptions   fail    the setup false path through ``u_segment*/scan_in*``
                     matches no path in func, capture and bist
ir           fail    5.64% on VDD and 4.49% on VSS at ``u_sym_ram`` (208.8,
                     191.7 um), against 2%
drc          fail    1,792 M4.W.3 markers at the M4 enclosures of the
                     partitions' grid vias on SRAM power pins (238 of 1,188
                     windows run)
mutants      open    23 of 30 (bar 26), listed
levels       fail    the partition's last whole run failed its record check
record       error   no row for the top in ``runs/signoff.csv``
===========  ======  ==========================================================

The DRC markers sit on the partitions' M4 pads of the M4-to-M5 grid vias
over each SRAM power pin: each pad is 216 by 96 nm, and 96 nm is an even
multiple of M4's minimum width. The checked layout holds no SRAM pin metal,
since the SRAMs have no layout, so each pad stands alone there. In an SRAM
with layout the 96 nm pin runs through the pad. The partition's own run
sampled 36 of its 169 windows and met none of them. A one-row via does not
help, since the grid tool sizes its pad to the whole overlap (tried on the
partition's floorplan: ``via4_5_216_96_1_1``).

The structure, equiv and crossings failures were faults of the
configuration. It now lists the lockup latches and the reserved request
bits, holds the partitions' ``scan_in`` at 0 in the comparison (a partition
reads them only at the scan input of one flop, which the chain check
``scan_only_links`` confirms), names the constant partition outputs and the
sample tree's two scan links as crossings with their reasons, and puts the
Gray count's top bit, which synthesis merges with the binary count's, under
its synchronizer. A run of these three checks alone then passed::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    16 of 16 items passed

The rtl check then listed the registers that synthesis drops or merges
(``lsig_word[61:60]``, which hold the report type, and ``pending_address``)
under ``[[retimed]]``. A run of rtl alone passed, with 65 of 18,863 compare
points resting on 20,000 random cycles, as its note says.

Project checks
--------------

=================  ======  ====================================================
check              result  figure
=================  ======  ====================================================
floorplan          pass    top's region 56.8% after routing (6,449 um2 of cells
                           on 11,350 um2 of rows); partition core 54.8%
Vt                 pass    SLVT 18.3% at the top, 9.1% in the partition
scan chains        pass    32 chains of 977 to 979 flops (0.20%), 33 changes of
                           tree each after a lockup latch, 65 scan-only links
scan wire          fail    10.20% of the top's routed signal wire (limit 4%)
scan shift         pass    32 chains, 2,969 cycles, flush and random patterns
four-state reset   pass    4 of 4 (RTL)
flat timing        fail    see below
=================  ======  ====================================================

Of the 24,916 um of scan-only wire, the chain plan and the south-edge ports
account for 18,647 um: ``scan_in`` to the first flop (6,930 um over 64
nets), lockup latch to a partition's ``scan_in`` (5,427 um, 32 nets of about
170 um), partition ``scan_out`` back to the top (2,052 um) and the last flop
to ``scan_out`` (4,238 um). Shift hold buffers make 6,170 um. Stitching
alone cannot bring this under 4% of the top's own wire; each chain's top run
must start and end next to its ports and its partition, and the figure
should also be read against the wire of the whole design (about 1.07 mm of
wire with the four partitions, 6.0%).

Flat timing, with both levels' final netlists and SPEF in OpenSTA:

==========  ========  ============  ===========  ==========================================
mode        corner    setup (ps)    hold (ps)    worst hold path
==========  ========  ============  ===========  ==========================================
func        slow      -29.6         -8.8         inside ``u_segment1`` (correlator)
func        fast      \-            -13.0        inside ``u_segment1`` (correlator)
shift       slow      \-            -8.8         inside ``u_segment1``
shift       fast      \-            -15.6        sample FIFO word into ``output_word``
capture     slow      -29.2         -8.8         inside ``u_segment1``
capture     fast      \-            -13.0        inside ``u_segment1``
bist        slow      -29.6         -8.8         inside ``u_segment1``
bist        fast      \-            -13.0        inside ``u_segment1``
==========  ========  ============  ===========  ==========================================

The setup misses are the ``mac_busy`` outputs, as in sign-off. The worst
hold paths at SS lie inside the partitions (correlator, metric), where the
partition alone has margin: the top's clock reaches each partition with
another slew than the partition's own constraints assume. Across the
boundary the worst hold is +5.8 ps outward (``cfg_rdata`` into the boundary
registers) and +146 ps inward at SS.

Placement for the next build
----------------------------

The routed top has 45 logic cells at the bottom of the vertical channels
(``u_mac_request`` flops and gates, and ``mac_busy`` OR gates), which the
specification keeps for wires and repeaters. Global placement saw the south
pins before the port buffers moved into the horizontal channel, so it pulled
the logic on those nets as far south as rows allow. The port buffers are now
inserted and fixed in the channel before global placement
(``PRE_GLOBAL_PLACE_TCL``), the wire from each pin to its buffer is held from
``buffer_ports`` and repair, and the buffers are released to the legaliser
after global placement. Placed on the same partition views:

=====================================  =========  ==========  ===========
figure                                 old flow   old flow,   new flow
                                       (routed)   rerun
=====================================  =========  ==========  ===========
logic cells in vertical channels, DP   44         14          0
logic cells in vertical channels, CTS  45         \-          0
setup WNS at detailed placement (ps)   -126.3     -129.0      -24.6
setup TNS at detailed placement (ps)   -1,644     -2,381      -1,189
=====================================  =========  ==========  ===========

The flow's single repair after the tree then stopped on one shift-mode
synchronizer endpoint::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 194 hold buffers.

with hold at -202 ps. A second, hold-only pass now follows in
``cts_post.tcl``; it inserted 529 buffers and reached +15.0 ps, setup -6.2 ps
with placement parasitics. Global routing of that database then had no
overflow, setup +1.3 ps and hold +15.0 ps after its repair. Neither change
has been through detailed routing. The horizontal channel still holds about
100 logic cells under the notch (the sample FIFO and boundary registers),
against 38 in the routed top.

ECO on the routed top
---------------------

``make top-eco`` (``flow/top/eco.tcl``) takes the routed top with its
extraction at both corners, holds every pin to sign-off's 320 ps, and
repairs in order slew, setup and hold (20 ps of hold margin, for sign-off's
own extraction at FF). Only new and resized cells are legalised, and the
nets whose pins changed or moved lose their wire. The partition counts as a
core cell for the incremental global routing, as in the flow, and as a block
again for detailed routing.

::

    before: 104 pins over the slew limit
    [INFO RSZ-0038] Inserted 92 buffers in 65 nets.
    [INFO RSZ-0032] Inserted 2824 hold buffers.
    [INFO FLW-9045] 2995 nets to route again
    [INFO DRT-0199]   Number of violations = 6611.
    [INFO DRT-0199]   Number of violations = 301.
    [INFO DRT-0199]   Number of violations = 231.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    after: 18 pins over the slew limit (unchanged nets on the base's parasitics)

Detailed routing took 62 minutes on eight threads. A first attempt was
stopped by the kernel's out-of-memory killer at 20.6 GB, next to a partition
run that was then stopped.

Sign-off's timing and slew checks of the ECO result (``--only`` slack,
electrical, clocks and the layout checks) read it much worse than the base:

=====================================  =========  ==========
figure at SS, func                     base       ECO
=====================================  =========  ==========
register setup (ps)                    met        -485.5
``mac_busy`` output setup (ps)         -28.8      -213.1
pins over 320 ps slew                  25         109
worst slew (ps)                        409        608
=====================================  =========  ==========

The worst path runs from ``mac_in_data[49]`` through two ``HB4xp67`` delay
cells and an ``HB1xp67`` repeater, which the flow bars. The ECO reads the
database without the flow's loader, and so without its list of cells not to
use: its netlist holds 3,008 ``HB4xp67`` and 85 ``HB1xp67`` cells, the base
none. The script now sets that list before any repair. It has not been run
again, so the hand-off, sign-off and the project checks stay on the base
result, and ``make top-eco`` is not part of ``make gds``.
