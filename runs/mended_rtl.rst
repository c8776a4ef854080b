Mended RTL: the partition made again, and the top's grid and bump model
=======================================================================

Three RTL faults were mended: the partition's BIST controllers kept running
after ``bist_mode`` fell and showed false fail flags when BIST was entered
again (``148e45e``), ``mac_in_ready`` took a request at the first edge after
``core_rst_n`` fell, which the reset then dropped, and the TAP updated its
instruction and BIST enable on the rising edge of ``tck`` (``eac904c``). Each
has a bench case that fails on the previous RTL and passes on the mended one
(``1d35f05``, ``eac904c``). Both levels' layouts follow their RTL, so both
are made again. The build folder of this machine was empty, so every stage
ran from the start at 12 threads.

Bench and CI
------------

=============================  ===============================  ===============================
check                          before                           after
=============================  ===============================  ===============================
partition runs                 11, all pass                     12, all pass (``bist_abort``)
partition coverage             99.3% / 98.8%                    99.34% / 98.82%
partition mutants              27 of 30                         27 of 30, same survivors
top runs                       12, all pass                     12, all pass (``resets`` and
                                                                ``tap`` carry the new cases)
top coverage                   95.4% / 91.7%                    95.45% / 91.72%
top mutants                    25 of 30                         25 of 30, same survivors
``bench_bist_cycles``          2,694                            2,704
=============================  ===============================  ===============================

The BIST figure grew by ten core cycles because the enable now takes effect
at the falling edge of ``tck`` in Update-DR and the bench counts from that
edge. The four-state reset check on the RTL passes in all four sequences.
``.ci/run`` on a clean clone of ``eac904c`` with an empty ``HOME`` passed
(13 steps, 0 failed).

Partition
---------

``make views`` ran from ``148e45e`` on an empty build folder.

