ECO on the routed partition: slew fix and scan re-stitch
=======================================================

The routed partition of ``segment_final.rst`` passed every sign-off check
but one slew limit, and the project's scan wire check read 6.68% against
4% (``scan_checks.rst``). Both are mended by one scripted stage on the
routed database, ``make segment-eco``, in two rounds. ``flow/segment/eco.tcl``
runs on ``base/6_final.odb`` and ``flow/segment/eco_repair.tcl`` on the first
round's result. Each writes ``6_1_fill.odb`` of the flow variant ``eco``, and
the flow's own final report and GDS steps then give
``results/asap7/cca_segment/eco/6_final.*``. The base flow, including
``flow/segment/scan_stitch.tcl``, is unchanged. The picture of the result is
``segment_eco.png``.

Cause
-----

The slew miss was on ``net5324``, driven by ``place5326`` (``BUFx6f``),
whose 57 loads (54 ``AOI21x1`` and three other gates) spread over about
20 um. The pins at the far end saw 327.6 ps at SS and 338.4 ps at FF
against the Liberty limit of 320 ps.

The scan wire came from the order inside each chain. The stitching hook
sorts each half-stripe by height alone, so consecutive flops can lie
anywhere across about 7.5 um, and every link adds a branch to the previous
flop's ``QN`` net. Hold repair in placement had also put 1,560 buffers in
front of scan inputs for that order, and their nets (1.76% of the signal
wire) counted as scan-only wire.

Fix
---

The stage reads the base database with its SDC and its SPEF at each corner,
removes the fillers and opens an incremental global route. Then:

1. Every chain is traced from its ``scan_in`` port. Buffers whose only load
   is a scan input are removed, except those behind ``scan_in``, which give
   the port its hold.
2. Each chain is ordered again from its ``scan_in`` net to its lockup latch,
   with the same flops and the same latch. The cost of a link is the
   distance from the next flop's ``SI`` to the previous flop's ``QN`` net,
   taken as the boxes between that net's median point and each of its pins,
   which is about the wire that the new branch adds to the net's Steiner
   tree. A nearest-neighbour order is improved by two-opt and or-opt passes.
3. A driver with pins over the slew limit (``place5326``) gets a twin on the
   same input net, which takes the loads beyond the median on the longer
   axis of the loads.
4. Scan inputs whose hold slack is under 3 ps, on the base's parasitics for
   unchanged nets, get a ``BUFx2_ASAP7_75t_R`` in front.
5. The new cells are legalized with every other cell locked, the wires of
   every net whose pins changed are destroyed, and the global and detailed
   routers finish the nets. Fillers go back and the supplies are connected.

Round one, on ``base/6_final.odb``, took 85 minutes on 4 threads, 70 of them
in the detailed router::

    [INFO FLW-0921] 1537 repeaters on scan inputs removed.
    [INFO FLW-0923] Scan branches estimated at 6228 um, 10872 um in the old order.
    [INFO FLW-0924] place5326 drives 57 pins: 28 of them moved to slew_split_0.
    [INFO FLW-0925] 166 hold buffers on scan inputs.
    [INFO FLW-0926] 5561 routed nets changed.
    [INFO DRT-0199]   Number of violations = 8412.
    [INFO DRT-0199]   Number of violations = 439.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The 167 new cells moved 1.1 um at most in legalization. Sign-off of that
result passed every check but one slew limit, now on another net::

    fail slew/func/SS: 16 pins over; worst scan_lockup_6/D 0.4134 ns (at
      most 0.32), _57289_/C 0.4008 ns (at most 0.32)

All 16 pins hang on the ``QN`` net of
``u_frontend.u_hb4.u_multiply_i.middle_product[21]`` (``SDFHx1``), the last
flop of chain 6. The order is held at the lockup latch but nothing steers
the last flop towards it, so that link crossed most of the stripe and the
flop's own functional loads saw the slew of the long wire. The second round,
``flow/segment/eco_repair.tcl``, reads the first round's result with its own
extraction and puts every scan input on a net over the slew limit behind a
``BUFx4f`` beside the net's driver. It found this one pin::

    before: 16 pins over the slew limit
    [INFO FLW-0927] scan_lockup_6/D moved behind scan_slew_0 beside
      u_frontend.u_hb4.u_multiply_i.middle_product\[21\]$_DFF_P_.

Its detailed route took 45 minutes, almost all of it in the router's first
two passes over the whole block, and ended with no marker (41 after the
first pass). The flow's final report of the result reads +4.30 ps of setup
and no hold miss.

Results
-------

Sign-off (``signoff run`` with ``[files]`` on the ``eco`` result, every
check, 4 threads for the flow steps) and the project's scan scripts, as
``scripts/project_checks.sh`` runs them on the partition:

=========================  ===========================  ===========================
figure                     base                         ECO
=========================  ===========================  ===========================
max slew (limit 320 ps)    327.6 ps at SS on 12 pins,   310.3 ps at SS, 259.8 ps at
                           338.4 ps at FF on 23 pins    FF, no pin over
setup slack, SS            +4.7 ps                      +4.3 ps
hold slack, FF             +11.8 ps                     +3.2 ps (a scan input)
hold slack, SS             +25.9 ps                     +10.7 ps
clock insertion, skew      247 ps, 43 ps                247 ps, 41 ps
IR drop                    0.35%                        0.35%
power                      47.0 mW                      46.9 mW
routed wire                196,092 um                   191,114 um
DRC, router markers        0, 0                         0, 0
placed cells               51,385                       50,016
scan wire share            6.68%                        3.99%
scan-only nets             3,285 um (1,592 nets)        1,077 um (222 nets)
scan branches              9,156 um                     6,166 um
buffers on scan inputs     1,560                        23 behind ``scan_in``, 166
                                                        for hold, 1 for slew
