Flat timing and the four-state reset check
==========================================

Two of the project's own checks were brought up on what the build holds
today: flat timing of the top with its four partitions in OpenSTA
(``scripts/flat_timing.sh``) and a four-state reset simulation of the top's
RTL in Icarus Verilog (``scripts/sim_xreset.sh``). The partition had just been
routed from the current RTL. The top has no routed database yet, so the flat
runs use its synthesized netlist or its clock-tree database in its place,
without the top's SPEF, and are dry runs.

Four-state reset check
----------------------

The testbench (``tb/xreset/tb_xreset.sv``) runs the RTL of ``design.json``
with the macro models of ``rtl/macros`` and the kit's ICG model, in
Icarus Verilog 13 with ``-g2012``. Every flop, SRAM word and input starts
unknown. The three resets are asserted together and each is released after
its minimum length from *Top datapath*, Minimum reset lengths, at the
nominal clocks:

============  ==========================  =========
reset         minimum low time            simulated
============  ==========================  =========
core_rst_n    4 Ts + 4 Tc                 16.272 ns
sample_rst_n  4 Ts + 4 Tc                 16.272 ns
trst_n        one tck period              20.0 ns
============  ==========================  =========

The inputs of a domain stay unknown while its reset is asserted. From the
first cycle after the release the testbench reads the top's and partition
0's ``ID`` registers over the MAC link, scans IDCODE through the TAP and
feeds weak noise at the line rate. In the ``core``, ``sample`` and ``tck``
sequences one reset alone is then applied about 2 us into the traffic, again
at its minimum length, and the same accesses follow it. Each sequence ends with a
36 dB step in the noise 16.5 us later, past the partitions' settling time,
so that energy events are reported from a datapath whose SRAM history began
unknown. ``mac_in_ready``, ``mac_out_valid``, ``mac_busy`` and each
partition's ``evt_valid``, ``sub_valid``, ``cfg_rvalid`` and ``bist_done``
are sampled at every falling edge of ``core_clk`` from the core release on,
and ``tdo_en`` at every rising edge of ``tck`` from the TAP release on.

==========  ================  ==============  ========  =======  ============  ======
sequence    core samples      tdo_en samples  requests  reports  events (P0)   result
==========  ================  ==============  ========  =======  ============  ======
all         21,552            1,017           2         27       3             PASS
core        21,570            1,018           4         38       4             PASS
sample      21,570            1,018           2         27       3             PASS
tck         22,463            1,060           2         35       4             PASS
==========  ================  ==============  ========  =======  ============  ======

Each sequence takes 83 to 103 s. A copy of ``bist_control.v`` in the build
folder, with the reset of the release counter removed, fails as it must::

    design file replaced by build/h_flat/mutant/bist_control.v
    FAIL mac_in_ready unknown in 2 of 21552 samples, first at 20.768 ns
    FAIL mac_out_valid unknown in 21545 of 21552 samples, first at 23.600 ns
    FAIL mac_busy unknown in 21548 of 21552 samples, first at 20.768 ns
    FAIL MAC link: 0 of 2 requests taken, 0 reports for 2 expected
    FAIL all (103 s, log build/h_flat/xreset_mutant2/all.log)

A second copy, of ``segment_events.v`` without the reset of its queue of late
events, passes, and stays listed as a miss. The queue feeds ``evt_valid``
only through ``if`` conditions, and the simulator takes the ``else`` branch
of a condition that is unknown, so the unknown never reaches the port. The
first real event then overwrites the queue. The RTL check cannot see a
missing reset of this kind; a run on the gate-level netlist would, and has
not been made.

Flat timing
-----------

Each session reads the Liberty of one corner (the flow's
``WC_NLDM_LIB_FILES`` or ``BC_NLDM_LIB_FILES`` and the SRAM views that both
flows add), the top's netlist and then the partition's, links ``cca_top``,
reads the top's SPEF and the partition's SPEF once for each of
``u_segment0`` to ``u_segment3`` with ``-path``, and then the mode's SDC of
the top with the tree taken as built and clocks propagated. The SPEF is read
again after the SDC, because a load set after it is timed wrongly until it
is. The top's SDC derates its own SRAMs only, so every SRAM in the flat
design gets the 10% derate. The slow sessions report setup and hold, the
fast ones hold. ``scripts/flat_timing.sh segment`` runs the same sessions on
the partition alone with its own SDC.

OpenSTA passes no rising edge through an ICG whose ``SE`` is held at 1, so in
shift and capture the correlator's gated registers were untimed. The script
now takes ``SE`` as 0 on such a gate, which leaves the clock path through it
unchanged and prints the pin. On the routed partition alone:

=======================  =============  =============
figure                   SE held at 1   SE taken as 0
=======================  =============  =============
unconstrained, shift     662            0
unconstrained, capture   662            0
shift hold, SS           +37.2 ps       +25.9 ps
shift hold, FF           +12.1 ps       +11.8 ps
=======================  =============  =============

The 351 dummy loads of the clock tree and the five unread ``cfg_wdata``
inputs have no wire. They are counted apart as drivers with no load, and
every other driver is annotated.

Runs
^^^^

