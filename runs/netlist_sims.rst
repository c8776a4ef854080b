Gate-level simulations of the final netlists
============================================

Two of the project's checks run on the routed netlists of both levels in
Icarus Verilog 13: the four-state reset check (``scripts/sim_xreset.sh segment``
and ``top``) and BIST of all 19 macros through the TAP
(``scripts/sim_bist_netlist.sh``). Both are called by
``scripts/project_checks.sh``, so ``make checks`` and ``make signoff`` run them.
The netlists are the partition's ECO result
(``build/segment/results/asap7/cca_segment/eco/6_final.v``) and the top's
routed base (``build/top/results/asap7/cca_top/base/6_final.v``), the
partition's netlist standing under each of ``u_segment0`` to ``u_segment3``.
``SEGMENT_RESULTS`` and ``TOP_RESULTS`` move both to other results, and
``NETSIM_SEGMENT_NETLIST``, ``NETSIM_TOP_NETLIST`` and the matching
``_SPEF`` variables name single files. These layouts predate the frozen RTL
and the partition's clock-pin buffer, so the runs must be repeated on the
rebuilt layouts.

Delays
------

``tb/netlist/prepare.sh`` writes the SDF of the slow corner with OpenSTA from
the routed netlists and their SPEF, the partition's SPEF read once for each
instance with ``-path``. The cells take the flow's slow Liberty (LVT, RVT and
SLVT at SS, 0.63 V, 100 C) and the SRAMs their only, typical, view, without
the 10% derate that timing adds. Every driver with a load has parasitics
(``sdf annotation 0 0 1969``, the 1,969 being drivers with no load). The same
session gives the mean ``core_clk`` arrival at the top's registers, 553 ps
(225 ps in the partition alone), from which the testbenches drive and sample
the MAC link, since the port budgets count from there.

Icarus can annotate this SDF itself (``-gspecify -ginterconnect``), but not
in a useful time at this size. On the partition alone the annotation gave no
line of output in 3 minutes, and the partition's reset check had not ended
after 28 minutes with it, against 5 minutes as below; on the top no line came
in 13 minutes. Icarus also refuses every ``INTERCONNECT`` whose ends lie in
different modules or at a port (``Could not find intermodpath``), which would
leave the 145 ps wire from the top's tree into each partition's clock pin at
zero. ``tb/netlist/netlist_copy.py`` therefore writes the SDF into a run-time copy
of the netlist: each cell output drives its net through a continuous
assignment with the largest late delay over the cell's arcs to it, rise and
fall apart, and each load pin takes its own wire through an assignment with
that wire's delay. The partition's module is written once for each instance,
so each copy keeps its own boundary delays. The copy renames LVT and SLVT
cells to their RVT models and escaped names to plain ones. The models' own
timing checks are not enforced, so a setup or hold miss shows only as a wrong
value.

==========================  ============  ==============
figure                      partition     top, flat
==========================  ============  ==============
cell outputs delayed        49,843        248,877
load pins delayed           132,682       656,609
wires into output ports     122           116
==========================  ============  ==============

The wires into the output ports (20 to 80 ps) are left out, which moves only
what the tester sees, inside its 230 ps sampling margin.

Four-state reset check
----------------------

The partition's testbench (``tb/netlist/tb_xreset_segment.sv``) holds every
input unknown while ``rst_n`` is low, releases it after two cycles, feeds
noise at the line rate, one sample every three cycles, and reads ``ID`` and
``SAMPLE_INDEX`` every 16 cycles. ``evt_valid``, ``sub_valid``,
``cfg_rvalid``, ``bist_done`` and ``bist_fail`` are sampled 50 ps before every
rising edge of ``core_clk`` from the release on, and ``cfg_rdata`` with
``cfg_rvalid``. Sequence ``reset`` repeats the reset 2,500 cycles into the
traffic.

