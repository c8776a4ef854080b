First placement of the partition
================================

The partition was taken from the committed RTL (SHA-1 ``2d6cea92`` of
``rtl/segment/*.v`` and ``rtl/common/*.v``, ``CORR_TAPS`` = 8) through
synthesis, floorplan, global and detailed placement with ``make segment-place``
(``NUM_CORES=8``). Each stage left its database in
``build/segment/results/asap7/cca_segment/base``.

Die size
--------

Synthesis gave 66,376 standard cells of 8,226 um2 and the four SRAMs of
1,182 um2. The scan swap replaces 7,740 ``DFFHQNx1`` (0.2916 um2) by
``SDFHx1`` (0.3645 um2), which brings the cells to 8,790 um2. At 52% of the
core less the SRAMs the core needs 8,790 / 0.52 + 1,182 = 18,086 um2. It was
made 134.784 by 133.92 um (18,050 um2), a whole number of 0.432 um columns and
of 2.16 um row pairs, inside a die of 139.104 by 138.24 um. The plan's first
estimate of 80 by 90 um assumed 24,000 cells.

The committed front end later came out 22% smaller, and the die was sized
again (``segment_resize.rst``).

The floorplan check reads 54.6% for the placed cells (taps and placement
buffers included) over the rows, which the macro halos make smaller than the
core.

========================  ==========================
figure                    value
========================  ==========================
cells after placement     68,360 (taps aside)
cell area                 9,010 um2
scan flops                7,740 in 8 chains of 967 and 968
SLVT                      7.3% of cells
placement overflow        0.194 at the end of global placement
========================  ==========================

Stage times on 8 threads: synthesis 3.5 min, floorplan 2 min, global
placement 6.1 min, resizing 2.5 min, detailed placement 2.2 min.

Timing at placement
-------------------

Read by ``scripts/report_timing.tcl`` with ``constraints/segment/func.sdc``:
placement parasitics, ideal clock, scan flops, 5% derates (10% on the SRAMs),
30 ps setup uncertainty.

::

    corner slow: setup WNS -155.0 ps, TNS -274319 ps, hold WNS -4.9 ps, hold TNS -5 ps
    corner fast: setup WNS 64.0 ps, TNS 0 ps, hold WNS -7.8 ps, hold TNS -23 ps

3,505 endpoints fail at the slow corner. 3,159 of them start at ``rst_n``,
which reaches the synchronous reset of every flop directly from the port. The
port has 347 ps inside the partition after its 60% budget, and the path
through an inverter, the OR that joins the BIST hold, four buffers and the
flop's reset gate takes 465 ps. Every other input meets its budget with 46 ps
to spare, and every output with 59 ps.

The 354 failing endpoints between registers, worst first:

.. list-table::
   :header-rows: 1
   :widths: 70 10 20

   * - start unit and end unit
     - count
     - worst (ps)
   * - ``u_frontend.u_hb2`` to itself, ``sum_codes`` to ``sum_minus_q`` through 28 levels
     - 34
     - -119.7
   * - ``u_frontend.u_hb4`` to itself, ``pair_sum_q`` into ``u_multiply_q.middle_product`` at a fanout of 42
     - 65
     - -109.7
   * - ``u_metric.u_macro/rd_out`` to ``u_backend.u_metric.sum_reg``, SRAM read data straight into an adder
     - 5
     - -109.7
   * - ``u_backend.u_metric.sub_hold`` to ``u_backend.u_detector.window_all``
     - 22
     - -107.2
   * - ``u_frontend.u_hb3`` to itself, ``odd`` into the multiplier's ``low_product``
     - 56
     - -104.4
   * - ``u_frontend.u_hb2.out_valid`` into the HB3 multiplier
     - 10
     - -98.2
   * - ``u_frontend.u_hb1.out_valid`` into the HB2 multiplier
     - 34
     - -93.1
   * - ``u_frontend.u_hb1`` to itself, into its multiplier
     - 32
     - -86.1
   * - ``u_frontend.u_nco_mixer`` to itself, ``sample_q`` to ``qs_high``
     - 30
     - -67.1

Before the false path to ``scan_out`` went into the test-mode constraints, the
eight lockup latches gave the worst slack (-314 ps): a latch passes its bit
half a period after the last flop, so ``scan_out`` cannot meet a mission-mode
budget. It is read only in shift, where the period is 10 ns.

Picture
-------

.. image:: segment_place.png

The SRAMs sit on the east edge (metric store, then history above it) and on
the south edge (the two HB4 banks with the engine's gap between them). Pins
are on the north edge.

The placer laid the data flow out as the floorplan intends. The centres of
each unit's flops (um from the die corner):

==========================  =====  =====  =====
unit                        flops      x      y
==========================  =====  =====  =====
``u_frontend.u_nco_mixer``    273   56.6  123.0
``u_frontend.u_hb1``          603   27.2  112.5
``u_frontend.u_hb2``          659   30.0   83.9
``u_frontend.u_hb3``          995   25.8   41.8
``u_frontend.u_hb4``        2,171   64.4   33.1
``u_backend.u_correlator``    941   91.6   68.1
``u_backend.u_metric``        349  113.6   61.7
``u_backend.u_history``       286  125.6   80.8
``u_backend.u_detector``      765  107.3  109.6
``u_backend.u_events``         91  110.8  127.4
==========================  =====  =====  =====

The samples enter at the west end of the north edge, run down the west side
through the halfband stages, reach the HB4 engine beside its banks, and come
back up the east side past the correlator and the metric store to the event
pins in the north-east.

Not checked
-----------

No clock tree was built and nothing was routed, so hold, routing overflow and
DRC are not known. The figures above are estimates that rest on the SRAMs'
typical-only Liberty.
