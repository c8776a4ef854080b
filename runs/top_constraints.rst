Top constraints against sign-off
================================

The whole sign-off run of the routed top (*Top sign-off*) failed two checks
of the mode constraints. The exceptions check found that the setup false path
into the partitions' ``scan_in`` matched no path in func, capture and bist.
The constrained check found 16 untimed boundary registers and three scan
links between the sample and core trees with no bound. The func, capture,
bist and shift constraints were changed, and the three constraint checks
were run again on the same routed base database with the partition views it
was judged with::

    signoff run signoff/cca_top.toml -j 2 --only exceptions,constrained,sdc

The run took 38 minutes on two cores.

False path that matched nothing
-------------------------------

Sign-off times each partition through its Liberty view, in which
``scan_in[i]`` is an input with setup and hold checks against the
partition's ``core_clk``. A path from a lockup latch therefore ends at that
pin. The exception had been written for the flat netlist (*Top mode
constraints and boundary hold*, Shift-only paths), where the pin lies inside
the path, and named it with ``-through``.

The exceptions check asks which paths an exception covers with a path search
that uses the exception's own ``-from``, ``-through`` and ``-to``, before any
false path is applied. The same searches in an OpenROAD session on the same
database, with no false path read, found:

=================================================================  ==========
search                                                             endpoints
=================================================================  ==========
``-from {core_clk sample_clk} -through u_segment*/scan_in*``       0
``-through u_segment*/scan_in*``                                   32
``-from {core_clk sample_clk} -to u_segment*/scan_in*``            32
``-from core_clk -to`` the ``D`` pin of a boundary register        1
``-from core_clk -through`` the same ``D`` pin                     0
=================================================================  ==========

A search from a clock finds nothing through the pin that ends the path, on
a partition pin and on a plain flop alike. The timer itself still applied the
exception, which is how the sample lockup latches' links into partition 3
lost their bound (below). The false path now names the pins with ``-to`` and
starts from ``core_clk`` alone, so that it covers the 30 links from the core
lockup latches and nothing else.

This false path lies within one clock, and sign-off says so::

    note: not proved here, and so in need of the project's proof or assertion: the multicycle
    paths, or false paths inside one clock, at constraints/top/bist.sdc:123,
    constraints/top/capture.sdc:114, constraints/top/func.sdc:123

The proof is the chain check's ``scan_only_links`` item, which the comment
above the exception cites. On the routed top it passes::

    PASS scan_only_links: 65 links from a scan input or lockup latch, or into a partition, 0 with a functional load

Constant partition outputs
--------------------------

The partition view gives no arc to six outputs, which the partition ties low
and which its own structure check lists as its only constant outputs:
``cfg_rdata[27]``, ``[29]`` and ``[31]`` (read data above every partition
register) and ``evt_data[40]``, ``[41]`` and ``[47]`` (the reserved bits and
the top bit of the event kind). The routed top registers four of them in each
of its four boundary blocks, since nothing reads ``evt_data[41:40]`` past the
boundary, which gives the 16 untimed registers. Every mode now holds the 24
leaf pins of the four partition instances at 0 by ``set_case_analysis``.
Sign-off accepts it, and the registers behind them then hold a constant. The
other cure, a top that no longer registers these bits, is an RTL change and
was not made.

Scan links between the trees
----------------------------

Four scan links cross between ``sample_clk`` and ``core_clk`` in the mission
modes. Their setup at SS in func, from sign-off's timing sessions of the
whole run and of this one:

===========================================================  ============  =================
link                                                         before (ps)   after (ps)
===========================================================  ============  =================
``scan_lockup_30_tree`` to ``u_sample_fifo`` ``input_q[4]``  +774.2 (943)  unchanged
``scan_lockup_30_segment`` to ``u_segment3/scan_in[6]``      cut           +801.9 (943)
``scan_lockup_31_segment`` to ``u_segment3/scan_in[7]``      cut           +860.7 (943)
``scan_in[31]`` to ``u_sample_fifo`` ``storage[7][12]``      cut           +8,773.3 (10,000)
===========================================================  ============  =================

