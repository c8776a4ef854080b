Top mode constraints and boundary hold
======================================

The first flat dry run of the top (*Flat timing and the four-state reset
check*, run 4) found two faults across the partition boundary. The mode
constraints timed the partitions' ``scan_in`` at the core period in func,
capture and bist, and the partitions' event outputs missed hold into the
top's boundary registers by up to 220 ps, while the top's own flow, which
times the partitions through their Liberty views, had repaired hold to a
15 ps margin. This record covers the fix of the first and the cause of the
second.

Shift-only paths
----------------

The lockup latch at the end of each top share of a chain is transparent
while ``core_clk`` is low and drives the first flop of a partition segment
through the partition's ``scan_in``. With ``scan_en`` at 0 that flop takes
its functional input, so the path carries data only in shift, but func,
capture and bist timed its setup in half a core period::

    func     slow   setup  inward      -203.0  scan_lockup_8_segment/Q -> u_segment1/u_frontend.u_nco_mixer.copy_i[0]$_DFF_P_/SI

The flow's constraints already leave these paths to the shift clocks. The
func, capture and bist constraints now carry the same setup false path, from
``core_clk`` and ``sample_clk`` through ``u_segment*/scan_in*``, with its
reason beside it. Hold stays timed. Shift is unchanged, since it times these
paths at 10 ns with ``scan_en`` at 1.

The exception rests on the structure of the partition. A trace of the
routed partition's netlist through every combinational cell, run by hand in
OpenSTA, finds exactly one load on each ``scan_in``:

==========  ===============================================  ============
port        load                                             hold buffers
==========  ===============================================  ============
scan_in[0]  ``u_frontend.u_nco_mixer.copy_i[0]`` SI          6
scan_in[1]  ``u_frontend.u_nco_mixer.sample_q[0]`` SI        5
scan_in[2]  ``u_frontend.u_nco_mixer.is_low[1]`` SI          5
scan_in[3]  ``u_registers.request_addr[5]`` SI               4
scan_in[4]  ``u_registers.request_data[7]`` SI               3
scan_in[5]  ``u_registers.rdata_reg[17]`` SI                 3
scan_in[6]  ``u_registers.counts[14]`` SI                    3
scan_in[7]  ``u_backend.u_events.out_data[29]`` SI           2
==========  ===============================================  ============

On a copy of the netlist with one NAND2 input moved onto the ``scan_in[7]``
net, the same trace reports 1,302 loads for that port. The project's chain
trace fails when a ``scan_in`` forks to a second scan input, but it stops at
functional gates without reporting them, so it would not catch such a load
by itself.

Early sign-off
^^^^^^^^^^^^^^

The top was synthesized as CI does (``top_flow synth``, two threads, the
partition views of ``build/segment/views``) and judged by
``signoff run signoff/cca_top.toml --early`` on its netlist, before and
after the change:

=============================  ========  ========
figure                         before    after
=============================  ========  ========
exceptions                     49        55
exceptions matching no path    3         9
timed endpoints                26,566    26,566
excepted endpoints             510       510
unconstrained endpoints        24        24
verdict                        PARTIAL   PARTIAL
=============================  ========  ========

The "after" column includes the second exception below. The six new false
paths match nothing on the synthesized netlist::

    OPEN  exceptions   2 of 3 items passed, 217 s
            fail paths: 9 of 55 exceptions match no path in any mode: set_false_path at constraints/top/func.sdc:105, set_false_path at constraints/top/func.sdc:111, set_false_path at constraints/top/func.sdc:114, ...

The synthesized top ties the partitions' ``scan_in`` to 0, reads none of its
own ``scan_in`` ports and has no lockup latch, since all three come from scan
stitching after synthesis, so no form of these exceptions can match a path
there. The six join the false paths to ``scan_out`` under the same open item.
Every other item of the early run is as before.

On a stitched netlist the exception matches. One flat func session at SS on
the netlist of run 4 (the top's earlier tree database, without the top's
wires) gave:

======================================  ==============  ===========
figure                                  before          after
======================================  ==============  ===========
worst setup across the boundary         -203.0 ps       +212.3 ps
worst setup                             -203.0 ps       -27.8 ps
setup endpoints failing                 38              14
======================================  ==============  ===========

