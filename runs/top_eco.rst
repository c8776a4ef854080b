Top ECO on the routed base
==========================

The top's ECO stage (``make top-eco``, ``flow/top/eco.tcl``, 12 threads, alone
on the machine apart from a CI run) ran on the routed base of
``top_rebuild.rst`` with the partition's final views. Three changes from the
attempt that the kernel ended:

- The partition's abstract is taken from the final views before any edit
  (``flow/top/abstract.tcl``). The base carries the abstract of the
  partition's routed base, which differs only in obstruction rectangles under
  the blanket edge, and sign-off's macros check compares the database's
  master with the LEF that is handed off. A new master is read from the final
  LEF, checked for size, and the four instances are moved onto it::

      [INFO FLW-9054] 4 partitions on the abstract in .../build/segment/views/cca_segment.lef (641 obstructions).

- Hold is repaired to 5 ps of margin instead of 20 ps. The flow's slack on
  the loaded extraction equals sign-off's here (-8.91 ps at FF against
  -8.914 ps), and the margin is left for the TT hold that the flow does not
  time.
- The stage ran alone, so its detailed route kept its 25 GB.

The repairs::

    before: 83 pins over the slew limit
    worst slack max -4.14
    worst slack min -8.91
    [INFO RSZ-0038] Inserted 86 buffers in 59 nets.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0046] Found 94 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 122 hold buffers.
    [INFO FLW-0931] 218 cells legalised, largest move 19.93 um, 6 over 10 um.
    [INFO FLW-9045] 187 nets to route again
    [INFO FLW-9049] 1 nets of the base's route violations cleared.
    [INFO FLW-9046] M6 blocked for signals over 3 SRAMs.

==========================  ===================  ==================
figure                      ECO at 20 ps margin  ECO at 5 ps margin
==========================  ===================  ==================
hold buffers                3,467                122
cells legalised             3,563                218
nets routed again           3,456                187
violations after pass 0     5,150                2,256
==========================  ===================  ==================

The six moves over 10 um are slew repeaters of the sample FIFO and the
channel (``wire9509`` 19.9 um), which the legaliser carried out of the full
rows round the SRAMs.

Detailed route
--------------

The first route stopped in its third pass on a pin without access
(``DRT-1231`` at ``g_boundary[3].u_boundary/in_i[4]$_DFF_P_/D``), so make
routed the saved database again in a new session. That route ran 53 passes in
1 h 9 min (23.9 GB at its peak) and ended at five markers::

    Number of violations: 2279, 130, 109, 22, 20, 17, ..., 10, ..., 5, 5, 5.
    violation type: Short
            srcs: net:u_sample_fifo/net4075 inst:u_survivor/u_macro
            bbox = (207.6220, 205.7760) - (212.3390, 205.8000) on Layer M4
    violation type: Short
            srcs: net:u_sample_fifo/net4075 net:VSS
            bbox = (212.2930, 205.7590) - (212.5870, 205.7610) on Layer M6

All five are the one sample FIFO net of the base's two M6 shorts. Its driver
(``u_sample_fifo/place4076``, at 203.5, 205.7 um) lies west of the survivor
memory (207.5 to 215.9 um wide, 198.8 to 226.8 um high) and one of its three
loads (``u_sample_fifo/_1967_``, at 212.1, 230.9 um) lies just north of it, so
the shortest way runs east across the memory. Over the SRAM no horizontal
layer below M8 is free: M2 and M4 are the macro's, and M6 is its own grid's
straps, which the stage blocks. The router took M4 into the pin edge and M6
across the straps rather than the way round the memory's west and north
sides.

A further round was tried on the routed result: the net's wire cleared and
routed again with the global router's horizontal capacity set to zero over
the interior of each top SRAM (M2, M4 and M6), so that its guide would go
round. Its detailed route fell from 66 markers after its first pass to 10
after 20 passes and did not go lower, so it was stopped and the round
dropped; the stage goes on with the first route's five markers, and make
reports them and leaves them to sign-off's routing check. The cause stands:
the net needs its load north of the memory served by a buffer at the
memory's northwest corner, or the memory's halo widened on its west side so
that the router has room round it. Neither was made in this session.

The SRAM pads were redrawn on the filled database (978 pads), and the final
report on the ECO's own extraction gives setup WNS +15.9 ps at SS in the
flow (TNS 0), with ``core_clk`` at a minimum period of 927.1 ps.

Sign-off of the ECO result
--------------------------

