Partition resized for the committed front end
=============================================

The front end as committed in ``ecafb2d``, with the edits then in progress,
came out 22% smaller than the RTL of the first placement: 52,076 cells and
7,619 um2 with the SRAMs, 6,200 flops. In the old die, CI's floorplan check
failed on it::

    utilization of the partition's core: 40.5% (6739 um2 of cells on 16620 um2 of rows)
    FAIL utilization: the partition's core at 40.5%, outside 52% +-5

Die size
--------

The standard cells are 6,437 um2, 6,889 um2 once 6,200 scan flops replace the
plain ones. At 52% of the core less the SRAMs the core needs 6,889 / 0.52 +
1,182 = 14,430 um2. It was made 120.096 by 118.8 um (14,267 um2, 52.6%), in a
die of 124.416 by 123.12 um. The macro and pin scripts place everything from
the core's corners, so nothing else changed.

===================  ================  ================
figure               first die         this die
===================  ================  ================
die (um)             139.104 x 138.24  124.416 x 123.12
cells at placement   68,360            49,333
floorplan check      54.6%             52.8%
scan chains          8 x 967 to 968    8 x 775
SLVT after the tree  10.4%             11.3%
===================  ================  ================

Timing
------

``scripts/report_timing.tcl`` at the slow corner, mission mode:

=======================  ===========  ==========  =========  =========
stage                    WNS (ps)     TNS (ps)    failing    hold (ps)
=======================  ===========  ==========  =========  =========
detailed placement       -133.0       -166,880    3,103      -8.9 fast
clock tree, repaired     -18.1        -1,936      327        12.4 fast
global route, repaired   -26.3        -5,467      870        15.0
=======================  ===========  ==========  =========  =========

At placement 3,059 of the failing endpoints start at ``rst_n`` (-133 ps).
The paths between registers that failed by 86 to 120 ps on the first RTL now
fail by 15 ps at most: the metric store's SRAM read into ``sum_reg``, HB2's
``out_valid`` into the HB3 multiplier and the NCO's sample into its product.

After the tree and repair (10.6 minutes, 2,005 hold buffers) the remaining
misses are ``u_hb2.out_valid`` into ``u_hb3.u_multiply_q.low_sum`` (-18.1 ps,
20 endpoints), ``rst_n`` into HB2, HB3, HB4, the detector, the correlator and
the registers (-13.4 ps, 265 endpoints), ``u_nco_mixer.sample_q`` into
``qc_high`` (-11.9), HB4's ``tap`` into its multiplier (-11.5) and HB3's
``middle_sum`` into ``product`` (-10.9). Shift mode has 799 ps to spare, and
capture and BIST match mission mode. Hold is met at both corners in every
mode.

Global routing (19 minutes, most of it repair) found no overflow at 18% of
the routing resources, with 280,153 um of wire. The router's parasitics cost
the worst path 8 ps, and repair added 275 hold buffers.

The tree has 236 to 308 ps of latency at the slow corner (72 ps of skew,
mean 272 ps). The SRAM clock pins sit at the late end, with the flops around
them.

The early sign-off (``--early`` on ``4_cts.odb``) passed lock, placement,
constrained, exceptions and sdc in all four modes. The partition views in
``build/segment/views`` were written again from this database.

Not checked
-----------

Every figure rests on placement parasitics. Routing, DRC and the final
extraction have not been run on this die.