The top's testbench (``tb/netlist/tb_xreset_top.sv``) is the RTL check's
(*Flat timing and the four-state reset check*) with two changes. The MAC side
works on ``core_clk`` delayed by the mean register arrival, and the traffic
after the last reset runs 1 us instead of 18.5 us, because Icarus takes five
to ten minutes a microsecond on the flat top. No sequence therefore reaches the
partitions' settling time, and no event is reported.

Every sampled control output was known in every cycle after the release, on
both levels. In the partition:

========  ================  =============  ==========  ==============  ======
sequence  samples a signal  ``cfg_rdata``  subchannel  reads answered  result
                            samples        samples
========  ================  =============  ==========  ==============  ======
all       2,500             156            207         156             PASS
reset     5,002             312            414         312             PASS
========  ================  =============  ==========  ==============  ======

In the top, with ``mac_in_ready``, ``mac_out_valid``, ``mac_busy`` and each
partition's ``evt_valid``, ``sub_valid``, ``cfg_rvalid`` and ``bist_done``
sampled every core cycle and ``tdo_en`` every ``tck`` cycle:

========  ============  ==============  ========  =======  ==============  ======
sequence  core samples  tdo_en samples  requests  reports  subchannel      result
                                                           samples (P0)
========  ============  ==============  ========  =======  ==============  ======
all       2,169         102             2         3        161             PASS
core      2,186         103             4         6        160             PASS
========  ============  ==============  ========  =======  ==============  ======

Four subchannel samples leave with unknown data (``sub_i``, ``sub_q``) after
the first release, and none after the reset 2,500 cycles later, so the
unknown comes from storage that starts unknown and that no reset clears (SRAM
words or flops without a reset); which one was not traced. The RTL run sees
none, since there the simulator takes the ``else`` branch of an unknown
condition. The valid flags stay known, detection is held off for the settling
time, and silicon holds some value, so the samples are counted
(``FIGURE xreset_segment_all_data_unknown``) and not failed.

BIST through the TAP
--------------------

``tb/netlist/tb_bist_netlist.sv`` drives the top's ports only, with the TAP
on a 20 ns ``tck``, ``tms`` and ``tdi`` changed on its falling edge and
``tdo`` taken on its rising edge. Each run goes through these steps:

=====  ====================================================  ==============================
step   TAP and ports                                         check
=====  ====================================================  ==============================
1      all three resets low at their minimum lengths         ``tdo``, ``tdo_en`` and the
       (16.3, 16.3 and 20 ns) and released                   MAC outputs known from then on
2      five ``tms`` ones, then Run-Test/Idle                 ``tdo_en`` high only in Shift
3      IDCODE shifted out (pass run only)                    0x1CCA0001
4      IR ``1000`` (BIST_CTRL), DR bit 1, Update-DR          cycle 0 of ``bist_cycles``
5      IR ``1001`` (BIST_STATUS), the done bit alone         done within 40,000 cycles
       captured and shifted until it reads 1
6      IR ``1001``, all 20 bits                              done, and fail bits equal to
                                                             the injected fault
7      IR ``1000``, DR bit 0                                 MAC ports closed until then
8      reads of the top's and partition 1's ``ID``           ``mac_in_ready`` seen high within
                                                             24 cycles of the Update-DR,
                                                             answers
=====  ====================================================  ==============================

``bist_cycles`` counts ``core_clk`` cycles from the Update-DR of step 4 to the
Capture-DR that first reads done, so it includes the enable's synchronizer
and rounds up to one poll (six ``tck`` cycles, about 127 core cycles). From
the cycle after the enable's Update-DR to just before the disable's, the MAC
ports are checked at every cycle: ``mac_in_ready`` and ``mac_out_valid`` low,
``mac_busy`` all ones. A fault is injected through the SRAM model's
``+mem_fault`` plusargs (*Test structure*, Fault injection in the macro
models); the script checks that exactly one model took it.

