Top rebuilt to global routing on the rebuilt partition
======================================================

The top RTL with the MAC output registers (``55901f4``), the mode
constraints of ``fabf386``, the grid and tree scripts of ``586971f`` and the
stitching of ``f7574be`` was taken through synthesis, placement, the tree and
global routing in ``build/top_new`` (8 threads). The partition views were
written from the rebuilt partition's routed base (``segment_rebuild.rst``),
one corner a session, since its ECO stage did not finish: they are the views
that the ECO would change only by its slew fixes and re-stitched chains. The
pin's load in them is 2.5 fF at SS, against 18.4 fF before.

Synthesis gave 45,974 cells. The outline follows from it as before::

    outline: partition 124.416 x 123.120 um, bounding box 431.784 x 270.000 um
    outline: top region 91.476 x 135.000 um
    outline: top cells 6020.4 um2, SRAMs with halo 768.1 um2, start utilization 52.0%

The tree's own checks after it was built::

    [INFO FLW-9050] clock pin slew pass 0: worst 58.0 ps at u_segment3/core_clk, 0 drivers over 60 ps
    [INFO FLW-9052] link registers pass 0: 154, mean arrival 555.0 ps, furthest 13.9 ps from it

================================  ===================  =====================
figure                            routed top (cd008f1)  this run, global route
================================  ===================  =====================
setup WNS at SS (flow)            -21.8 ps (final)      +4.5 ps
hold WNS (flow, with margin)      \-                    +15.0 ps
hold buffers after the tree       \-                    2,720
global route overflow             0                     0
global route wire                 \-                    422,053 um
utilization (flow)                \-                    59%
================================  ===================  =====================

Global placement again diverged and reverted to an earlier iteration
(``GPL-0324``, overflow 0.193), which leaves cells over the notch for the
legalizer to move into the channel under it (``top_grid_clock.rst``).

Not done: detailed routing, which needs the partition's final views, and
every sign-off and project check on this database. The worst clock pin is at
58 ps against the 60 ps limit at SS before routing, so the margin is small.