The bound of each link is in parentheses, and every link ends at a scan
input (``SI``) on the top's side.

The sample lockup latches lost the sample FIFO's crossing bound to the false
path above, which was written from both clocks. From ``core_clk`` alone it
leaves them the crossing bound of one core period, which they meet by 800 ps.

``scan_in[31]`` was cut by a setup false path of its own. Against one core
period it misses, because its input delay counts from the core tree's mean
arrival while the bound counts from the ideal edge (session on the same
database and sign-off's SS extraction, without that false path)::

    Fanout     Cap    Slew   Delay    Time   Description
                     16.77    0.38  629.95 ^ u_report_queue/lsig_word[31]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                            377.20 1007.15 ^ input external delay
         1   24.29   86.79   60.83 1067.99 ^ scan_in[31] (in)
         1   17.75   87.39   98.28 1166.26 ^ port_buffer_203/Y (BUFx4_ASAP7_75t_R)
                    116.62   27.79 1194.06 ^ u_sample_fifo/storage[7][12]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                            943.00  943.00   max_delay
                                   -283.73   slack (VIOLATED)

The link carries data only in shift, where it is timed at 10 ns, so the
shift period is now its bound (``set_max_delay 10000 -ignore_clock_latency``
from ``scan_in*`` to ``sample_clk``). Hold on all four links stays under the
hold false paths between the two clocks and is timed in shift.

Results
-------

===========================================  =================  ==================
item on the routed base                      before             after
===========================================  =================  ==================
exceptions: match no path                    3 of 55            0 of 59
exceptions: reasons and blanket              pass               pass
constrained: endpoints in each mode          16 unconstrained   0
constrained: crossings in the mission modes  3 links unbounded  every path bounded
sdc                                          40 of 40           40 of 40
===========================================  =================  ==================

Each check now fails on one item alone, the pending row that used to cover
it::

    FAIL  exceptions   3 of 4 items passed, 2308 s
            fail pending/*: nothing fails under the pending row cca_top:exceptions: remove the row
    FAIL  constrained  33 of 34 items passed, 2308 s
            fail pending/*: nothing fails under the pending row cca_top:constrained: remove the row
    PASS  sdc          40 of 40 items passed, 2309 s

Each mission mode now times three more endpoints, the links above, all met.
The slack check, run alone afterwards on one core (33 minutes), stays open
under its pending row with the figures of the whole run, and the same
endpoints fail in every mode and corner::

    OPEN  slack        85 of 96 items passed, 1956 s
            fail output_setup/func/SS: -0.02883 ns (at least 0), u_busy_timers/busy_bitmap[10]$_SDFF_PN1_/QN to mac_busy[10]; 9 of 84 endpoints miss
            fail hold/func/FF: -0.007728 ns (at least 0), scan_in[14] to u_report_queue/storage[1][27]$_DFFE_PP_/SI; 17 of 12384 endpoints miss
            fail hold/shift/FF: -0.015625 ns (at least 0), u_sample_fifo/storage[2][6]$_DFFE_PP_/QN to u_sample_fifo/output_word[6]$_DFFE_PP_/D; 41 of 12490 endpoints miss

The early run on the synthesized top, as CI makes it but with the routed
partition's views, was repeated. The figures before are those of *Top mode
constraints and boundary hold*, Early sign-off:

=====================================  ==========  ==========
figure                                 before      after
=====================================  ==========  ==========
exceptions matching no path            9 of 55     9 of 59
unconstrained endpoints                24          0
=====================================  ==========  ==========

The nine exceptions are those that only a stitched netlist can match, as
before. The constrained check fails on its pending row alone, which now
covers nothing::

    FAIL  constrained  33 of 34 items passed, 464 s
            fail pending/endpoints/*: nothing fails under the pending row early/cca_top:constrained:endpoints/*: remove the row

Not done
--------

The three pending rows named above must go, and the early exceptions row
should name the shift-period bound in place of the false path from
``scan_in`` into the sample flops. The flow's own constraints for the top
were not changed. They still name the partitions' ``scan_in`` with
``-through``, which the flow's timer applies correctly. The specification's
description of these exceptions (*Test*) still gives the earlier set.