Every run takes the slow corner's delays with ``core_clk`` at 0.943 ns, and
every run passed (``scripts/sim_bist_netlist.sh``, 1,005 s for the pass run
alone and about 20 minutes a run with two at once):

=============  ======================================  ===========  ==========  ======
run            stimulus                                bist_cycles  status      result
=============  ======================================  ===========  ==========  ======
pass           IDCODE, then BIST                       2,694        0x00001     PASS
fault_segment  bit 5 of word 37 of ``u_segment1``      2,694        0x00401     PASS
               ``u_history`` stuck at 0
fault_top      bit 60 of word 50 of ``u_survivor``     2,694        0x00009     PASS
               stuck at 1
traffic        samples at the line rate and reads of   2,694        0x00001     PASS
               the ``ID`` registers, then BIST
reset          core reset 900 cycles into BIST, with   2,688 from   0x00005     PASS
               bit 27 of word 21 of ``u_sym_ram``      the reset
               stuck at 1
=============  ======================================  ===========  ==========  ======

The status is read as {fail[18:0], done}, so 0x00401 is done with bit 10
(``u_segment1.u_history``), 0x00009 done with bit 3 (``u_survivor``) and
0x00005 done with bit 2 (``u_sym_ram``). Each fault was read back on its own
macro's bit and no other:

=====  ====  ========================  =====  =============  =========  =======  =====
macro  bit   instance                  pass   fault_segment  fault_top  traffic  reset
=====  ====  ========================  =====  =============  =========  =======  =====
0      1     u_ce_ram                  pass   pass           pass       pass     pass
1      2     u_sym_ram                 pass   pass           pass       pass     fail
2      3     u_survivor                pass   pass           fail       pass     pass
3      4     u_segment0.u_hb4_bank0    pass   pass           pass       pass     pass
4      5     u_segment0.u_hb4_bank1    pass   pass           pass       pass     pass
5      6     u_segment0.u_history      pass   pass           pass       pass     pass
6      7     u_segment0.u_metric       pass   pass           pass       pass     pass
7      8     u_segment1.u_hb4_bank0    pass   pass           pass       pass     pass
8      9     u_segment1.u_hb4_bank1    pass   pass           pass       pass     pass
9      10    u_segment1.u_history      pass   fail           pass       pass     pass
10     11    u_segment1.u_metric       pass   pass           pass       pass     pass
11     12    u_segment2.u_hb4_bank0    pass   pass           pass       pass     pass
12     13    u_segment2.u_hb4_bank1    pass   pass           pass       pass     pass
13     14    u_segment2.u_history      pass   pass           pass       pass     pass
14     15    u_segment2.u_metric       pass   pass           pass       pass     pass
15     16    u_segment3.u_hb4_bank0    pass   pass           pass       pass     pass
16     17    u_segment3.u_hb4_bank1    pass   pass           pass       pass     pass
17     18    u_segment3.u_history      pass   pass           pass       pass     pass
18     19    u_segment3.u_metric       pass   pass           pass       pass     pass
=====  ====  ========================  =====  =============  =========  =======  =====

The RTL gives the same figures with this testbench (2,694 and 2,688), and
``tb_top test=bist`` gives 2,694. The 256x64 stores set the length, 2,564
cycles of March C- after the start pulse, plus the synchronizers and the poll.

In ``traffic`` samples run at the line rate from the release, 18 reads of the
top's and the partitions' ``ID`` registers are answered, and four more reads
are queued as the enable's Update-DR ends. The first of these was taken one
cycle after the Update-DR, before the select rose, and got no answer, since
the BIST hold discards a read response not yet transferred (*Test
structure*, BIST control). The other three waited for the release and were
answered, and no request was taken and no packet left while the select or its
release held the link (26 requests taken, 25 answered, the same as on the
RTL). After the release, ``SAMPLE_INDEX`` of partition 2 read twice 200 cycles
apart moved by 4, so the datapath runs again.

