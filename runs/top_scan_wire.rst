Top: scan wire of the chains' top shares
=========================================

The routed top of ``top_signoff.rst`` spent 10.20% of its own routed signal
wire on scan: 24,916 um of scan-only nets and 9,865 um of scan branches in
341,076 um. With each partition counted once per instance (3.99% of
181,354 um), the whole design was at 5.98%, against the 4% that the
specification now sets over the whole design's routed signal wire. This run
changed the top's stitching (``flow/top/scan_stitch.tcl``) and judged it at
global routing, on the same placement as the committed stitching.

Both runs are in ``build/h_scan2``: the flow of commit ``75e04af`` exported
to ``build/h_scan2/src``, with the new stitching as committed in
``f7574be``, on the partition views in ``build/segment/views`` and with 3
threads. Synthesis, floorplan and global placement ran once. The
database from global placement, before the stitching hook, was then taken
through the rest of the flow twice, as the flow variant ``base`` with the
committed stitching and as ``stitch`` with the new one, each to
``5_1_grt.odb``. Detailed routing was not run.

Cause
-----

The committed stitching cut the top's flops into 32 vertical stripes and
toured each stripe down its west half from the top of the region and up its
east half. Each chain therefore left its ``scan_in`` buffer in the channel
for the top of the region, about 135 um away, and left its last flop
wherever the stripe ended for its partition's ``scan_in``. Inside a
half-stripe the flops were sorted by height alone, so consecutive flops
zig-zagged across it and every link added a branch to the previous flop's
``QN`` net. The ``scan_out`` pins lay in no relation to the partition pins
that fed them.

Fix
---

The stripes stay, since every chain starts and ends at the foot of the
region, but each run is toured from its entry to its exit: up one half of
the stripe and down the other, finishing on the side of the partition. The
order is then improved by two-opt and or-opt on the wire that each link adds
to the previous flop's ``QN`` net, the cost that the partition's ECO
re-stitch uses. The ``scan_in`` pins, with their buffers, take the order of
the stripes, and the ``scan_out`` pins the order of the partition
``scan_out`` pins that feed them. The sample flops stay on chains 30 and 31,
so chain 31 still starts on a sample flop and chains 30 and 31 still enter
partition 3 from sample-tree latches, as the mode constraints and the
sign-off crossing list expect. Every lockup latch sits beside the flop that
launches into it. The stitch reports its own link estimate::

    [INFO FLW-9023] Scan: 32 chains with 186 to 187 top flops each, 33 lockup latches.
    [INFO FLW-9024] Scan: 14389 um of links estimated from each scan_in buffer to its partition's scan_in.

The chain check passes on the new stitch at global routing: 32 chains of
977 to 979 flops (0.20%), 33 changes of tree, each after a lockup latch on
the launching tree, 65 scan-only links without a functional load, no run
ending on a synchronizer's first stage.

Results
-------

The top's wire is global-route wire and its branches are estimated from
placement (``scripts/scan_chains.tcl`` with ``ROUTE_GUIDE``). The partition's
figures are those of its routed ECO result. The whole design counts the
partition four times.

==================================  =======================  =======================
figure                              base                     stitch
==================================  =======================  =======================
top signal wire (global route)      416,079 um               403,738 um
scan_in pin to its buffer           4,220 um                 4,233 um
scan_in buffer to the first flop    3,090 um                 1,360 um
lockup latch to partition scan_in   5,492 um                 3,731 um
partition scan_out to its buffer    3,475 um                 2,985 um
scan_out buffer to its pin          4,350 um                 4,318 um
shift hold buffers on flop links    7,197 um (1,674 nets)    3,640 um (1,597 nets)
other scan-only nets                75 um                    118 um
scan branches (placement estimate)  12,469 um                9,375 um
top's share of its own wire         9.70%                    7.37%
whole design                        6.07%                    5.20%
hold-buffered links, other leaf     1,402 of 3,022           1,385 of 2,975
hold-buffered links, same leaf      27 of 2,912              26 of 2,959
==================================  =======================  =======================

