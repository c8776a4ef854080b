Checks of the placed partition
==============================

CI stops the partition at global placement and holds the database to its
constraints with ``scripts/check_placed.tcl`` (``make segment-check``): every
SDC name must match, ``check_setup`` must report no unconstrained endpoint,
unclocked register or loop, every macro must be fixed inside the core, on the
grid, unturned and apart, and every supply pin must be on its net with the
grid in one piece after legalization.

A first version of the flow failed it. Global placement adds port buffers
after the power grid is built, and they had no supply net::

    CHECK FAIL place1271/VSS has no supply net
    CHECK FAIL place1270/VDD has no supply net
    [ERROR FLW-0914] 2316 problems in 3_3_place_gp.odb.

The stitching hook after global placement now ends with ``global_connect``,
which joins those buffers and the lockup latches to VDD and VSS. Before the
chains were stitched the same check listed every open ``SI`` pin as an
unconstrained endpoint, which is why the chains are stitched right after
global placement rather than later.

With a constraint that names a port the partition lacks
(``tests/cases/flow/unmatched_port.sdc``), the check fails as it must::

    CHECK FAIL SDC: [WARNING STA-0366] port 'cfg_strobe' not found.
    [ERROR FLW-0914] 1 problems in 3_3_place_gp.odb.

On the partition at 8 taps it passes::

    [INFO FLW-0915] 3_3_place_gp.odb: constraints match, every endpoint is
    constrained, 4 macros legal, supplies connected.

``signoff run signoff/cca_segment.toml --early`` on the same database passed
lock, placement (taps), constrained, exceptions and sdc in all four modes, in
95 s. The floorplan check (``scripts/check_floorplan.py``) passed on the
detailed placement at 54.6% utilization with 8 chains of 967 and 968 flops.

The first failure was seen on a stand-in netlist with the partition's ports,
used to bring up the hooks before the RTL could be synthesized. The stand-in
was never committed.