The worst inward setup is now ``g_boundary[1].in_valid`` into the NCO phase
of ``u_segment0``. The 14 endpoints left are ``mac_busy`` ports behind the
BIST release counter, which the top's wires and repair decide, not the
boundary.

Flat dry run on the second tree database
----------------------------------------

The top's flow was run again from the current RTL and partition views. Its
clock-tree database (``4_cts.odb``) ended repair at -123.6 ps of setup on the
flow's constraints and reached the 15 ps hold margin with 4,328 hold buffers.
The database was written as Verilog without its physical-only cells, and its
wires were estimated from placement (``estimate_parasitics -placement``, with
the flow's M5 clock wire RC) into a SPEF that the flat sessions read as the
top's. Every driver was annotated, the boundary nets included. The partition
is its routed netlist with its SPEF under each instance, as in run 4. The
sessions ran at two threads, about five minutes each, with the first
exception only (the bist session at FF already read the second, which
touches setup alone).

=======  ======  ==============  =============  ============================================
mode     corner  setup (ps)      hold (ps)      worst across the boundary (ps)
=======  ======  ==============  =============  ============================================
func     SS      -282.8 (219)    -1.6 (2)       setup +228.5 in, +322.2 out; hold -1.6 out
func     FF      \-              -10.2 (66)     hold -10.2 in, -1.1 out
shift    SS      +424.3          -1.6 (2)       setup +424.3 out (``scan_out[24]``); hold -1.6
shift    FF      \-              -10.2 (66)     as func
capture  SS      -283.2 (219)    -1.6 (2)       as func
capture  FF      \-              -10.2 (66)     as func
bist     SS      -282.8 (157)    -1.6 (2)       as func
bist     FF      \-              -10.2 (66)     as func
=======  ======  ==============  =============  ============================================

Endpoints failing are in parentheses. No endpoint is unconstrained in any
mode. Against run 4, the earlier tree without the top's wires:

=======================================  ==============  ==============
figure                                   run 4           this run
=======================================  ==============  ==============
setup at SS, func                        -203.0 (38)     -282.8 (219)
setup across the boundary at SS, func    -203.0          +228.5
hold at SS, func                         -277.7 (641)    -1.6 (2)
hold at FF, func                         -153.6 (984)    -10.2 (66)
hold out of the partitions, SS           -219.9          -1.6
hold out of the partitions, FF           -131.6          -1.1
=======================================  ==============  ==============

The worst paths across the boundary:

======  =====  ======  ================================================================================
corner  check  slack   path
======  =====  ======  ================================================================================
SS      setup  +228.5  ``g_boundary[0].u_boundary/in_q[0]`` to ``u_segment0`` NCO ``sample_q[0]``
SS      setup  +322.2  ``u_segment3`` events ``delayed_reset_n`` to ``g_boundary[3].u_boundary/cfg_rdata[28]``
SS      hold   -1.6    ``u_segment2`` ``rdata_reg[23]`` to ``g_boundary[2].u_boundary/cfg_rdata[23]``
SS      hold   -0.5    ``u_segment2`` ``rdata_reg[19]`` to ``g_boundary[2].u_boundary/cfg_rdata[19]``
SS      hold   +148.7  ``g_boundary[2].u_boundary/segment_rst_n`` to ``u_segment2`` ``march_reset_n``
FF      hold   -10.2   ``g_boundary[1].u_boundary/in_i[5]`` to ``u_segment1`` NCO ``copy_i[5]``
FF      hold   -9.1    ``g_boundary[0].u_boundary/in_i[0]`` to ``u_segment0`` NCO ``copy_i[0]``
FF      hold   -1.1    ``u_segment2`` ``rdata_reg[23]`` to ``g_boundary[2].u_boundary/cfg_rdata[23]``
======  =====  ======  ================================================================================

At FF the 66 failing endpoints also hold paths inside the partitions, such as
the correlator of ``u_segment1`` at -9.1 ps, which the partition timed alone
passes (+11.8 ps at FF).

Three things stand out:

- The lockup-latch paths into the partitions' ``scan_in`` are gone from
  every mission mode. Setup across the boundary is now bounded by the
  broadcast registers into the NCO (+228.5 ps) and, outward, by the
  partitions' reset gate into the top's boundary registers (+322.2 ps).
- The worst setup, -282.8 ps, is ``scan_in[31]`` into the sample FIFO's
  storage flops: the third shift-only exception of the flow's constraints,
  which the mode constraints had not carried either. It is added below.
  The next ones are the top's own MAC link paths (-148.5 ps from
  ``mac_out_ready``, -142.7 ps from ``mac_in_valid``), which the flow's
  repair also leaves open at -123.6 ps.