The top's ``[files]``, the hand-off and the project's checks now take the ECO
result. A whole run of ``signoff/cca_top.toml`` with ``--record`` (8 cores,
beside the project's checks and flat timing)::

    OPEN  lvs          6 of 7 items passed, 1541 s
            fail shorts: 1 shorts: VDD to VSS to u_sample_fifo/net4075
    OPEN  electrical   21 of 25 items passed, 1835 s
            fail slew/func/SS: 1 pins over; worst g_boundary[1].u_boundary/_316_/Y 0.3467 ns (at most 0.32)
    OPEN  slack        88 of 96 items passed, 1841 s
            fail hold/func/FF: -0.00422 ns (at least 0), scan_in[17] to g_boundary[1].u_boundary/cfg_rdata[18]$_DFF_P_/SI; 1 of 12420 endpoints miss
            fail hold/func/TT: -0.001674 ns (at least 0), scan_in[17] to g_boundary[1].u_boundary/cfg_rdata[18]$_DFF_P_/SI; 1 of 12420 endpoints miss
    OPEN  routing      4 of 8 items passed, 3766 s
            fail shorts: 2 shorts: VDD to u_sample_fifo/net4075 on M4 at 209.973 205.788 um, VSS to u_sample_fifo/net4075 on M6 at 212.438 205.760 um
    PASS  ir           2 of 2 items passed, 3363 s
    PASS  clocks       44 of 44 items passed, 3441 s
    OPEN  mutants      1 of 2 items passed, 5731 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  drc          4 of 4 items passed, 5986 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_bist_cycles=2694 synth_cells=46031 ... wire_length_um=3.3988e+05 power_mw=219.17 period_ns=0.943 setup_slack_ns=0.01593 hold_slack_ns=-0.00422 ...
    SIGNOFF FAIL cca_top (not signed off): 23 passed; failed: macros; open: mutants, routing, lvs, slack, electrical; ...

The run took 1 h 40 min. Its one failed check, macros, failed only on its
pending row, under which nothing failed any more: the run read
``signoff/pending`` before the row was removed. Every other miss is on the
pending list, so by its items the verdict on the current list is SIGNOFF
OPEN, which no new whole run has shown; a run of
``--only macros`` on the current list confirms that check alone
(``PASS  macros       15 of 15 items passed``).

==========================  =======================  =======================
figure                      routed base              ECO result
==========================  =======================  =======================
setup WNS (SS)              -4.1 ps (1 endpoint)     +15.9 ps
hold WNS                    -8.9 ps (FF, 29)         -4.2 ps (FF, 1)
slew over 320 ps            27 pins, worst 431.5 ps  1 pin, 346.7 ps
static IR drop, VDD / VSS   2.00% / 1.27%            2.00% / 1.27%
macros                      LEF differs              pass
routing, lvs                2 M6 shorts, 1 net       5 markers, 1 net
mutants                     25 of 30                 25 of 30
==========================  =======================  =======================

The macros check passes, and its pending row is removed. The hold miss is a
link from a scan input port through its port buffer straight into a boundary
register's scan input, whose input delay counts from the mean arrival of the
core tree; the flow's repair, on the flow's own reading of that reference,
saw it above its 5 ps margin. The slew pin is an INVx1 in the boundary
register of partition 1 that drives ``u_segment1/cfg_wdata[17]`` across the
channel. The slew repair left no pin over by its own estimate; the stage's
count after its route, on the base's extraction for unchanged nets, was 29
pins (``after: 29 pins over the slew limit``), and which pins those were was
not read.
Both want one more scripted round (a hold buffer on the link, the inverter
sized up) on this routed database, together with a fix for the crossing net.

Project checks and flat timing
------------------------------

``scripts/project_checks.sh`` on the ECO result: the floorplan rules pass
(the top's region at 56.0%), SLVT is 18.8% of the top's cells, chains,
balance and lockups pass, and the shift simulation passes on all 32 chains
(2,972 cycles). Scan-only wire is 5.16% of the whole design (54,557 um in
1,056,410 um), the top 8.09% of its own wire, so ``scan_top`` fails as
before. The four-state reset check passes on the RTL and on the partition's
netlist. On the top's ECO netlist the four-state reset check passed its
``all`` and ``core`` sequences (``XRESET PASS all``, ``XRESET PASS core``);
``sample`` and ``tck``, and BIST through the TAP, had not finished when the
session's time ran out and were stopped. All four sequences and BIST passed
on the routed base's netlist
(``netlist_sims.rst``), from which the ECO differs by 208 buffers and ten
resized cells.

Flat timing (``scripts/flat_timing.sh``), with the top's scan link exceptions
into the partitions' ``scan_in`` pins now restated with ``-through``, as they
are hierarchical pins when flat:

========  ======  =========  =========  ===========
mode      corner  setup WNS  hold WNS   violating
========  ======  =========  =========  ===========
func      SS      +6.2 ps    +10.9 ps   0
func      FF                 -1.8 ps    1 (hold)
shift     SS      +490.0 ps  +10.9 ps   0
shift     FF                 -1.8 ps    1 (hold)
capture   SS      +6.2 ps    +10.9 ps   0
capture   FF                 -1.8 ps    1 (hold)
bist      SS      +6.2 ps    +10.9 ps   0
bist      FF                 -1.8 ps    1 (hold)
========  ======  =========  =========  ===========

Every driver has parasitics, no endpoint is unconstrained, and the four
partition clock pins see 18.2 to 52.1 ps, within 10 to 60 ps.

The flat setup miss of the routed base (-172.5 ps on 21 lockup latch links)
was the unmatched exception alone: on the same base, with the restatement,
the func setup at SS (the one mode and corner rerun there) is -4.1 ps on the one survivor read path that sign-off
also reported. The flat hold miss at FF is a partition 3 configuration read
register into its boundary register (``cfg_rdata[22]``), a path that the
top's sign-off times on the partition's Liberty, where it passes.

The hand-off (``make handoff``) wrote all 27 views with the manifest from the
partition's and the top's ECO results in 7 minutes.

The second round on this result, which buffers the crossing net's loads at
the memory's corners, pads the hold link and repairs the slew pin, is
recorded in ``top_eco_repair.rst``.