=====  ==========================================  ==================================  ===========================
run    netlists                                    parasitics                          result
=====  ==========================================  ==================================  ===========================
1      partition ``6_final.v`` alone               partition ``6_final.spef``           FLAT PASS, 8 sessions, 10 min
2      top and partition, both synthesized         none                                dry run, fails on slack
3      top synthesized, partition ``6_final.v``    partition SPEF under each instance  dry run, fails on slack
4      top ``4_cts.odb``, partition ``6_final.v``  partition SPEF under each instance  dry run, fails on slack
=====  ==========================================  ==================================  ===========================

Run 1, the routed partition with its own constraints:

=======  ======  ==========  ===========
mode     corner  setup (ps)  hold (ps)
=======  ======  ==========  ===========
func     SS      +4.7        +25.9
func     FF      \-          +11.8
shift    SS      +761.7      +25.9
shift    FF      \-          +11.8
capture  SS      +4.7        +25.9
capture  FF      \-          +11.8
bist     SS      +4.7        +25.9
bist     FF      \-          +11.8
=======  ======  ==========  ===========

The worst port paths at SS in func are ``in_valid`` into the NCO phase
(+13.3 ps) and ``sub_q[2]`` from the events' reset register (+33.1 ps). At FF
the worst is ``rst_n`` into ``u_bist.march_reset_n`` (+15.4 ps in func,
+16.2 ps in shift).

Run 3 takes the top's netlist as synthesized with the top's own flow
settings, with the partition's Liberty view replaced by a stub. It has no clock
tree, no repair and no SPEF, so its slack (setup -8,241 ps, hold -7,961 ps at
SS in func) shows only that the sessions run. What it does show: the four
partition SPEFs annotate every driver inside the partitions (0 unannotated
there), 544 boundary drivers are partly annotated while the top's SPEF is
missing (the partitions' output buffers), every mode finds paths in both
directions across the boundary, and no endpoint is unconstrained in any
mode. A session takes 5.5 to 7 min at two threads.

Run 4 takes the top's clock-tree database (``4_cts.odb``, written as
Verilog without its physical-only cells), so the top's tree, repair, scan
stitching and lockup latches are in, but its wires are not. The figures are
estimates and mostly serve to point at paths for the routed run:

=======  ======  ==========  =========  ====================================================
mode     corner  setup (ps)  hold (ps)  worst across the boundary
=======  ======  ==========  =========  ====================================================
func     SS      -203.0      -277.7     setup -203.0, ``scan_lockup_8_segment`` to
                                        ``u_segment1`` first scan flop ``SI``
func     FF      \-          -153.6     hold -131.6, ``u_segment1`` ``out_data[28]`` to
                                        ``g_boundary[1].evt_data[28]``
shift    SS      +616.6      -277.7     hold -219.9, same path as func
shift    FF      \-          -153.6     hold -131.6, same path as func
capture  SS      -203.0      -277.7     as func
capture  FF      \-          -153.6     as func
bist     SS      -203.0      -277.7     as func
bist     FF      \-          -153.6     as func
=======  ======  ==========  =========  ====================================================

Three things stand out. In func, capture and bist the lockup latch after
each top share of a chain (open while ``core_clk`` is low, 622 ps of clock
latency) feeds the partition's first scan flop (241 ps) in half a period,
and the mode SDCs give this shift-only path no exception, so it reads -203 ps
on 38 endpoints. The partitions' event outputs miss hold into the top's
boundary registers by up to 220 ps at SS and 132 ps at FF, with the top's
wires still missing from the data path. The worst hold at the top's own
registers is ``scan_in[9]`` into the event collector (-277.7 ps), where the
capturing flop sees 532 ps of clock latency against a port reference of
269 ps. No endpoint is unconstrained in any mode, and the four partition
SPEFs again annotate every driver inside the partitions.

Failing inputs
^^^^^^^^^^^^^^

A partition netlist path that does not exist stops the run before timing::

    FAIL missing file build/h_flat/inputs/cca_segment_final.v
    FLAT FAIL: 2 problems before timing

A netlist cut short ends the session with an error::

    FAIL func slow: sta exited with 1
    FAIL func slow: unparsed line: Error: 171 build/h_flat/inputs/cca_segment_truncated.v line 200001, syntax error
    FAIL func slow: the session did not finish

A SPEF with one net renamed fails even though the slack is positive, on the
tool's warnings and on the driver left without parasitics::

    FAIL func slow: unparsed line: Warning 1650: build/h_flat/inputs/cca_segment_bad.spef line 163317, net _no_such_net_ not found.
    FAIL func slow: 1 drivers without parasitics, 0 partly annotated
    FLAT FAIL: 25 problems

Synthesis of the top
^^^^^^^^^^^^^^^^^^^^

Synthesis of the top merges the four sets of boundary registers that send to
the partitions into one: ``in_i``, ``in_q``, ``segment_rst_n``, ``cfg_addr``,
``cfg_wdata`` and ``cfg_write`` exist only in ``g_boundary[0]``, and
``in_valid``, ``bist_mode`` and ``bist_start_out`` in two sets. One flop then
drives all four partitions across the L, not one beside each. The registers
that take the partitions' outputs stay four sets. The clock-tree database of
run 4 keeps the merge (``g_boundary[0].in_i[9]`` drives ``u_segment2``), so
the routed top will show what it costs in the channel.

Not run
-------

The flat run that signs off needs the top's ``6_final.v`` and
``6_final.spef``, which do not exist yet, and its figures replace those of
run 4. Until then it is not known whether the boundary nets come out fully
annotated once the top's SPEF is read, and the check fails if they do not.
The four-state check has not been run on a netlist.