- Boundary hold now misses by little: -1.6 ps at SS and -1.1 ps at FF
  outward (``u_segment2`` ``cfg_rdata[23]``), -10.2 ps at FF inward
  (``g_boundary[1]`` ``in_i[5]`` into the NCO's input copy). Run 4 read
  -219.9 ps and -131.6 ps on the same outward paths. The next section shows
  why the flow does not see the outward ones.

Scan input into the sample flops
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``scan_in[31]`` drives the scan input of ``u_sample_fifo/storage[3][11]``
through its port buffer. In the mission modes the only bound on that path is
the crossing bound of one core period from ``core_clk`` to ``sample_clk``,
and the input delay counts from the mean clock arrival, 627.6 ps::

                      377.2 1004.8 ^ input external delay
     1   23.0   70.7   66.3 1071.1 ^ scan_in[31] (in)
     1   16.5   75.2   98.9 1170.0 ^ port_buffer_203/Y (BUFx4_ASAP7_75t_R)
               101.6   23.9 1193.9 ^ u_sample_fifo/storage[3][11]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                      943.0  943.0   max_delay
                            -282.8   slack (VIOLATED)

As with the partitions' ``scan_in``, the flop takes its functional input
while ``scan_en`` is 0, so the path carries data only in shift, where it is
timed at 10 ns. Func, capture and bist now carry the flow's exception
(``set_false_path -setup -from [get_ports scan_in*] -to [get_clocks
sample_clk]``) with its reason. This one is a crossing between two clocks.

The SS sessions of func, capture and bist were run again with it:

=======  ===================  ===================  =============
mode     setup before (ps)    setup after (ps)     unconstrained
=======  ===================  ===================  =============
func     -282.8 (219)         -148.5 (218)         0
capture  -283.2 (219)         -149.0 (218)         0
bist     -282.8 (157)         -148.5 (156)         0
=======  ===================  ===================  =============

Hold is unchanged at -1.6 ps. What is left at SS is the top's own MAC link
(``mac_out_ready`` into the report queue's count, ``mac_in_valid`` into the
request tag), which the top's wires and repair decide and which lies outside
these constraints.

Boundary hold: flat against the view
------------------------------------

One path was timed in sessions that differ only in how the partition is
modelled: ``u_segment1`` ``evt_data[28]`` into
``g_boundary[1].u_boundary/evt_data[28]``, on the Verilog of the same
``4_cts.odb``, with the func constraints, flat (routed netlist and SPEF) or
through the partition's slow or fast view from ``build/segment/views``, which
the top's flow reads. The first two tables leave out the top's wires, so that
the clock and data paths at the top are the same in both analyses:

=============================================  =========  =========
SS, no top wires                               flat (ps)  view (ps)
=============================================  =========  =========
clock at the partition's ``core_clk``          82.0       102.3
partition ``core_clk`` to ``evt_data[28]``     272.3      470.9
of which the partition's clock tree            176.7      in the arc
of which clock to QN, AND and output buffer    95.6       in the arc
data at the boundary register                  354.3      573.2
clock at the boundary register                 410.0      410.0
hold slack                                     -63.4      +155.8
=============================================  =========  =========

=============================================  =========  =========
FF, no top wires                               flat (ps)  view (ps)
=============================================  =========  =========
clock at the partition's ``core_clk``          46.4       56.1
partition ``core_clk`` to ``evt_data[28]``     165.0      301.4
data at the boundary register                  211.4      357.5
clock at the boundary register                 240.6      240.6
hold slack                                     -39.4      +106.8
=============================================  =========  =========

With the top's estimated wires the same path reads +91.0 ps flat and
+227.2 ps through the view at SS (data at 691.2 ps against 827.6 ps, clock at
603.6 ps in both), and the worst hold through any ``evt_data`` is +2.6 ps
flat against +169.6 ps through the view.

The capture clock agrees exactly. Nearly all of the difference is the
partition's clock-to-output: the view gives 198.6 ps more at SS and 136.4 ps
more at FF. The view's ``core_clk`` input capacitance (18.5 fF, against a
first clock buffer of a few fF in the netlist) adds the other 20 ps at SS and
10 ps at FF to the launch, since it loads the top's clock buffer that drives
two partitions.