The check's lines on the new stitch::

    INFO wire_length: cca_top: scan-only nets 20385 um (1798 nets) and scan branches
    of shared nets 9375 um (5967 nets) of 403738 um of signal wire, 7.37%; clock wire
    18121 um aside; global route, with branches estimated from placement and 0 nets
    inside one routing cell counted as 0
    INFO wire_length: cca_segment (routed): scan-only nets 1077 um and scan branches
    6166 um of 181354 um of signal wire, 3.99%, counted 4 times
    FAIL wire_length: whole design: 58732 um of scan wire in 1129155 um of signal
    wire, 5.20% (limit 4%), not both routed

Global routing reads the top's wire longer than the detailed router does. On
the routed top of ``top_signoff.rst`` the same check gave 9.19% at its global
routing and 10.20% after detailed routing (scan wire 0.90 and signal wire 0.81
times the global figures). Scaled the same way, the new stitch would route to
about 8.2% of the top's own wire and 5.3% of the whole design.

What limits it
--------------

The whole design stays over 4%, and no stitching of the present floorplan
can bring it under. With the partition at 3.99%, the top must stay within
about 4% of its own wire, 16,150 um of the 403,738 um at global routing. The
wire that the floorplan and the chain plan fix already exceeds that:

- the 64 scan pins lie on the south edge under P2, about 123 um from the
  nearest row, which costs 8,551 um whatever the order;
- 16 chains end at the west end of P0 and P1, about 120 um west of the
  region, and 8 at the west end of P3, about 60 um east of it, which with
  the way from the buffers to the stripes costs about 5,100 um;
- each partition's ``scan_out`` must reach its ``scan_out`` pin, about
  190 um from P3 and 80 um from P2, which costs about 3,000 um.

That is about 16,600 um before any flop-to-flop link. The rest is the tours
(9,375 um of branches) and the shift hold buffers (3,640 um).

The same holds over the whole design on the routed results of the top's second
ECO round (``top_eco_repair.rst``) and the signed-off partition, read from the
project check's lines::

    INFO wire_length: cca_top: scan-only nets 19153 um (1902 nets) and scan branches
    of shared nets 7290 um (5985 nets) of 326837 um of signal wire, 8.09%
    INFO wire_length: cca_segment (routed): scan-only nets 1062 um and scan branches
    5971 um of 182417 um of signal wire, 3.86%, counted 4 times
    FAIL wire_length: whole design: 54574 um of scan wire in 1056504 um of signal
    wire, 5.17% (limit 4%)

Four percent of the whole design is 42,260 um. Less the 16,600 um above and
the partitions' own scan-only nets (4 x 1,062 um), 21,400 um would remain for
the branches of the 31,300 links whose launching flop also drives logic,
0.68 um a link. The partition's nearest-neighbour order already averages
0.94 um a link (5,971 um on 6,330 nets) and the top's 1.22 um. Scan-only nets
alone come to 2.21% of the whole design; the branches of shared nets make up
the other 2.95%.

Half of the links join flops on different leaves of the built tree, and 47%
of those get a hold buffer, against 1% of the links within one leaf (2,975
and 2,959 links). The nearest placed neighbour of a flop is on another leaf
for a third of the flops, so an order chosen before the tree exists cannot
keep the links inside leaves. The committed stitching gave the same split
(3,022 and 2,912 links). The new order shortens the hold buffers' nets
(3,640 um against 7,197 um) but does not remove them.

The orders' long links
----------------------

A later probe read every scan link of the layouts that make rebuilt (the
partition's ECO result and the top's second ECO round, ``runs/rebuild.rst``)
with the chain check's per-net report (``scripts/scan_chains.tcl`` with
``BRANCH_REPORT``). The check's own lines were unchanged (5.15% of the whole
design). Its branches, by length:

==================  ======================  ======================
branch of a link    partition               top
==================  ======================  ======================
under 0.5 um        2,522 links, 499 um     2,486 links, 440 um
0.5 to 1 um         1,789 links, 1,321 um   1,490 links, 1,088 um
1 to 2 um           1,558 links, 2,140 um   1,224 links, 1,694 um
2 to 4 um           389 links, 998 um       502 links, 1,341 um
4 to 20 um          62 links, 461 um        264 links, 1,825 um
over 20 um          10 links, 552 um        19 links, 822 um
all                 6,330 links, 5,971 um   5,985 links, 7,210 um
==================  ======================  ======================

