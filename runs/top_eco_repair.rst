Top ECO, second round
=====================

The first round (``top_eco.rst``) left four misses on the routed top: one
sample FIFO net shorted to both supplies over the survivor memory (routing,
LVS), hold at -4.2 ps at FF on one scan input link, one boundary inverter at
346.7 ps of slew at SS, and, in flat timing, hold at -1.8 ps at FF on one
partition read path. The second round (``flow/top/eco_repair.tcl``, now part
of ``make top-eco``, 8 threads) starts from the first round's final database
with its own extraction, which make copies to ``eco_first`` before the round
writes the ``eco`` results again.

Causes
------

*Slew.* The first round repaired slew before its route, on the base's
extraction for every net that it did not touch. On its own extraction the
first round's result has 18 nets over 300 ps, and the inverter
``g_boundary[1].u_boundary/_316_`` at 346.7 ps, exactly sign-off's figure.
This round repairs to 300 ps on that extraction.

*Hold from ports.* A port's input delay counts from the register nearest the
mean clock arrival. The flow chose it over both corners together
(``g_boundary[1].u_boundary/cfg_wdata[30]``, 262.1 ps at FF), and sign-off
chooses it again at the fast corner alone, about 10 ps earlier. The flow read
the link from ``scan_in[17]`` at +5.7 ps and sign-off at -4.2 ps::

    0.0  262.1   input external delay
   17.1  279.2 v scan_in[17] (in)
   30.4  309.6 v port_buffer_187/Y (BUFx4_ASAP7_75t_R)
    5.4  315.0 v g_boundary[1].u_boundary/cfg_rdata[18]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
         309.3   data required time
           5.7   slack (MET)

*Hold from partition outputs.* The top reads a partition's output on its
Liberty, and flat timing reads the same path 13.5 ps earlier
(``u_segment3/cfg_rdata[22]``: +11.7 ps in the flow, -1.8 ps flat).

*The crossing net.* The driver of ``u_sample_fifo/net4075`` lies west of the
survivor memory and one load just north of it. Its global route crossed the
memory, where M2 and M4 belong to the macro and M6 is blocked for the
memory's own straps, so the detailed router had only illegal ways.

Fix
---

- Slew repaired to 300 ps on the round's own extraction: 29 buffers in 18
  nets, 1 cell resized.
