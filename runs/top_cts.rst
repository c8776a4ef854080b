Top: clock tree and global routing
==================================

The top of commit ``c8822ba``, with the flow of ``d010bff`` less its last
constraint (the partition ``scan_in`` behind a latch on ``sample_clk``), was taken through
placement and the clock tree on the routed partition's views (slow, typical
and fast Liberty, each written in a session of its own from the routed
partition with its SPEF). Four faults stopped the earlier attempts, each
fixed before the next one.

Tree builder and constraints
----------------------------

``CTS-0114``: the flow constraints created the shift clocks on the same ports
as the mission clocks, and the tree builder stops on a port with two clocks.
They are now created only once ``::clock_tree_built`` is set, after the tree.

Partition views written from the placed partition, where no tree exists, gave
``core_clk`` an input capacitance of 2,782 fF. The tree builder then balanced
the register tree against a macro tree that drove four such loads::

    [INFO CTS-0036]  inserted 2207 delay buffers

Views from the partition's clock-tree database gave 23 fF and 260 ps of
insertion (18.5 fF and 201 ps from the routed partition), and 19 to 28 delay
buffers.

``FLW-9011``: the hook that hangs the top's SRAMs on the register tree looked
for the SRAMs' old clock net as the root of a register's tree, but the port
buffer in front of ``core_clk`` moved the root one net up. It now compares
roots on both sides.

Repair after the tree stalled at -489 ps on paths that carry data only in
shift: the partitions' ``scan_in`` behind a lockup latch, and ``scan_en`` and
``scan_in`` into the sample flops, which the crossing bound took to one core
period. The flow constraints now time these paths on the shift clocks alone
(with their reasons written beside them). The chain trace
(``scripts/scan_chains.tcl``) shows that each partition ``scan_in`` reaches
only the scan input of the segment's first flop.

Placement timing
----------------

At placement (ideal clocks, placement parasitics) the top's own paths read:

================================  ============  ============
paths                             RTL before    RTL after
================================  ============  ============
``mac_out_ready`` to the queue     -246.4 ps     met
BIST hold to ``mac_busy``          -196.9 ps     met
``mac_in_data`` to the request     met           -113.0 ps
``presented`` to ``mac_out_data``  met           -89.4 ps
================================  ============  ============

The RTL change (commit ``c8822ba``) registers the BIST hold a cycle early and
lets ``mac_out_ready`` only select the output word. The two paths left at
placement are port buffers driving the 130 um of wire between the south pins
and the elbow; placement does no timing repair. After the tree and its repair
the worst setup slack at SS was -136 ps on two endpoints, the partition
``scan_in`` behind a lockup latch on ``sample_clk``, which the constraints
above now leave to the shift clocks, and no other endpoint failed. Hold
repair at 15 ps margin inserted 4,576 buffers (0.5% of area). The SLVT share
is 18.1%, the top's region starts at 51.7%, and the 32 chains hold 971 to 973
flops.

Global routing
--------------

The first global routing of the top ended with congestion::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2        774884   197412     25.48%      3 /  0 / 523
    M3        977238   222745     22.79%      0 /  2 / 505
    M4        754117   131791     17.48%      4 /  0 / 290
    M7        410030     5857      1.43%      0 /  0 /  0
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow sat along the south edge under the partitions and in the
P1-P2 channel. No net crossed a partition on M7: the south pins' nets ran
along the 1.4 um strip below the partitions' obstructions and north through
the channels. A global routing of three of these nets alone on the same
database showed the cause: with the partition instance present the nets took
the same detour, and with it removed, or with its master marked as a core
cell (its M1 to M6 obstructions still in force), they ran straight up M7.
The global router takes a CLASS BLOCK master as a blockage on every layer.
(Removing the master's obstruction boxes with ``dbBox_destroy`` was tried
too, but left them in place, so that trial says nothing.)

The global-routing hooks now mark the partition a core cell for global
routing alone and a block again after it. The next global routing, from the
same tree database, used M7 over the partitions and left 28 overflows::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M5        700106    27383      3.91%      0 /  1 /  4
    M6        457773    33139      7.24%      1 /  0 / 22
    M7       1254767    46691      3.72%      1 /  0 /  2
    Total    4839734   573082     11.84%      2 /  1 / 28

Every one lies in the gcell row at a partition's north edge (y 122.0 to
123.1 um), with a capacity of 0 and a demand of 1: as a core cell the
partition's obstructions cover its own pins, which stand at that edge. An
abstract whose obstructions stop short of the pin edge is the next change;
the view is generated, so the view writer can trim it. Detailed routing of
the top has not been started.

================  ========  ========
global routing    overflow  M7 usage
================  ========  ========
partition BLOCK   1,470     1.43%
partition CORE    28        3.72%
================  ========  ========
