Clock tree of the partition
===========================

The placed partition of ``segment_place.rst`` went through the clock tree
stage (``do-cts``, 8 threads, 8 minutes) with the project's hooks: clock
wires estimated on M5, the four SRAM clock pins held off the tree and then
hung on the leaf net of the nearest flop of their own tree, the SDC read again
with the tree built, and repair at both corners with a hold margin of 15 ps.

::

    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 6898 sinks.
    [INFO CTS-0010]  Clock net "u_backend.u_correlator.tap_clk" has 850 sinks.
    [INFO FLW-0909] u_hb4_bank0.u_macro clocked from clknet_leaf_398_core_clk_regs.
    [INFO FLW-0909] u_metric.u_macro clocked from clknet_leaf_265_core_clk_regs.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 2860 hold buffers.

Repair resized 2,745 cells (2,480 of them to another Vt), added 107 buffers
and 2,860 hold buffers. The hold buffers serve the scan paths from each flop's
``QN`` to the next flop's ``SI``. The cells grew from 9,010 to 9,517 um2
(72,299 cells, 10.4% SLVT).

Timing by mode
--------------

``scripts/report_timing.tcl`` with each mode's SDC, propagated clock and
placement parasitics:

=======  ===========  ==========  ==========  ==========
mode     setup slow   TNS slow    setup fast  hold worst
=======  ===========  ==========  ==========  ==========
func     -86.1 ps     -102.1 ns   72.8 ps     14.9 ps
shift    768.4 ps     0           853.2 ps    14.9 ps
capture  -86.1 ps     -104.4 ns   71.3 ps     14.9 ps
bist     -86.1 ps     -102.1 ns   72.8 ps     14.9 ps
=======  ===========  ==========  ==========  ==========

The worst paths are those of ``segment_place.rst``, each 20 to 70 ps better:
``u_backend.u_metric.sub_hold`` into ``u_backend.u_detector.window_all``
(-86.1 ps), ``u_frontend.u_hb3`` into its multiplier (-85.0), the HB4 engine's
``macro_slot`` into ``final_sum`` (-80.9), ``u_hb1.out_valid`` into the HB2
multiplier (-79.7), and ``rst_n`` at up to -68.7 ps on 2,900 endpoints.

A first shift run failed by 1,232 ps on the eight ``scan_out`` ports: the
lockup latch passes its bit at the falling edge, 5 ns into the 10 ns shift
period, and the 60% output budget left only 4 ns. ``scan_out`` now has a
budget of its own, 40% of the period for the top, which leaves the latch its
half period and 1 ns for the route to the pin.

Clock tree
----------

At the slow corner the flops see 244 to 331 ps of latency (87 ps of skew),
with a mean of 278 ps. The gated branch of the correlator is the early end:
its clock gate sits at 114 ps and its flops near 244 ps. The SRAM clock pins
arrive with the flops around them.

Global route
------------

The same database went on through global routing (``do-grt``, 21 minutes,
most of it repair). The router found no overflow at 19% of the routing
resources, with 371,392 um of wire. On global-route parasitics setup was
-101.4 ps (TNS -141.8 ns, 3,365 endpoints) after repair, the detector's
``window_all`` fanout the worst, and 377 more hold buffers met hold with
15 ps to spare.

Not checked
-----------

Nothing was routed in detail, so the figures rest on estimated parasitics. The
partition views in ``build/segment/views`` were first written from this
database for the top's first runs, and later from the resized partition.