- Every endpoint reached from an input port or a partition output with hold
  under 25 ps at FF is padded with BUFx2 (RVT) cells until it reaches 25 ps:
  63 cells on 50 endpoints (43 from ports, 7 from partition 3's read data),
  then the round's own hold repair to 5 ps added 1 buffer::

      [INFO FLW-9060] g_boundary[1].u_boundary/cfg_rdata[18]$_DFF_P_/SI: hold 5.7 ps, 26.1 ps after 2 pads.
      [INFO FLW-9060] g_boundary[3].u_boundary/cfg_rdata[22]$_DFF_P_/D: hold 11.7 ps, 31.2 ps after 2 pads.

- A net named in the first round's router report with a marker inside an
  SRAM has each load beyond the SRAM moved behind a buffer just outside the
  SRAM corner on the shorter way round. The rule took both the north load and
  the far south load of the crossing net, since the driver's row runs into
  the memory::

      [INFO FLW-9061] u_sample_fifo/net4075: u_sample_fifo/_1967_/B behind sram_detour_0 at (205.522, 228.816).
      [INFO FLW-9061] u_sample_fifo/net4075: u_sample_fifo/_1937_/B behind sram_detour_1 at (205.522, 196.816).

- 96 cells legalised (largest move 13.5 um, a slew repeater), 70 nets routed
  again with M6 blocked over the top SRAMs.

The detailed route ran 60 minutes (27.5 GB at its peak) and ended clean::

    [INFO DRT-0199]   Number of violations = 625.
    [INFO DRT-0199]   Number of violations = 71.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The SRAM pads were redrawn (the pad step finds the first round's pads already
at their length and removes none), and the final report gives setup WNS
+15.4 ps at SS in the flow.

Sign-off
--------

A whole run of ``signoff/cca_top.toml`` with ``--record`` (8 cores, beside
the project's checks and flat timing, 1 h 38 min)::

    FAIL  lvs          7 of 8 items passed, 1332 s
            fail pending/*: nothing fails under the pending row cca_top:lvs: remove the row
    FAIL  electrical   25 of 26 items passed, 1969 s
            fail pending/*: nothing fails under the pending row cca_top:electrical: remove the row
    FAIL  slack        96 of 97 items passed, 1976 s
            fail pending/*: nothing fails under the pending row cca_top:slack: remove the row
    PASS  ir           2 of 2 items passed, 2941 s
    PASS  clocks       44 of 44 items passed, 3365 s
    FAIL  routing      6 of 7 items passed, 3393 s
            fail pending/*: nothing fails under the pending row cca_top:routing: remove the row
    OPEN  mutants      1 of 2 items passed, 5725 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  drc          4 of 4 items passed, 5864 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_bist_cycles=2694 synth_cells=46031 ... wire_length_um=3.3997e+05 power_mw=219.17 period_ns=0.943 setup_slack_ns=0.015445 hold_slack_ns=0.004488 ...
    SIGNOFF FAIL cca_top (not signed off): 24 passed; failed: routing, lvs, slack, electrical; open: mutants; ...

Every item of routing, LVS, slack and electrical passes. The four checks
failed only on their pending rows, under which nothing failed any more, and
the rows are removed. The one open check is mutants, whose row stays. On the
current list the run's items give SIGNOFF OPEN, with mutants alone open; no
whole run has shown that verdict line. The release run that followed
(``release.rst``) failed on mutants alone.

==========================  =======================  =======================
figure                      first round              second round
==========================  =======================  =======================
setup WNS (SS)              +15.9 ps                 +15.4 ps
hold WNS (FF / TT)          -4.2 / -1.7 ps           +4.5 / +15.2 ps
slew, worst at SS           346.7 ps (1 pin over)    316.4 ps (none over)
router markers              5                        0
routing, lvs                1 net on both supplies   pass
static IR drop, VDD / VSS   2.00% / 1.27%            2.00% / 1.27%
drc                         pass                     pass
mutants                     25 of 30                 25 of 30
wire length                 339,882 um               339,973 um
==========================  =======================  =======================

The worst hold at FF is now an internal scan link into a boundary register
(``u_decoder/u_front/scaled_q[13]`` to
``g_boundary[3].u_boundary/cfg_rdata[23]`` SI, +4.5 ps), and the worst slew
a boundary register gate of partition 0 (``_365_``, 316.4 ps). Neither was
padded beyond the flow's own 5 ps hold margin and 300 ps slew target, and
sign-off reads the hold link 0.5 ps below the flow's margin. Hold at SS is
+16.7 ps.

Project checks and flat timing
------------------------------

``scripts/project_checks.sh`` on this result, without the gate-level
simulations, which ran apart (``netlist_sims.rst``): floorplan rules pass
(the top's region at 56.0%), SLVT 18.8% of the top's cells, chains, balance
and lockups pass, and the shift simulation passes on all 32 chains (2,972
cycles). Scan-only wire is 5.17% of the whole design (54,574 um in
1,056,504 um), the top 8.09% of its own, so ``scan_top`` fails as before.

Flat timing (``scripts/flat_timing.sh``) passes in every mode and corner::

    mode     corner check    WNS (ps)     TNS (ps) violating
    func     slow   setup         6.2          0.0        0
    func     fast   hold          1.3          0.0        0
    shift    slow   setup       490.6          0.0        0
    shift    fast   hold          1.3          0.0        0
    capture  fast   hold          1.3          0.0        0
    bist     fast   hold          1.3          0.0        0
    FLAT PASS

Hold at SS is +10.9 ps in every mode, no driver lacks parasitics, no endpoint
is unconstrained, and the partition clock pins see 18.2 to 52.2 ps. The worst
flat hold is now inside a partition (+1.3 ps, the partition's own figure),
and the worst path out of a partition into the top is +8.5 ps
(``u_segment3`` ``cfg_rdata[28]``, which the flow read above 25 ps and did
not pad).

The layout picture ``cca_top_routed.png`` is drawn from this result
(``scripts/layout_picture.py``).
