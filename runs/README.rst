Runs
====

Each run that decided something has a record beside this file. Slack is at
the slow corner in mission mode unless a record says otherwise. Before the
clock tree it rests on placement parasitics and an ideal clock, and every
figure rests on the SRAMs' typical-only Liberty, so all are estimates until a
routed run replaces them.

.. list-table::
   :header-rows: 1
   :widths: 16 12 9 10 8 9 7 11 18

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - partition, 8 taps, first RTL
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,409
     - ``corr_taps_sweep.rst``
   * - partition, 12 taps, first RTL
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,704
     - ``corr_taps_sweep.rst``
   * - partition, 16 taps, first RTL
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,908
     - ``corr_taps_sweep.rst``
   * - partition, 8 taps, committed RTL
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,619
     - ``corr_taps_sweep.rst``
   * - partition, 12 taps, committed RTL
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,773
     - ``corr_taps_sweep.rst``
   * - partition, 16 taps, committed RTL
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,987
     - ``corr_taps_sweep.rst``
   * - partition, first RTL
     - detailed placement
     - -155.0
     - -274,319
     - -7.8 (fast)
     - 0.194 (placement)
     - not run
     - 10,192
     - ``segment_place.rst``
   * - partition, first RTL
     - clock tree
     - -86.1
     - -102,100
     - 14.9
     - \-
     - not run
     - 10,699
     - ``segment_cts.rst``
   * - partition, first RTL
     - global route
     - -101.4
     - -141,840
     - 15.0
     - 0
     - not run
     - \-
     - ``segment_cts.rst``
   * - partition, resized
     - detailed placement
     - -133.0
     - -166,880
     - -8.9 (fast)
     - 0.194 (placement)
     - not run
     - 7,911
     - ``segment_resize.rst``
   * - partition, resized
     - clock tree
     - -18.1
     - -1,936
     - 12.4 (fast)
     - \-
     - not run
     - 8,304
     - ``segment_resize.rst``
   * - partition, resized
     - global route
     - -26.3
     - -5,467
     - 15.0
     - 0
     - not run
     - \-
     - ``segment_resize.rst``
   * - partition, resized
     - final (routed)
     - -8.4
     - -81
     - 8.7
     - 0
     - 0 (router)
     - 8,376
     - ``segment_routed.rst``
   * - partition, current RTL
     - global route
     - -8.7
     - -19
     - 15.0
     - 0
     - \-
     - \-
     - ``segment_final.rst``
   * - partition, current RTL
     - final (routed), sign-off
     - +4.7
     - 0
     - 11.8 (FF)
     - 0
     - 0
     - 8,326
     - ``segment_final.rst``
   * - partition ECO (dcf8581), sign-off
     - final (routed)
     - +4.3
     - 0
     - 3.2 (FF)
     - 0
     - 0
     - \-
     - ``segment_eco.rst``
   * - top, RTL before c8822ba
     - detailed placement
     - -246.4
     - -21,179
     - 40.0
     - \-
     - \-
     - \-
     - ``top_cts.rst``
   * - top, RTL before c8822ba
     - global route (BLOCK)
     - \-
     - \-
     - \-
     - 1,470
     - \-
     - \-
     - ``top_cts.rst``
   * - top, c8822ba
     - detailed placement
     - -113.0
     - -1,395
     - -0.3 (fast)
     - \-
     - \-
     - \-
     - ``top_cts.rst``
   * - top, c8822ba
     - clock tree
     - -136.5
     - -241
     - 15.0
     - \-
     - \-
     - \-
     - ``top_cts.rst``
   * - top, c8822ba
     - global route (CORE)
     - \-
     - \-
     - \-
     - 28
     - \-
     - \-
     - ``top_cts.rst``
   * - top, 6f4022a
     - clock tree
     - -124.5
     - -16,235
     - 15.2
     - \-
     - \-
     - \-
     - ``top_route.rst``
   * - top, cd008f1
     - detailed placement
     - -126.3
     - \-
     - -1.1
     - \-
     - \-
     - 67,732
     - ``top_route.rst``
   * - top, cd008f1
     - clock tree
     - -16.6
     - -19
     - 15.0
     - \-
     - \-
     - \-
     - ``top_route.rst``
   * - top, cd008f1
     - global route
     - -0.8
     - -2.1
     - 15.0
     - 0
     - \-
     - \-
     - ``top_route.rst``
   * - top, modes, flat dry run on the tree database
     - clock tree
     - -148.5
     - \-
     - -10.2 (FF)
     - \-
     - \-
     - \-
     - ``top_modes.rst``
   * - top, cd008f1, routed, sign-off
     - final (routed)
     - -28.8 (MAC outputs)
     - -120
     - -15.6 (FF)
     - 0
     - 0
     - 68,327
     - ``top_signoff.rst``
   * - top ECO (d1b79e7), sign-off timing
     - ECO (routed)
     - -485.5
     - -4,968
     - \-
     - 0
     - 0
     - \-
     - ``top_signoff.rst``
   * - top, port buffers before placement (0fa9b7b)
     - detailed placement
     - -24.6
     - -1,189
     - \-
     - \-
     - \-
     - \-
     - ``top_signoff.rst``
   * - top, port buffers before placement, second hold pass
     - global route
     - +1.3
     - 0
     - 15.0
     - 0
     - \-
     - \-
     - ``top_signoff.rst``
   * - flat timing, partition alone
     - final (routed)
     - +4.7
     - 0
     - 11.8 (FF)
     - \-
     - \-
     - \-
     - ``flat_and_xreset.rst``
   * - partition checks
     - global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``placed_checks.rst``
   * - top, new grid and tree scripts (586971f), partition pin at 1.5 fF
     - global route
     - +4.1
     - \-
     - 15.0
     - 0
     - \-
     - \-
     - ``top_grid_clock.rst``
   * - top, new scan stitching (f7574be)
     - global route
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``top_scan_wire.rst``
   * - top, cd008f1 routed, new mode constraints, sign-off timing
     - final (routed)
     - -28.8
     - \-
     - -15.6 (FF)
     - \-
     - \-
     - \-
     - ``top_constraints.rst``
   * - final netlists, reset and BIST simulations
     - final (routed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``netlist_sims.rst``
   * - partition, frozen RTL, clock pin buffer, SRAM pads (a4b647b), sign-off on the routed base
     - final (routed)
     - +8.1
     - 0
     - 12.8
     - 0
     - 0
     - 8,578
     - ``segment_rebuild.rst``
   * - partition ECO on the rebuilt base, second route in the same session
     - ECO route, stopped
     - \-
     - \-
     - \-
     - \-
     - 2,227
     - \-
     - ``segment_rebuild.rst``
   * - partition ECO on the rebuilt base (231872b, pads of df4ad22), whole sign-off run, SIGNOFF PASS
     - ECO, final (routed)
     - +6.2
     - 0
     - 1.3 (FF)
     - 0
     - 0
     - 8,602
     - ``segment_rebuild.rst``
   * - top, 55901f4 on the rebuilt partition's base views
     - global route
     - +4.5
     - 0
     - 15.0
     - 0
     - \-
     - 68,199
     - ``top_rebuild.rst``
   * - top, 55901f4 with the flow of 586971f, on the signed-off partition, whole sign-off run of the routed base
     - final (routed)
     - -4.1
     - -4.1
     - -8.9 (FF)
     - 0
     - 2 (M6 shorts)
     - 68,199
     - ``top_rebuild.rst``
   * - top ECO on the routed base (bd5717d), partition's final abstract, whole sign-off run
     - ECO, final (routed)
     - +15.9
     - 0
     - -4.2 (FF)
     - \-
     - 5 (one net over the survivor memory)
     - 68,215
     - ``top_eco.rst``
   * - top ECO second round (aab6eea) on the first round's result, whole sign-off run
     - ECO, final (routed)
     - +15.4
     - 0
     - +4.5 (FF)
     - \-
     - 0
     - 68,223
     - ``top_eco_repair.rst``
   * - partition rebuilt by make with stage keys (3569a56, 12 threads), sign-off run, SIGNOFF PASS; the same DEF as the release's
     - ECO, final (routed)
     - +6.2
     - 0
     - 1.3 (FF)
     - \-
     - 0
     - 8,602
     - ``rebuild.rst``
   * - top base rebuilt by make on the rebuilt partition's views (3569a56, 12 threads, M6 free over the SRAMs)
     - global route
     - +3.7
     - 0
     - 15.0
     - 0
     - \-
     - \-
     - ``rebuild.rst``
   * - top rebuilt by make with stage keys (bd23612, 12 threads): base and both ECO rounds, sign-off's timing, layout, deck and netlist checks
     - ECO, final (routed)
     - +20.1
     - 0
     - +5.1 (FF)
     - \-
     - 0
     - 68,222
     - ``rebuild.rst``
   * - the same top, whole sign-off run with ``--record``: SIGNOFF OPEN, mutants the one open item
     - ECO, final (routed)
     - +20.1
     - 0
     - +5.1 (FF)
     - \-
     - 0
     - 68,222
     - ``rebuild.rst``
   * - ``make signoff`` from a fresh clone of ba7b3d6, every stage current, 1 h 57 min: partition PASS, top OPEN (mutants), project checks pass but scan wire
     - ECO, final (routed)
     - +20.1
     - 0
     - +5.1 (FF)
     - \-
     - 0
     - 68,222
     - ``rebuild.rst``
   * - top base made again by make from a fresh clone (ee8fef8, 12 threads, 2 h 03 min): DEF and netlists identical to the first build's
     - base, final (routed)
     - \-
     - \-
     - \-
     - 0
     - \-
     - \-
     - ``rebuild.rst``
   * - the same top, ``signoff run --release`` alone (63 min): SIGNOFF FAIL, mutants the one failing check, 29 passed
     - ECO, final (routed)
     - +20.1
     - 0
     - +5.1 (FF)
     - \-
     - 0
     - 68,222
     - ``rebuild.rst``
   * - partition from the mended RTL (148e45e), base by make at 12 threads, 1 h 59 min
     - base, final (routed)
     - -2.67
     - -3.77
     - +10.5
     - 0
     - 0
     - 8,553
     - ``mended_rtl.rst``
   * - the same partition, ECO first round
     - ECO, first round (routed)
     - -44.96
     - -186.66
     - \-
     - \-
     - 0
     - \-
     - ``mended_rtl.rst``
   * - the same, ECO second round with a setup repair by sizing (d55593b); sign-off timing -12.2 ps at SS, hold +3.3 ps at FF
     - ECO, final (routed)
     - -12.23
     - -31.07
     - +3.3 (FF)
     - \-
     - 0
     - \-
     - ``mended_rtl.rst``
   * - the same, a third round as a stage of its own (6b6aeaf), since replaced
     - ECO, third round (routed)
     - -9.38
     - -24.02
     - \-
     - \-
     - 0
     - \-
     - ``mended_rtl.rst``
   * - partition, ECO stage of c36005f (repair run twice), by make at 12 threads, 1 h 55 min
     - sign-off, SIGNOFF PASS
     - +5.04
     - 0
     - +3.2 (FF)
     - \-
     - 0
     - 8,279
     - ``mended_rtl.rst``
   * - top on those views, base and ECO by make at 12 threads
     - ECO, second round (routed); not signed off
     - +12.07
     - 0
     - \-
     - \-
     - 0
     - 68,186
     - ``mended_rtl.rst``
   * - the same top, ``signoff run --record`` (58 min): SIGNOFF FAIL on ir (2.118%) and one clock pin's slew at TT (61.6 ps), mutants open
     - ECO, final (routed)
     - +16.0
     - 0
     - +4.9 (FF)
     - \-
     - 0
     - 68,186
     - ``mended_rtl.rst``
   * - the same top, clock round ``make top-final`` (63 min), one clock pin buffered; ``signoff run --record`` (62 min): SIGNOFF OPEN, 27 passed, ir and mutants open
     - sign-off (routed)
     - +16.0
     - 0
     - +4.5 (FF)
     - \-
     - 0
     - 68,186
     - ``mended_rtl.rst``
   * - the same top, final stage ``make top-final`` of e8335d8 (67 min), four acceptance repeaters resized and the clock pin buffered; ``signoff run --record`` (62 min): SIGNOFF OPEN, 27 passed, ir and mutants open; ``make checks``: flat timing passes (setup +5.0 ps, hold +3.2 ps at FF)
     - sign-off (routed)
     - +16.0
     - 0
     - +4.5 (FF)
     - \-
     - 0
     - 68,186
     - ``acceptance_enable.rst``

Areas include the SRAMs. The placement overflow is the placer's own figure,
the routing overflow the global router's.