In ``reset`` the core reset, at its minimum length of 16.3 ns, drops the
select while the TAP's enable stays set. The controllers restart when the
select rises again after the release, the status read no done until the new
run had ended (the first done came 2,688 cycles after the release, against at
least 2,564 for a run), and the fail bit was that of the faulty macro. The MAC
ports stayed closed through the reset and the new run.

Rebuilt layouts
^^^^^^^^^^^^^^^

All six runs were repeated on the rebuilt layouts: the partition's ECO
result (signed off, ``segment_rebuild.rst``) under each instance of the
top's routed base (``top_rebuild.rst``), with ``NETSIM_JOBS=2`` beside the
top's sign-off run (3,824 s). The top's base is not the final top: its ECO
stage has not produced a result, and it has one M6 short on a sample FIFO
net, which the simulation does not see. ``pass_fast`` takes the fast
corner's delays (mean ``core_clk`` arrival 256.9 ps against 433.4 ps at the
slow corner):

=============  ======  ===========  ==========  ======
run            corner  bist_cycles  status      result
=============  ======  ===========  ==========  ======
pass           slow    2,694        0x00001     PASS
fault_segment  slow    2,694        0x00401     PASS
fault_top      slow    2,694        0x00009     PASS
traffic        slow    2,694        0x00001     PASS
reset          slow    2,688        0x00005     PASS
pass_fast      fast    2,694        0x00001     PASS
=============  ======  ===========  ==========  ======

Each fault was again read on its own macro's bit alone. The partition's
four-state reset check on its rebuilt netlist passed both sequences, now
with no unknown subchannel data after the first release (the earlier
partition gave four). On the rebuilt top's routed base the top's check ran
its four sequences, two at a time (``scripts/sim_xreset.sh top``), and
``sample`` and ``tck`` ran for the first time:

========  ========  =======  ==========  ======
sequence  requests  reports  subchannel  result
                             samples
========  ========  =======  ==========  ======
all       2         3        161         PASS
core      4         6        160         PASS
sample    2         3        160         PASS
tck       2         3        230         PASS
========  ========  =======  ==========  ======

Every sampled control output was known in every cycle after the release in
all four. The ``tck`` sequence runs longer (2.9 us of simulated time against
about 2.1 us). The script was stopped while ``sample`` and ``tck`` were still
running, so its own summary is missing, and the verdicts above are read from
each sequence's log.

Final layouts
^^^^^^^^^^^^^

Both checks were run again on the top's final netlist, the second ECO round
(``top_eco_repair.rst``), with the signed-off partition under each instance,
through ``scripts/sim_xreset.sh top`` and ``scripts/sim_bist_netlist.sh``
with their defaults, beside the top's release sign-off run. The testbenches
take their harness from ``tb/common`` since this run. The SDF of each corner
annotates every driver that has a load (``sdf annotation 0 0 1849``), and the
mean ``core_clk`` arrival is 434.1 ps at the slow corner and 257.3 ps at the
fast:

=============  ======  ===========  ==========  ======================  ======
run            corner  bist_cycles  status      fail bits read          result
=============  ======  ===========  ==========  ======================  ======
pass           slow    2,694        0x00001     none                    PASS
fault_segment  slow    2,694        0x00401     u_segment1.u_history    PASS
fault_top      slow    2,694        0x00009     u_survivor              PASS
traffic        slow    2,694        0x00001     none                    PASS
reset          slow    2,688        0x00005     u_sym_ram               PASS
pass_fast      fast    2,694        0x00001     none                    PASS
=============  ======  ===========  ==========  ======================  ======

The script took 4,171 s and ended ``6 passed, 0 failed``. The four-state reset
check passed all four sequences on the same netlist (``4 passed, 0 failed``),
with 2, 4, 2 and 2 requests, 3, 6, 3 and 3 reports and 161, 160, 160 and 230
subchannel samples in ``all``, ``core``, ``sample`` and ``tck``, the figures of
the routed base.