Cause
^^^^^

The view comes from OpenSTA's ``write_timing_model``, which writes one
clock-to-output table per output and no separate early table, so the top
times hold with the same arc as setup. For ``evt_data[28]`` the slow view
gives 492.6 ps (rise) and 497.8 ps (fall) at its smallest load. That is the
latest path to the port, not the path that sets hold. In the routed
partition alone, with the partition's constraints and its SPEF, the port is
reached two ways:

=====================================================  ===============
path to ``evt_data[28]`` at SS, 4 fF load              arrival (ps)
=====================================================  ===============
early: ``out_data[28]`` register, AND, output buffer   301.5
late: ``delayed_reset_n``, two BUFx6f, AND, buffer     529.8 (derated)
=====================================================  ===============

The events, register and HB4 blocks each AND their outputs with a registered
copy of the functional reset (``evt_data``, ``evt_valid``, ``cfg_rdata``,
``cfg_rvalid``, ``sub_valid``, ``sub_index``, ``sub_i``, ``sub_q``). That
register drives its whole block, so its net is buffered, and its path to
every port is longer than the data register's own. Over all 116 outputs of
the routed partition at SS, the late arrival exceeds the early one by more
than 100 ps on 103 outputs and by more than 150 ps on 93, at most by
235.5 ps (``evt_data[27]``). The view keeps only the late figure, so the
top's hold repair credits every such path with about 200 ps at SS and
140 ps at FF that the partition does not have. It stopped at its 15 ps
margin where the flat analysis of the same database reads -1.6 ps at SS and
-1.1 ps at FF with the estimated wires, and -63 ps and -39 ps without them.

The view did not change between run 4 and this run, but the tree did. In
run 4 the boundary registers were clocked 302 ps after the partitions'
event registers (531.8 against 229.4 ps, no top wires); here it is 151 ps
(410.0 against 258.7 ps). The smaller skew is why the flat misses fell from
-220 ps to -63 ps at SS, not a change in the view, and a tree that puts the
boundary registers later again would bring them back while the flow still
reads a margin.

Fix
^^^

Nothing in the flow or the views was changed. Either of these would make the
view tell the top the truth on these paths:

- Drive every partition output from its register alone. The output
  registers already clear on the same functional reset, so the AND at the
  port only clears them one cycle sooner. Dropping it, or taking it from a
  small register copy placed beside the ports, makes the early and the late
  path to each port nearly equal, and the one-arc view is then right for
  hold as well, so the top's hold repair sees these paths as they are. This
  is a change of the partition's RTL, which its reset rules must allow.
- Keep the RTL and give the top a separate early view. Each view session
  would also write a model with the reset paths to the ports cut, read at
  the top as the minimum library of its corner (``read_liberty -min``). The
  stock flow reads one library per corner, so the project's hooks would have
  to load it.

Until one of them is in, the flat run is the only check of hold at the
partitions' outputs, and the top's own hold figures do not cover them.

Not run
-------

The flat figures rest on the top's clock-tree database with placement
estimates of its wires, not on a routed top, and remain a dry run. The
partitions' inner hold misses at FF (``u_segment1`` correlator, -9.1 ps), which the partition alone
does not show, were not looked into. The view's ``core_clk`` capacitance was
not traced further. The early views of the placed partition that CI writes
were not compared.