Links of up to 4 um average 0.79 um at both levels. Of the partition's ten
links over 20 um (21 to 102 um, 552 um together), three run from a flop near
the foot of the core to their chain's lockup latch beside the ``scan_out``
pins; the others cross the core within a chain, some into a shift hold
buffer. The top's 19 links over 20 um are mostly from flops of the sample
FIFO and of the boundary registers, which stand apart from the rest of the
region's flops. The partition's ECO re-stitch
(``flow/segment/eco.tcl``) builds each chain's order by nearest neighbour
from its ``scan_in`` net and only then improves it with two-opt and or-opt
over ten neighbours a flop. The tour ends wherever the nearest neighbour
leaves it, and those moves cannot bring that end back to the latch, which
stays at the pin edge. This is a weakness of the partition's re-stitch, not
of the check.

``scripts/scan_order_probe.tcl`` prices each partition chain with the
re-stitch's own cost (estimated branch, from the pins' positions) in the
present order, in the re-stitch's order built again, and in the first
stitch's serpentine (down the west half of the chain's flops, up the east
half) improved by the same passes:

==========  ========  ===========  ===========
chains      present   re-stitch    serpentine
==========  ========  ===========  ===========
estimate    5,985 um  6,084 um     5,101 um
links over  12        14           2
20 um
==========  ========  ===========  ===========

A serpentine start would save about 880 um of branch a partition, some
3,500 um over the four instances, or 0.33 points of the whole design. It
changes the partition's ECO stage, and so both levels' databases; it was not
built. The top's second stitching already starts from such a serpentine.

The probe also gives a scale for what orders of the present placements can
do; it is an estimate, not a bound. With
every link held to 0.79 um of branch, the average of the links under 4 um
at both levels, the branches would total about 5,000 um a partition and
4,790 um at the top; with the top's scan-only nets as they are (19,082 um)
and the partitions' (4 x 1,062 um), the whole design would carry about
48,100 um of scan wire in 1,055,820 um, 4.56%. Halving the top's shift hold
buffers as well (3,640 um at global routing in the stitch run above) leaves
it near 4.4%. With the scan-only nets as they are (23,330 um), 4% leaves
18,900 um for the branches of all 31,305 links, 0.60 um a link on average,
against 0.79 um for the links under 4 um today. That calls for shorter links
than these placements offer: a placement that puts each chain's next flop
beside the previous one's output, or fewer scan pins' runs across the
partitions, more than another order.

The scan flop gives a reference point below that. In the kit's LEF,
``SDFHx1_ASAP7_75t_L`` is 1.35 um wide, with ``QN`` on its east edge and
``SI`` about 0.5 um from its west edge, so two flops abutted in chain order in
one row are about 0.5 um apart, pin to pin. With every link at 0.5 um of
branch (6,330 in each partition instance, 5,985 at the top) and the scan-only
nets as they are, the whole design would carry about 39,000 um of scan wire,
3.69%. It is not a strict bound: a link carries less where the previous
flop's functional net already passes the next flop's scan input, as 2,522 of
the partition's links do now (under 0.5 um, 499 um together). But it would
take the chains laid out flop against flop to come near it, and placements
that serve the logic stand well above, so the specification's measure, with
the branches, leaves little or no margin under 4% on this floorplan. The
scan-only nets alone are 2.21% of the whole design.

Checks
------

The scan shift simulation (``scripts/sim_scan.sh top`` with ``TOP_RESULTS``
on the ``stitch`` variant) shifted a flush and a random pattern through
every chain of that netlist with the partition's ECO netlist::

    FIGURE scan_chains 32
    FIGURE scan_longest 979
    FIGURE scan_cycles 2969
    top: SCAN PASS: 32 chains

The whole-design verdict was also run on a copy of the partition's chain
order file without its wire line, and failed as it should::

    FAIL wire_length: build/h_scan2/chk/no_wire.chains holds no wire figures of
    the partition, so the whole design cannot be judged

Not done
--------

- Detailed routing, extraction and timing in shift after the tree were not
  run on the new stitch, so the routed figure is the scaled estimate above.
- The scan shift simulation ran on a netlist written from the new stitch's
  ``5_1_grt.odb``, not on a final one.
- A re-order of each chain after the tree is built, with a cost for every
  change of leaf, is the remaining lever on the hold buffers. It needs the
  clock tree's hook and was not tried.