Rebuilt final layouts
^^^^^^^^^^^^^^^^^^^^^

``make signoff`` from a fresh clone of ``ba7b3d6`` ran both checks again
through ``scripts/project_checks.sh``, on the top that make rebuilt from
``bd23612`` (``rebuild.rst``) with the rebuilt partition under each
instance. The SDF annotates every driver that has a load (``sdf annotation
0 0 1858``), and the mean ``core_clk`` arrival is 453.3 ps at the slow
corner and 267.5 ps at the fast. The BIST script ended ``6 passed, 0
failed``, with the figures and fail bits of the release's final netlist:

=============  ======  ===========  ======================  ======
run            corner  bist_cycles  fail bits read          result
=============  ======  ===========  ======================  ======
pass           slow    2,694        none                    PASS
fault_segment  slow    2,694        u_segment1.u_history    PASS
fault_top      slow    2,694        u_survivor              PASS
traffic        slow    2,694        none                    PASS
reset          slow    2,688        u_sym_ram               PASS
pass_fast      fast    2,694        none                    PASS
=============  ======  ===========  ======================  ======

The top's four-state reset check passed all four sequences (``4 passed, 0
failed``) with the same requests, reports and subchannel samples as on the
release's netlist, and the partition's passed both, with no unknown
subchannel data.

Failing inputs
--------------

Each check was run once on a bad input and failed.

A top netlist path that does not exist stops the BIST run before anything is
built::

    NETSIM_TOP_NETLIST=build/h_netsim/bad_missing/cca_top_final.v scripts/sim_bist_netlist.sh pass
    FAIL missing file build/h_netsim/bad_missing/cca_top_final.v

A netlist copy in which the TAP's ``tdo`` flop (``u_tap/tdo_bit``) has its
``RESETN`` tied high leaves ``tdo`` unknown after the TAP reset, and the run,
given ``NETSIM_TIE='u_tap/tdo_bit$_DFFE_NN0P_/RESETN=1'b1'`` and
``NETSIM_PLUSARGS=+stop_on_fail``, fails at the first rising edge of ``tck``
that is judged::

    pass: FAIL 71.900 ns, core cycle 76: unknown on a TAP output after the TAP reset: tdo x, tdo_en 0
    pass: NETSIM FAIL pass: 1 errors
    pass           slow          - FAIL     no pass verdict;1 failed checks;bist_cycles missing

For the reset check, the reset of the late-event queue was cut in a copy of
the partition's netlist. A first copy tied the reset input of the OR3 gate
in front of ``queued[0]`` low, and the check passed on it, so the reset
reaches that flop along a second path as well; that cone was not traced
further. The second copy ties the D input of the events' delayed-reset flop
(``u_backend.u_events.delayed_reset_n``) high, so that the delayed reset
never asserts, as in the RTL copy that passed the RTL check. The flop serves
other units as well, and the check fails on ``evt_valid``, on ``sub_valid``
and on half of the register reads::

    FAIL evt_valid unknown in 2500 of 2500 samples, first at 5.336 ns
    FAIL sub_valid unknown in 2500 of 2500 samples, first at 5.336 ns
    FAIL cfg_rdata with cfg_rvalid unknown in 78 of 156 samples, first at 18.538 ns
    FAIL activity: 0 subchannel samples, 156 read responses, 0 with a wrong ID
    FAIL segment all (log build/h_netsim/bad_segment/xreset_segment_all.log)

Not run
-------

The first runs, on the earlier layouts, took neither the fast corner nor the
top's ``sample`` and ``tck`` sequences; the later runs above took both. Only
``pass`` runs at the fast corner, so the fault, traffic and reset cases are
judged at the slow corner's delays alone. The top's reset check stops short of the partitions' settling
time, so the check that the RTL run makes after it (energy events from a
datapath whose SRAM history began unknown) is left to the RTL. Icarus
enforces none of the cell models' timing checks.
