Partition rebuilt from the frozen RTL
=====================================

The partition of the frozen RTL (``3b9d8f6``) was taken from synthesis to GDS
with the flow of ``a4b647b`` in ``build/seg2`` (``make segment-gds``, 10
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
over the slew limit, which the second round is for. The stage's second round
(``eco_repair.tcl``), its report and GDS were still
running when the run was ended, so the partition has no finished ECO result
from the frozen RTL yet, and the hand-off stays on the older partition
(``segment_eco.rst``). The second round has no retry of its own.

Not done
--------

- The ECO stage, its views and a whole recorded sign-off run of the rebuilt
  partition.
- A drc run that covers the SRAM strip. Sign-off's drc on the routed base
  with another draw of windows (``--seed 7``, 36 of 169 windows, 12
  minutes) passed with no marker, but its windows, read back from the
  clipped GDS files, hold none of the widened pads, so they say nothing about
  M4.W.3 there. In the partition's whole GDS every M4 shape at an SRAM pin
  via is 216 by 120 nm (2,344 of them) and none is 96 nm tall, read with
  KLayout's Python on the merged M4 layer; this is the project's own reading,
  not sign-off's.