chains, balance            8, 791 to 792 flops          8, 791 to 792 flops
shift simulation           8 chains pass                8 chains, 1,616 bits each,
                                                        none wrong
=========================  ===========================  ===========================

Every other sign-off check passes as on the base (equivalence with
``scan_en`` at 0, gate-level benches, LVS, crossings, clocks, constraints,
mutants, coverage), 27 in all. The verdict is ``SIGNOFF FAIL`` only because
of the pending row below. The worst slew is now at ``scan_lockup_4/D``,
another chain end, 9.7 ps under the limit.

The scan wire figure of the result::

    PASS wire_length: scan-only nets 1077 um (222 nets) and scan branches of
    shared nets 6166 um (6330 nets) of 181354 um of signal wire, 3.99% (limit
    4%); scan-only nets alone 0.59%; clock wire 10213 um aside

The branches came out at 6,166 um against the 6,228 um that the ordering
estimated, so the box estimate holds on the routed wire. The margin under
4% is about 11 um of wire.

Views
-----

The partition's views were written from the result one corner a session, as
``make views`` does, into a folder of their own, and compared with the
views of the base that the top uses now. The slow and fast Liberty differ
only in the scan ports' arcs. The ``core_clk`` insertion is unchanged.

==========================  ===============  ===============  ===============  ===============
arc                         slow, base       slow, ECO        fast, base       fast, ECO
==========================  ===============  ===============  ===============  ===============
``scan_in`` hold, rise      83.6 to 106.6    80.8 to 113.3    85.9 to 98.9     84.6 to 101.0
``scan_in`` hold, fall      90.2 to 127.7    89.4 to 132.1    93.1 to 107.4    91.8 to 109.0
``scan_in`` setup, rise     -75.5 to -53.1   -81.8 to -50.4   -80.3 to -68.4   -82.8 to -67.1
``scan_in`` setup, fall     -84.2 to -47.0   -90.4 to -46.3   -81.5 to -67.8   -83.0 to -66.5
``scan_out`` clock to Q,    330.1 to 427.7   329.8 to 425.1   202.4 to 254.1   202.1 to 252.5
rise at 5.76 fF
``scan_out`` clock to Q,    343.7 to 430.2   343.4 to 427.9   209.7 to 263.0   209.5 to 261.3
fall at 5.76 fF
``core_clk`` insertion,     200.7 / 243.7    201.1 / 243.6    131.6 / 169.0    131.5 / 168.9
rise, min / max
``core_clk`` insertion,     218.7 / 266.4    218.6 / 266.2    136.7 / 176.8    136.5 / 176.7
fall, min / max
==========================  ===============  ===============  ===============  ===============

Values are in ps, over the eight ports of each group. The hold requirement at
``scan_in`` moves by -2.8 to +6.7 ps, most on ``scan_in[7]`` (+4.4 ps fall,
+6.7 ps rise at SS), because each chain now starts at another flop. The
``scan_out`` arcs are up to 13.4 ps faster at SS (``scan_out[2]``) and 8.1 ps
at FF. The latches and their output nets were not edited, and the cause of
that change was not traced. The
top's tree and its shift hold were built on the base views, so the top must
be timed again on these before its views are replaced.

Failed and unchecked
--------------------

- Sign-off's ``electrical`` check reports a failure only because the pending
  row ``cca_segment:electrical`` now holds nothing. No pin is over a slew,
  capacitance or fanout limit in any mode or corner. The row must be
  removed. ``record`` stays open, since ``--record`` was not given.
- The first round left chain 6 ending on a long link, because the order
  holds the lockup latch at the end but does not steer the last flop towards
  it. The second round mends the one net that this put over the slew limit.
  An order that ends beside the latch would make the second round, and its
  45 minutes of routing, unnecessary. It was not written.
- The scan wire share passes by about 11 um of wire. Any later edit to the
  scan links or a reroute of the block can take it over 4%.
- Hold on the new scan links was repaired to 3 ps in the ECO session, on the
  base's parasitics with the changed nets unannotated. Sign-off reads +3.2 ps at
  FF, against +11.8 ps on the base. Flat timing
  (``scripts/flat_timing.sh``, which reads the base results) was not run on
  the ECO result.
- The top has not been timed on the new partition views, and the views that
  the top reads were not replaced.
- A failing case of the stage's own guards was run. A copy of the base with
  the scan input of ``u_frontend.u_hb2.odd_q[6]`` disconnected
  (``tests/cases/scan/break_chain.tcl``, ``FAULT=si``) stops the first round
  in its chain trace::

      [ERROR FLW-0920] _02314_ reaches 0 scan inputs.

  The router marker test of ``make segment-eco`` fails (exit 1) on the base
  run's intermediate router report, which holds markers, and on a missing
  report.


The stage is in commits ``890a03d`` (first round) and ``3cd5b38`` (second
round and the ``segment-eco`` target).

Recorded run
------------

A whole ``signoff run signoff/cca_segment.toml --record`` on this result,
from the RTL of commit ``cda59a4`` (before the partition's outputs were
driven straight from registers), wrote ``runs/signoff.csv``. Every check
passed but ``record`` itself, which failed only because the pending row for
the missing record was still in place; that row is now removed. The lock
check was not applicable in that run, because it ran from a second checkout
that has no locked limits beside it; it passes in the main checkout::

    PASS  slack        72 of 72 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    figures: ... setup_slack_ns=0.004296 hold_slack_ns=0.003232 timed_endpoints=51964 ...
