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
exceptions                     49        52
exceptions matching no path    3         6
timed endpoints                26,566    26,566
excepted endpoints             510       510
unconstrained endpoints        24        24
verdict                        PARTIAL   PARTIAL
=============================  ========  ========

The three new false paths match nothing on the synthesized netlist::

    OPEN  exceptions   2 of 3 items passed, 276 s
            fail paths: 6 of 52 exceptions match no path in any mode: set_false_path at constraints/top/func.sdc:105, set_false_path at constraints/top/func.sdc:111, ...

The synthesized top ties the partitions' ``scan_in`` to 0 and has no lockup
latch, since both come from scan stitching after synthesis, so no form of the
exception can match a path there. The three new ones join the false paths to
``scan_out`` under the same open item. Every other item of the early run is
as before.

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
