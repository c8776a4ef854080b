Partition rebuilt from the frozen RTL
=====================================

The partition of the frozen RTL (``3b9d8f6``) was taken from synthesis to GDS
with the flow of ``a4b647b`` in a work folder of its own (``make segment-gds``, 10
threads, about three hours on a machine shared with the top's runs). Three
changes came with it, each from a finding on the routed top:

- ``core_clk`` is buffered at its pin by a BUFx12f placed under the pin after
  the tree is built. The old pin carried about 200 um of wire to two BUFx24
  root buffers, 18.4 fF in the partition's Liberty, and the top's tree reached
  the four pins with 402, 411, 42 and 239 ps of transition at SS. The new
  views give the pin 2.5 fF at SS and 3.0 fF at FF.
- Every mode's constraints take 10 to 60 ps of transition at ``core_clk``,
  and hold is repaired with 20 ps of margin instead of 15.
- The grid's M4 pads of the M4-to-M5 vias on the SRAM power pins are widened
  from 96 to 120 nm after the grid is built (``flow/common/sram_pads.tcl``),
  since an M4 shape 96 nm tall breaks M4.W.3 where the SRAM has no layout::

      [INFO FLW-0921] 2344 SRAM pin pads widened to 120 nm on M4.

The first tree stage stopped in the new clock port step: ``insert_buffer``
refused to run on the placed database with estimated parasitics
(``[ERROR EST-0104] inconsistent parasitics state``). The buffer is now made
with OpenDB calls (instance, new net, loads moved) and legalized with the
repair's detailed placement.

Results
-------

The routed base is drawn in ``segment_rebuild.png`` (``scripts/layout_picture.py``).

The flow's own figures, at the slow corner for setup and both corners for
hold, on its own parasitics (estimates, typical-only SRAM views):

====================  =============  =============  ==================
stage                 setup WNS      hold WNS       other
====================  =============  =============  ==================
tree, after repair    +0.1 ps        +20.0 ps       4,728 hold buffers
global route          -3.3 ps        +20.0 ps       0 overflow,
                      (TNS -17 ps)                  281,401 um
detailed route        \-             \-             0 violations after
                                                    7 passes, 96 min
final (extracted)     +9.0 ps        +12.8 ps       8 pins over the
                                                    slew limit, 60%
                                                    utilization
====================  =============  =============  ==================

The tree's hold repair inserted 4,728 buffers against 1,193 to 2,117 on the
earlier builds at 15 ps of margin. Most sit on scan inputs, whose shift paths
hold with little data delay, so the extra 5 ps of margin caught several
thousand of them. Area grew 4.2% in that step.

Sign-off on the routed base
---------------------------

Sign-off judged the routed base (not the hand-off, which the ECO writes) with
a configuration that differs from ``signoff/cca_segment.toml`` only in its
``[files]`` (``--only slack,clocks,electrical,ir,lvs``, 4 cores, 15 minutes)::

    PASS  lvs          7 of 7 items passed, 143 s
    FAIL  electrical   21 of 25 items passed, 508 s
    PASS  slack        72 of 72 items passed, 510 s
    PASS  ir           2 of 2 items passed, 713 s
    PASS  clocks       20 of 20 items passed, 878 s
    figures: period_ns=0.943 setup_slack_ns=0.00811 hold_slack_ns=0.012801

==================  =======================  ==========================
figure              ECO result before the    rebuilt base
                    freeze (segment_eco)
==================  =======================  ==========================
setup WNS           +4.3 ps                  +8.1 ps
hold WNS            +3.2 ps (FF)             +12.8 ps
static IR drop      0.35%                    0.24% VDD, 0.22% VSS
clock slew          \-                       49.7 ps (at most 60)
port skew           \-                       7.3 ps (at most 47.2)
slew                met                      8 pins at 321.1 ps at FF
                                             (at most 320)
==================  =======================  ==========================

The 8 slew pins are the ones that the ECO stage fixes by splitting the
driver's loads.

The ECO stage failed
--------------------

The ECO on the routed base (``make segment-eco``) re-stitched the chains and
fixed the slew on 8 pins, which left 6,104 routed nets changed::

    [INFO FLW-0923] Scan branches estimated at 5985 um, 10743 um in the old order.
    [INFO FLW-0924] place5296 drives 102 pins: 51 of them moved to slew_split_0.
    [INFO FLW-0925] 188 hold buffers on scan inputs.
    [INFO FLW-0926] 6104 routed nets changed.

Its detailed route stopped on three scan-enable pins without an access point::

    [ERROR DRT-1231] Pin u_frontend.u_hb1.accumulator_q\[18\]$_SDFFE_PP0P_/SE does not have access point

The stage's retry matched a pattern that the router never prints, so it
cleared nothing and stopped. With the pins read from the router's own output
(``eco_steps.tcl``), the retry cleared the three nets and routed again in the
same session, but that second route ended after 64 passes at 2,227 violations
(973 shorts, 861 end-of-line keep-outs, 267 spacing), spread over the whole
partition. A second ``detailed_route`` in the session that aborted the first
does not converge. The stage now clears the nets at the named pins, saves the
unrouted database and stops, and make routes it in a new session
(``flow/segment/eco_route.tcl``). There the route converged in seven passes::

    [INFO DRT-0199]   Number of violations = 8340.
    [INFO DRT-0199]   Number of violations = 484.
    [INFO DRT-0199]   Number of violations = 282.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    after: 0 pins over the slew limit (unchanged nets on the base's parasitics)

The flow's report on that round's extraction reads setup +6.2 ps and 17 pins
over the slew limit, which the second round is for.

The ECO stage completed
-----------------------

The second round (``eco_repair.tcl``) found the 17 pins on one net and put
the lockup latch's scan input behind a buffer beside its driver::

    before: 17 pins over the slew limit
    [INFO FLW-0927] scan_lockup_6/D moved behind scan_slew_0 beside u_backend.u_correlator.u_magnitude.smaller_reg\[8\]$_DFF_P_.

Its route stopped on DRT-1231 as the first round's had, at one scan-enable
pin, so make now gives the second round the same new-session route as the
first. That route reached 0 violations in six passes (91, 13, 12, 3, 3, 0),
and the stage's last step redrew the SRAM pin pads (``sram_pads.rst``). The
flow's report on the final extraction reads setup +6.2 ps, hold +0.7 ps and
no slew or capacitance violation. The views were written from this result,
one corner a session, and the LEF differs from the base's only in the
obstruction rectangles under the blanket edge.

A whole sign-off run of ``signoff/cca_segment.toml`` with ``--record`` on
this result (3 cores, 63 minutes, next to the top's detailed route) gives
SIGNOFF PASS::

    PASS  electrical   25 of 25 items passed, 1945 s
    PASS  slack        72 of 72 items passed, 1949 s
    PASS  ir           2 of 2 items passed, 2397 s
    PASS  clocks       20 of 20 items passed, 3344 s
    PASS  drc          4 of 4 items passed, 3406 s
    PASS  mutants      2 of 2 items passed, 3752 s
    figures: ... setup_slack_ns=0.006154 hold_slack_ns=0.001339 ...
    SIGNOFF PASS cca_segment: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================  ====================  ====================  ====================
figure              routed base           ECO result, flow      ECO result, sign-off
==================  ====================  ====================  ====================
setup WNS (SS)      +8.1 ps               +6.2 ps               +6.2 ps
hold WNS            +12.8 ps              +0.7 ps               +1.3 ps (FF)
slew                8 pins at 321.1 ps    0 pins over           worst 278.1 ps
static IR drop      0.24% VDD             0.29%                 0.35% VDD, 0.22% VSS
clock slew, skew    49.7 ps, 7.3 ps       \-                    49.7 ps, 7.1 ps
drc                 \-                    \-                    0, and the own M4
                                                                height rule 0
mutants             \-                    \-                    27 of 30, control
                                                                19 of 20
==================  ====================  ====================  ====================

The hold margin of 20 ps that the tree step repaired to is mostly spent by the
ECO's re-stitched chains. The worst hold path is a scan link (``QN`` to
``SI``) in the detector at the fast corner, 1.3 ps in shift, capture, bist
and func alike, because the flow times shift paths in every mode. The drop
rose from 0.24% on the base to 0.35% at ``u_hb4_bank1`` against a budget of
0.4%; the cause of the rise was not traced. The project's own checks on this
result: SLVT 9.1%, the chains pass their order, balance and lockup checks
with scan-only wire at 3.86% of the partition's signal wire, and the
four-state reset check on the netlist passes both sequences with no unknown
subchannel data.

Not done
--------

- The top's scan shift simulation, flat timing and BIST through the TAP on
  this partition wait for the top built on it (``top_rebuild.rst``).
