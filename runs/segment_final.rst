Routed partition of the current RTL
===================================

The partition of commit ``9b889e9`` (RTL) with the flow settings of commit
``d8e8779`` went from synthesis to GDS in one run (``make segment-gds``, 8
threads, about two and a half hours). Synthesis gave 50,979 cells. Detailed
routing took 90 minutes, most of it in the first two passes, where M3 was
crowded::

    [INFO DRT-0199]   Number of violations = 20835.
    [INFO DRT-0199]   Number of violations = 3417.
    [INFO DRT-0199]   Number of violations = 2919.
    ...
    [INFO DRT-0199]   Number of violations = 0.

The first routed run (``segment_routed.rst``) took 25 minutes with M5 straps
of 0.12 um. The wider 0.216 um M5 straps of this grid leave M5 about a third
covered, and the router then pushed more wire onto M2 and M3.

``signoff run signoff/cca_segment.toml`` judged the routed database, every
check, in 26 minutes. Every check that failed did so only because its row in
the pending list had nothing left to hold (the list was written for the
previous layout); the two real misses are ``electrical`` and ``record``.

=============  ======  =====================================================
check          result  figure or finding
=============  ======  =====================================================
slack          pass    setup +4.7 ps at SS (func, capture, bist), +761 ps in
                       shift; hold +11.8 ps at FF, +25.9 ps at SS
clocks         pass    insertion 247 ps at SS, skew 43 ps, port skew 29 ps
electrical     open    slew 327.6 ps against 320 ps at 12 pins at SS (23 at
                       FF), all loads of one BUFx6f that drives 58 gates
ir             pass    0.35% against 0.4%
power          pass    47.0 mW at the workload
drc            pass    no marker
lvs            pass    traced metal and vias to the cells' pins (the kit has
                       no LVS deck)
routing        pass    196,092 um of signal wire, no router marker
equiv, rtl     pass    compared with scan_en = 0
gatesim        pass    final and synthesized netlists, random and all-ones
                       starts
mutants        pass    90% over all modules, 95% in control logic
coverage       pass    lines 99.3%, branches 98.8%
size           pass    50,979 synthesized cells (plan 24,000, bar 72,000)
placement      pass    51,385 placed cells, utilization 58.7% after the tree
                       and repair (52.4% at the start)
record         open    ``runs/signoff.csv`` is not written yet (``--record``)
=============  ======  =====================================================

The flow's own final report agreed within a few picoseconds: setup +4.68 ps,
no hold miss, and a static drop of 0.29% VDD and 0.24% VSS in OpenROAD's
analysis.

What was not done
-----------------

The slew miss needs an ECO on the routed database (``repair_design`` and an
incremental route), which has not been written yet. The scan wire share of
this layout is 6.68% against 4% (``scan_checks.rst``), because the stitching
hook orders each stripe by height alone; a nearest-neighbour order is the
next change to ``flow/segment/scan_stitch.tcl``. ``--record`` was not given,
so ``runs/signoff.csv`` does not exist yet.

.. image:: segment_final.png
   :width: 300