==============================  ==========  =============================================
step                            wall time   result (flow's report at SS)
==============================  ==========  =============================================
base, synthesis to GDS          1 h 59 min  0 overflow, 0 router violations; setup
                                            -2.67 ps, TNS -3.77 ps, hold +10.5 ps
ECO, first round                44 min      3,985 scan-input repeaters removed, chains
                                            re-stitched (branches estimated at 6,030 um
                                            against 11,081 um), 202 scan hold buffers,
                                            6,155 nets routed again; setup -44.96 ps,
                                            TNS -186.66 ps
ECO, second round               32 min      23 cells resized, 34 pin swaps, one scan
                                            input behind a buffer; setup -12.23 ps,
                                            TNS -31.07 ps; sign-off -12.2 ps at SS,
                                            hold +3.3 ps at FF
third round, a stage of its     32 min      3 cells resized, 21 pin swaps; setup
own (``6b6aeaf``)                           -9.38 ps, TNS -24.02 ps
==============================  ==========  =============================================

The base missed setup by 2.67 ps, where the previous build of the frozen RTL
had +8.98 ps, and the ECO's first round took it to -44.96 ps on a correlator
path whose first flop drives 21 fF at a 208 ps slew. The ECO had no setup
repair, so its second round gained one while the first round ran: sizing,
threshold-voltage swaps and pin swaps with a 5 ps margin, on the first
round's own extraction. Buffer removal and insertion are left out, because
they build a net's tree from the stored global routes, which do not reach
every pin of some nets::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_frontend.u_hb4.tap\[3\]$_DFF_P_/QN' and net '_05158_' at grid (65265, 11685):
    found route to 1 pins, expected 5

A fresh global route in the session gave the same error, and a placement
estimate read with the extraction gave ``EST-0104 inconsistent parasitics
state``. These trials ran on copies of the base in a variant folder of
their own. The make run was held for five minutes between the first round's
report and the second round while the script was tried, and the stage's key
was written again before the second round started, so that the stamp names
the script that ran.

The second round's session read +5.0 ps after its repair, but it timed the
nets it changed on estimates, and sign-off of its routed result read::

    FAIL  slack        69 of 72 items passed
            fail setup/func/SS: -0.012232 ns (at least 0),
            u_frontend.u_hb2.u_multiply_q.middle_sum[10]$_SDFF_PN1_/QN to
            u_frontend.u_hb2.u_multiply_q.product[32]$_DFF_P_/D; 4 of 12886 endpoints miss

The flow's final report gave the same -12.23 ps, so a third round repairs
setup again on the second round's own extraction, as a make stage of its
own after the ECO stage (``segment-eco-timing``), and the views follow it.

The third round left -9.38 ps on the path that the first round had put at
-44.96 ps: ``u_backend.u_correlator.u_magnitude.larger_reg[2]`` drives
21.2 fF at a 210 ps slew and 145 ps of delay. Its output net runs about
100 um, from y = 23.6 um to the first round's scan hold buffer at
y = 120.6 um beside the next flop's scan input, one of the long links that
the nearest-neighbour re-stitch leaves (*The orders' long links* in
``top_scan_wire.rst``). Scan flops are not resized, so sizing alone cannot
mend it, and the second round had not buffered the branch because its
session read the path as met after the sizing and because the branch ends on
a buffer, not on a scan input. The third round also worked on the ECO's
result in place, so it could not be made again alone.

The ECO stage of ``51211af`` therefore runs the second round twice, the
second time on the first run's own extraction. Each run takes the flops that
start a path short of 5 ps before its sizing, and puts the scan input or
scan hold buffer on their output nets behind a buffer beside the flop, as it
does for nets over the slew limit. A trial of one run on a copy of the first
round's result buffered six branches, that of ``larger_reg[2]`` among them::

    [INFO FLW-0927] scan_hold_15912354/A moved behind scan_slew_1 beside
    u_backend.u_correlator.u_magnitude.larger_reg\[2\]$_DFF_P_.

The trial was stopped in its detailed route, so its timing was not read.

``make views`` started that stage again from its first round, which gave the
earlier first round's report again (setup -44.96 ps, TNS -186.66 ps), and
its first repair run buffered the same six branches as the trial. That run
was stopped in its route when the stage's recipe and the ECO loader were
rewritten (``219cf0f``), so that run has no result.

The stage of ``c36005f`` ran again under ``make views`` from its first
round (1 h 55 min at 12 threads). Both repair runs went as planned:

==========================  ===========================================  ==========================
step                        edits                                        flow's report at SS
==========================  ===========================================  ==========================
first round                 as before                                    -44.96 ps, TNS -186.66 ps
first repair run            23 cells resized, 34 pin swaps, six scan     +0.40 ps, TNS 0
                            branches behind a buffer
second repair run           2 cells resized, 1 pin swap, one branch      +5.04 ps, TNS 0
==========================  ===========================================  ==========================

``repair_timing`` and ``insert_buffer`` take the wire off every net that
they change, so the edit bookkeeping found no routed net left to clear
(``FLW-9045 0 nets to route again``); a probe on a copy of the first round's
result counted 136 changed nets, none still wired. The new buffers' log
lines give the requested names; the tool makes them unique.

``signoff run signoff/cca_segment.toml --record`` on this result gave
``SIGNOFF PASS cca_segment: 28 passed`` (``runs/signoff.csv``)::

    PASS  slack        72 of 72 items passed
    setup/func/SS  0.00504 ns, u_frontend.u_hb4.pair_sum_i[0] to u_multiply_i.low_product[21]
    hold/func/FF   0.003216 ns, u_backend.u_history.fill[200] to fill[204]/SI
    slew/func/SS   worst u_backend.u_metric.read_data[55]/SI 0.3188 ns (at most 0.32)
    drop/VDD       0.34871 % (at most 0.4); drop/VSS 0.21929 %

The partition's own checks on the same result pass: Vt 10.6% SLVT, eight
chains of 791 to 792 flops with scan wire 3.93% of its own wire, the shift
simulation through all eight chains, and the four-state reset check on its
netlist. Layout: ``segment_mended.png``.

Top
---

``make top-eco`` then ran on these views at 12 threads: base 2 h 20 min
(its detailed route shared the machine with the partition's sign-off), flow's
report +15.57 ps setup, and the ECO stage in 2 h 05 min, flow's report
+12.07 ps setup, TNS 0, no router markers. ``make bump-check`` on the
base's floorplan matched the committed bump file.

The bump model now follows the requirements' 50 um pitch: one array, ``VDD``
and ``VSS`` alternating along both axes, at the alignment with the fewest
bumps on the weaker rail (``4754ad2``). It gives 13 ``VDD`` and 12 ``VSS``
bumps, against 20 and 19 at the best alignment and 30 and 32 in the two
lattices of the previous model. The drop was estimated with
``analyze_power_grid`` on a top placed from this checkout's scripts, with an
abstract of the partition's floorplan, each rail fed only at the bump file's
points, the partitions at 46.9 mW each and the top's SRAMs at their Liberty
power plus 1.5 mW (211.4 mW in all). This build of ``analyze_power_grid``
reports a drop that does not depend on power, so each figure is the voltage
at zero power less the voltage at full power, node by node; on the previous
model that gave 1.89% against sign-off's 2.00% on the routed release.

=============================================  ======  ======  ===============
grid, bumps                                    VDD     VSS     signal tracks
=============================================  ======  ======  ===============
release grid, previous bump model              1.89%   1.25%
release grid, new model                        2.10%   2.07%
M7 straps 1.2 um wide (not legal, see below)   1.79%   1.81%   none lost
M7 pairs every 2.7 um over the top's area      1.91%   1.86%   M7 resource
and channels (``6274d25``)                                     -7.1%, 0 overflow
=============================================  ======  ======  ===============

The worst point stays at the symbol buffer in the elbow, and most of its
drop is the SRAMs' own current crossing the top's region from the bumps to
its west. The deck allows M7 no wider than 640 nm (M7.W.2), so the top's own
area and channels get twice as many M7 pairs instead; the partitions keep a
pair every 5.4 um, and a global route of the same placement had no overflow
with either grid. The drop on an alignment with a bump over the SRAMs was
1.27%, so the alignment with the fewest bumps is not the worst for drop in
every case; alignments were not ranked by drop. Sign-off's ``ir`` check has
not run with the new model.

Top sign-off
------------

``signoff run signoff/cca_top.toml --record`` on the ECO stage's result
(58 min) failed on two checks, with mutants open as in release 1.1::

    FAIL  clocks       40 of 44 items passed
            fail slew/func/TT: 61.609 ps (at most 60), u_sample_fifo/input_q[4]$_DFF_P_/CLK; 1 of 6112 pins over
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 2.118 % (at most 2), 14.8 mV at u_survivor_u_macro_clock_buffer (204.93, 224.91)
            fail drop/VSS: 2.0807 % (at most 2), 14.6 mV at u_survivor_u_macro_clock_buffer (204.93, 224.64)
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL cca_top (not signed off): 26 passed; failed: ir, clocks; open: mutants

Every other check passed: setup +16.0 ps at SS, hold +4.9 ps at FF, the
bench (BIST 2,704 cycles), equivalence, crossings, LVS, routing and DRC.

The clock pin belongs to a sample input register at the west edge, 78 um
from the repeater that the flow's repair put on its leaf net
(``wire5412``, a ``BUFx12f``); it read 65.7 ps at the slow corner in the
ECO session, and the next register clock pin 53.0 ps. A stage of its own
after the ECO stage (``top-final``, ``flow/top/eco_clock.tcl``) puts a
buffer of the driver's kind halfway along the wire of every register clock
pin over 55 ps at the slow corner, and routes the changed nets again::

    [INFO FLW-9070] u_sample_fifo/input_q[4]$_DFF_P_/CLK: 65.7 ps, behind clock_slew_0 at (48.63, 132.57).
    [INFO FLW-9073] hold at u_sample_fifo/input_q[4]$_DFF_P_/D: 46.6 ps

The register was already the latest of the 25 sample port registers
(216 ps at TT against a mean of 170 ps, with 156 ps allowed), and its hold
read 31.3 ps before the buffer, on the session's estimates.

The drop misses the top's 2.0% share. The worst point lies at the elbow's
east side, where ``u_survivor``, ``u_sym_ram`` and ``u_ce_ram`` sit against
the notch (x 201 to 216 um, y 178 to 227 um). At the worst alignment the
bump column nearest the notch (x = 208 um) loses every pad above the south
arm, because a 16 um pad there would cross the notch's edge, so the nearest
bumps are ``VSS`` at (158.5, 208.3), about 49 um away, and ``VDD`` at
(155.5, 258.3), about 60 um away. The drop, read in 25 um tiles from
sign-off's voltage file, rises from 7 mV to 15 mV over the last 50 um
towards the notch. The placed estimate (1.91%) had a stub of the partition
and no clock tree, and read 0.2 points low. M8 and M9 already sit at the
deck's 2 um width and 1 um spacing and M7 at its 640 nm width. Moving the
SRAMs west towards the bumps at x = 155 um, or denser M5 and M6 straps over
the elbow, would change the top's floorplan and needs its base made again,
which was not done; the miss stands in ``signoff/pending`` with its figures.
With the partition's 0.349% the whole design drops 2.47% at the workload's
power, which is 3.08% at 1.25 times that power, against the requirements'
3%.

Clock round and second sign-off
-------------------------------

``make top-final`` ran the clock round on the ECO stage's result in 63 min
at 12 threads, 44 min of it in the detailed route, which rerouted the one
changed net and ended with no violations. The flow's final report read
+11.90 ps setup at SS, against +12.07 ps before. The session's estimate put
the register's hold at 46.6 ps on ``D`` and 53.0 ps on ``SI`` after the
buffer.

``signoff run signoff/cca_top.toml --record`` on the result (62 min) gave
``SIGNOFF OPEN cca_top (not signed off): 27 passed; open: mutants, ir``
(``runs/signoff.csv``)::

    PASS  clocks       44 of 44 items passed
    slew/func/TT   28.074 ps (at most 60), u_decoder/u_viterbi/best_metric[5]$_DFFE_PP_/CLK
    setup/func/SS  0.015962 ns, u_sample_fifo/read_binary[1] to u_sample_fifo/output_word[18]/D
    hold/shift/FF  0.004492 ns, u_sample_fifo/storage[5][9] to u_sample_fifo/output_word[9]/D
    slew/func/SS   worst port_buffer_202/A 0.3116 ns (at most 0.32)
    OPEN  ir           drop/VDD: 2.118 %, drop/VSS: 2.0807 %

The buffered register is now 61.9 ps after the mean of the 25 sample port
registers at SS (282.7 ps against 220.8 ps), within the 156 ps allowed.
The two open checks are items of ``signoff/pending``: the mutation score,
as in release 1.1, and the drop above.
Layout of this result: ``cca_top_mended.png``.

Project checks and hand-off
---------------------------

``make checks`` ran on the partition's ECO result and the top's clock round
(48 min, five groups side by side), and ``make handoff`` wrote all 27 views
of both levels with their manifest in 7 min.

==================  ======  ===================================================
check               result  figures
==================  ======  ===================================================
floorplan           pass    channels 11.66 to 11.88 um; routed utilization:
                            partition 54.8%, top's region 55.8%
Vt share            pass    SLVT: partition 10.6%, top 19.0%
scan chains         fail    32 chains of 978 to 979 flops (0.10%), lockups at
                            33 changes of tree; scan wire 5.19% of the whole
                            design's wire against 4% (partition 3.93%, top
                            7.98% of its own)
shift simulation    pass    every chain of both levels' final netlists
four-state reset    pass    RTL four sequences, partition netlist two, top
                            netlist four
BIST netlist        fail    five runs pass; ``traffic``: ``mac_in_ready still
                            low after the release delay``; all six pass with
                            the bench's release check mended (see below)
flat timing         fail    setup -7.2 ps at SS in func and bist, -7.3 ps in
                            capture, on three endpoints; hold +3.2 ps at FF;
                            partition clock pins 18.1 to 53.1 ps
==================  ======  ===================================================

The flat timing misses are the three paths from ``mac_in_valid`` to
``u_mac_request/request_tag[1]``, ``[2]`` and ``[6]``::

    Startpoint: mac_in_valid (input port clocked by core_clk)
    Endpoint: u_mac_request/request_tag[6]$_DFFE_PP_
                          562.0  562.0   clock network delay (propagated)
                          470.0 1032.0 ^ input external delay
                          499.1 1442.1   clock network delay (propagated)
                                  -7.2   slack (VIOLATED)

The SDC counts the MAC ports' 470 ps from the register nearest the mean
clock arrival. Flat, that mean takes in the partitions' registers, so the
reference register's clock arrives at 562.0 ps, where sign-off of the top
alone takes one at 537.9 ps and reads +16.8 ps on the same path. No other
path across the hierarchy misses. The enable net of these paths
(``u_mac_request/place4156``, a ``BUFx3`` with 35 loads at a 138 ps slew)
has room for a larger buffer, which was not built. The miss stands in
``signoff/pending``.

The BIST netlist bench's ``traffic`` run failed at its release check::

    FAIL 4216.118 ns, core cycle 4471: mac_in_ready still low after the release delay
    tb_bist_netlist traffic: 4705 core cycles, 219 tck samples (0 unknown), 4671 core samples (0 unknown), 3834 closed, 26 requests taken, 26 responses, 28 packets

Every read was answered, so the link had reopened. The check sampled
``mac_in_ready`` once, 24 core cycles after the rising edge of ``tck`` that
leaves Update-DR. With the TAP's enable now updated at the falling edge in
Update-DR, the link reopens about ten cycles earlier than it did, and the
reads that the bench queues during BIST are taken at once, so the port was
already closed again by a pending read when it was sampled. The other runs
queue no read there. The check now takes the first cycle after the disable
in which ``mac_in_ready`` is seen high, and fails if that is later than the
same 24 cycles. ``scripts/sim_bist_netlist.sh`` with the mended bench on the
same netlists (36 min, three runs at once) passed all six runs, each
reopening the link 10 cycles after the disable's Update-DR:

=============  ======  ===========  ==========  =============  ======
run            corner  bist_cycles  status      reopen_cycles  result
=============  ======  ===========  ==========  =============  ======
pass           slow    2,694        0x00001     10             PASS
fault_segment  slow    2,694        0x00401     10             PASS
fault_top      slow    2,694        0x00009     10             PASS
traffic        slow    2,694        0x00001     10             PASS
reset          slow    2,688        0x00005     10             PASS
pass_fast      fast    2,694        0x00001     10             PASS
=============  ======  ===========  ==========  =============  ======

With the bound lowered from 24 to 8 cycles in a copy of the bench, the
``pass`` run on the same slow netlist failed as it should::

    FAIL 4861.130 ns, core cycle 5155: mac_in_ready still low after the release delay

``make checks`` itself was not run again after the bench change.

Not run or not checked
----------------------

- A release run (``signoff run --release``) and ``make signoff`` from a
  clean checkout on these layouts.
- An ECO for the three flat-timing misses, and a top made again for the
  drop.
- ``make checks`` after the netlist BIST bench's change; the bench's six
  runs ran alone.
- The drop estimates rest on a scratch placement without a clock tree and on
  a stub of the partition; the DRC of the denser M7 straps was read on one
  window of the grid's shapes, without signal wiring.
- The path from ``core_rst_n`` through the synchronizer's clear to
  ``mac_in_ready`` runs through clear arcs, which static timing does not
  follow by default, so the lead that the fall needs before *E*\ :sub:`0` is
  not measured.
