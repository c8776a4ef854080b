Acceptance enable: flat timing of the MAC request
=================================================

The project's flat timing check on the mended layouts missed setup at SS on
three paths from ``mac_in_valid`` into the request register, in func, bist and
capture alike, while sign-off of the top alone passed them::

    func     slow   setup        -7.2        -14.1        3
    bist     slow   setup        -7.2        -14.1        3
    capture  slow   setup        -7.3        -14.3        3

Cause
-----

The request register's flops take their load enable from the acceptance gate
(``in_valid && ready && core_reset_n`` in ``rtl/top/mac_request.v``), which
placement split over two repeaters. One of them was a ``BUFx3`` with 35 loads::

    Fanout    Cap   Slew  Delay   Time   Description
                      562.0  562.0   clock network delay (propagated)
                      470.0 1032.0 ^ input external delay
     1   16.0   57.9   34.0 1066.1 ^ mac_in_valid (in)
     2    4.4   29.0   61.5 1127.6 ^ port_buffer_84/Y (BUFx4_ASAP7_75t_R)
     2    1.7   28.9   31.7 1159.3 ^ u_mac_request/_1086_/Y (AND3x1_ASAP7_75t_SL)
    35   30.5  138.3   57.1 1216.3 ^ u_mac_request/place4156/Y (BUFx3_ASAP7_75t_L)
     1    0.6   39.7   80.0 1296.3 v u_mac_request/_1125_/Y (NOR2x1_ASAP7_75t_R)

The SDC counts the MAC ports' 470 ps from the register nearest the mean
clock arrival. Flat, the mean takes in the partitions' registers, and the
reference register's clock arrives at 562.0 ps. The top alone has no
partition registers to count and takes one at 537.9 ps, so every MAC input
path has 24 ps less in the flat check than in the top's sign-off.

Fix
---

The top's final stage (``make top-final``, ``flow/top/eco_final.tcl``) now
sizes the repeaters in the combinational cone of ``mac_in_valid`` before it
buffers the clock pins. Every ``BUF`` cell in the cone over 50 ps of slew at
SS takes the smallest buffer of its own threshold voltage that brings it
under. The cone holds 169 cells, and four repeaters were resized::

    [INFO FLW-9074] u_mac_request/place4157: BUFx5_ASAP7_75t_L at 73.1 ps is now BUFx10_ASAP7_75t_L at 40.7 ps.
    [INFO FLW-9074] u_mac_request/place4156: BUFx3_ASAP7_75t_L at 138.4 ps is now BUFx10_ASAP7_75t_L at 47.3 ps.
    [INFO FLW-9074] u_mac_request/place4155: BUFx2_ASAP7_75t_L at 82.3 ps is now BUFx4_ASAP7_75t_L at 48.2 ps.
    [INFO FLW-9074] u_mac_request/place4154: BUFx5_ASAP7_75t_L at 80.4 ps is now BUFx10_ASAP7_75t_L at 45.5 ps.
    [INFO FLW-9075] 169 cells in the cone of mac_in_valid, 4 repeaters resized.

A trial of the edits alone, without routing, read the worst hold from
``mac_in_valid`` at FF as +26.3 ps and the worst setup of the top alone from
the port as +36.6 ps, against +16.8 ps before. The stage ran under make on
the ECO stage's result in 67 min at 12 threads. It routed seven nets again,
48 min of it in the detailed route, which ended with no violations. The
flow's final report read +15.96 ps setup at SS.

Results
-------

``signoff run signoff/cca_top.toml --record`` on the result (62 min) gave
``SIGNOFF OPEN cca_top (not signed off): 27 passed; open: mutants, ir``, as
on the layout before::

    setup/func/SS  0.015962 ns (at least 0), u_sample_fifo/read_binary[1]$_SDFFE_PP0P_/QN to u_sample_fifo/output_word[18]$_DFFE_PP_/D
    hold/shift/FF  0.004531 ns (at least 0), u_sample_fifo/storage[5][9]$_DFFE_PP_/QN to u_sample_fifo/output_word[9]$_DFFE_PP_/D
    slew/func/TT   28.074 ps (at most 60), u_decoder/u_viterbi/best_metric[5]$_DFFE_PP_/CLK; 0 of 6112 pins over
    slew/func/SS   0 pins over; worst port_buffer_202/A 0.3116 ns (at most 0.32)
    fail drop/VDD: 2.118 % (at most 2), 14.8 mV at u_survivor_u_macro_clock_buffer (204.93, 224.91)
    fail drop/VSS: 2.0807 % (at most 2), 14.6 mV at u_survivor_u_macro_clock_buffer (204.93, 224.64)

===========================================  ===================  ===================
figure                                       before               after
===========================================  ===================  ===================
flat setup, SS, func / bist / capture        -7.2 / -7.2 / -7.3   +5.0 / +5.0 / +5.0
flat setup from ``mac_in_valid``, SS, func   -7.2 ps              +16.8 ps
worst flat path from ``mac_in_valid``        ``request_tag[6]``   ``request_data[8]``
``place4156``                                BUFx3, 138.3 ps      BUFx10, 47.3 ps
top sign-off setup at SS                     +16.0 ps             +16.0 ps
top sign-off hold at FF                      +4.5 ps              +4.5 ps
top sign-off drop, ``VDD`` / ``VSS``         2.118% / 2.081%      2.118% / 2.081%
===========================================  ===================  ===================

The worst flat path from ``mac_in_valid`` comes from a trial of the func SS
session with extra reports. ``make handoff`` wrote all 27 views from the
result in 7 min. Layout of this result: ``cca_top_final.png``.

``make checks`` ran the project's own checks on the partition's ECO result
and this result (52 min, five groups side by side), the first run of them
since the netlist BIST bench's release check changed. Every check but scan
wire passes::

    project checks: 3133 s in five groups side by side
    project checks: 1 failed: scan_top

==================  ======  ===================================================
check               result  figures
==================  ======  ===================================================
floorplan           pass    routed utilization of the top's region 55.8%
Vt share            pass    SLVT: partition 10.6%, top 19.0%
scan chains         fail    32 chains of 978 to 979 flops (0.10%), lockups at
                            33 changes of tree; scan wire 5.19% of the whole
                            design's wire against 4% (partition 3.93%, top
                            7.98% of its own)
shift simulation    pass    every chain of both levels' final netlists, 2,969
                            cycles
four-state reset    pass    RTL four sequences, partition netlist two, top
                            netlist four
BIST netlist        pass    six runs, 2,694 cycles (2,688 in ``reset``), the
                            link reopening 10 cycles after the disable in each
flat timing         pass    setup +5.0 ps at SS in func, capture and bist,
                            +434.3 ps in shift; hold +3.2 ps at FF in every
                            mode; partition clock pins 18.1 to 53.1 ps
==================  ======  ===================================================

The worst flat setup path now lies inside the partitions (the HB4
multiplier, +5.0 ps, as in the partition's own sign-off), and the worst flat
hold is the partition's own +3.2 ps at FF.

The stage ran once more at ``854da0b``, after its comment and a log line of its
hold report changed (``FLW-9076`` now gives the worst hold from the port,
+26.3 ps at FF). Its netlist, DEF and SDC came out byte-identical and its
SPEF identical but for the date line, so sign-off, the checks and the
hand-off above were not run again on it.

Not run or not checked
----------------------

- A release run (``signoff run --release``) and ``make signoff`` from a
  clean checkout on this layout.
- The drop, which this round does not change, and the top's mutation score.
