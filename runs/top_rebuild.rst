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

================================  ====================  =====================
figure                            routed top (cd008f1)  this run, global route
================================  ====================  =====================
setup WNS at SS (flow)            -21.8 ps (final)      +4.5 ps
hold WNS (flow, with margin)      \-                    +15.0 ps
hold buffers after the tree       \-                    2,720
global route overflow             0                     0
global route wire                 \-                    422,053 um
utilization (flow)                \-                    59%
================================  ====================  =====================

Global placement again diverged and reverted to an earlier iteration
(``GPL-0324``, overflow 0.193), which leaves cells over the notch for the
legalizer to move into the channel under it (``top_grid_clock.rst``).

Detailed route and final report
-------------------------------

The route ran on this global route (10 threads, 1 h 52 min next to the
partition's sign-off run, 23.2 GB at its peak). The partition's final views
differ from the base's only in obstruction rectangles under the blanket edge,
so the route was not repeated on them. It stopped at two violations after 64
passes::

    [INFO DRT-0199]   Number of violations = 16023.
    [INFO DRT-0199]   Number of violations = 1736.
    [INFO DRT-0199]   Number of violations = 1220.
    [INFO DRT-0199]   Number of violations = 37.
    ...
    [INFO DRT-0199]   Number of violations = 2.
    violation type: Short
            srcs: net:u_sample_fifo/net4075 net:VSS
            bbox = (208.4140, 203.8710) - (209.8350, 203.8730) on Layer M6

Both shorts are one sample FIFO net crossing the survivor memory on M6,
whose own straps (0.288 um wide, 0.112 um apart) leave gaps off the M6
tracks. A wire in such a gap touched a VSS strap. The router did not move it
in 60 passes, so the top's ECO stage clears the net and keeps signals off M6
over the top's SRAMs while it routes (``flow/top/sram_m6.tcl``). The grid
itself is unchanged, so a rebuild will meet the same gaps.

The SRAM pin pads were redrawn on the filled database before the final report
(978 pads, ``sram_pads.rst``). The flow's report on the final extraction,
with the base's partition views:

==========================  ==================
figure                      routed top, flow
==========================  ==================
setup WNS at SS             -4.1 ps
hold WNS                    -13.1 ps (TNS -206 ps)
slew over 320 ps            27 pins, worst 431.5 ps
                            (``scan_lockup_5_segment/Q``)
detailed route violations   2 (M6 shorts)
wire                        339,741 um
utilization (flow)          59%
==========================  ==================

The slew misses are the same drivers as on the earlier top: the lockup
latches whose outputs run to the partitions' ``scan_in`` pins and the
boundary register gates that drive the channel. The ECO stage repairs slew,
setup and hold on this database.

Sign-off of the routed base
---------------------------

A whole run of ``signoff/cca_top.toml`` with ``--record`` on the routed base
(6 cores, 2 h 2 min, beside the ECO stage and the gate-level simulations)::

    FAIL  lvs          6 of 7 items passed, 1450 s
            fail shorts: 1 shorts: VSS to u_sample_fifo/net4075
    FAIL  routing      4 of 6 items passed, 3801 s
            fail rules/Short/M6: 2 in .../routing/violations.txt: VSS and u_sample_fifo/net4075 at 209.125 203.872 um, ...
    FAIL  drc          4 of 5 items passed, 7240 s
    figures: bench_bist_cycles=2694 synth_cells=46031 ... power_mw=219.16 period_ns=0.943 setup_slack_ns=-0.004142 hold_slack_ns=-0.008914 ...
    SIGNOFF FAIL cca_top (not signed off): 19 passed; failed: routing, ir, drc, lvs, clocks, levels, record; open: mutants, macros, slack, electrical; ...

Of the failed checks, ir, drc, clocks, levels and record failed only on
pending rows under which nothing failed any more; those rows are removed.
The drc deck found no marker in 238 windows, and the project's M4 height
rule none on the whole merged GDS, so the 1,792 M4.W.3 markers of the
earlier top are gone.

==========================  =======================  =======================
figure                      earlier top (cd008f1)    rebuilt routed base
==========================  =======================  =======================
setup WNS (SS)              -28.8 ps (mac_busy)      -4.1 ps (1 endpoint)
hold WNS                    -15.6 ps (FF, shift)     -8.9 ps (FF, 29)
slew over 320 ps            25 pins, worst 409 ps    27 pins, worst 431.5 ps
static IR drop, VDD         5.64%                    2.00% (at most 2.0)
clock slew, port skew       66.4 ps, 47.8 ps         24.8 ps, within limits
drc                         1,792 M4.W.3             0
lvs, routing                pass                     1 short (M6)
mutants                     23 of 30                 25 of 30
==========================  =======================  =======================

The setup miss is a read of the survivor memory into the decoder. The hold
misses at the fast corner run from the decoder's counters into the address
pins of the three top SRAMs, whose views are typical only and carry the 10%
derate. The project's own checks on this database: chains, balance and
lockups pass and the shift simulation passes on all 32 chains; SLVT 18.9%;
the floorplan rules pass with the top's region at 55.9%; scan wire is 5.16%
of the whole design's (limit 4%); flat timing fails (``signoff/pending``,
``flat_timing``), with every partition clock pin between 18.3 and 52.0 ps.

The ECO stage was stopped
-------------------------

The top's ECO stage (``make top-eco``, 8 threads) ran on this database with
the partition's final views. Its repairs::

    before: 83 pins over the slew limit
    [INFO RSZ-0038] Inserted 86 buffers in 59 nets.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0046] Found 3069 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3467 hold buffers.
    [INFO FLW-0931] 3563 cells legalised, largest move 19.93 um, 8 over 10 um.
    [INFO FLW-9045] 3456 nets to route again
    [INFO FLW-9049] 1 nets of the base's route violations cleared.
    [INFO FLW-9046] M6 blocked for signals over 3 SRAMs.

The hold repair worked to 20 ps of margin at the fast corner, and so added
3,467 buffers and took 3,456 nets back to the router. Its detailed route
ended its first pass at 5,150 violations and took about 40 minutes a pass
beside the top's sign-off run. In its second pass it was ended by the kernel
for lack of memory (24.5 GB resident, with the sign-off run and two gate-level
simulations beside it), so the stage has no result. Eight of the legalised
cells moved 10 to 20 um, all repeaters and hold buffers of the sample FIFO
and the channel.

Next: the ECO alone on the machine, with a hold margin that covers the
difference between the flow's and sign-off's extraction (the partition's was
under 1 ps) rather than 20 ps, so that far fewer nets are rerouted.
