Rebuild from one commit with stage keys
=======================================

The databases of release 1.0 were not made by make from one commit. They
were built stage by stage while the flow scripts changed, and several inputs
were committed after the stage that read them had run:

- The partition's base (synthesis to GDS) ran with SRAM pin pads 120 nm
  tall. The pad rule of ``df4ad22`` (504 x 96 nm inside the pin) came after
  it, and the ECO stage redrew the pads on the routed database.
- The partition's ECO ran from 14:46 to 17:30 on the day of ``df4ad22``,
  while four commits changed its scripts (the handling of pins without
  access, the shared loading of the database, the second round's new
  session and the pads).
- The top's base was routed before ``693540f``, which keeps signals off M6
  over the top's SRAMs from global routing on, and its first ECO round ran
  at 12 threads, the second at 8 (``top_eco.rst``, ``top_eco_repair.rst``). The two rounds' scripts were refactored
  in ``8cc3d11`` after both had run.

Make also decided what to redo by file dates, so a fresh checkout redid every
stage, about 15 hours in series (``release.rst``).

Stage keys
----------

Every stage of the two flows now ends in a stamp in ``build/keys``, which
depends by date on a key file that ``scripts/stage_key.py`` writes. The key
lists the SHA-256 of each input of the stage (RTL, constraints, the flow
scripts it reads, the partition's views for the top, the stage's own
section of the Makefile with its recipe, the ORFS scripts and platform, and
the versions of OpenROAD and Yosys), and the file is rewritten only when one
of them changes. A checkout of the same files therefore reuses what the
build folder holds, and a changed input makes its stage and every later one
run again, from an empty variant folder. The thread count of each level's
flow is pinned at 12 and is part of the key.

========================  ====================================================
stage                     inputs beyond the tools, the kit and its own recipe
========================  ====================================================
``segment-base``          partition and common RTL, the partition's
                          constraints, its flow settings and hooks
``segment-eco``           the partition ECO scripts and pads; after the base
``views``                 the view writer and abstract trimmer; after the ECO
``top-base``              top and common RTL, the top's constraints, settings
                          and hooks, the partition's LEF and Liberty
``top-eco``               the top ECO scripts, the partition's views and GDS;
                          after the base
========================  ====================================================

A GDS input is hashed without the dates that its BGNLIB and BGNSTR records
carry. The script stops on a missing input, a missing Makefile section or a
failing version command, and was seen to do so on each.

Partition rebuild
-----------------

``make views`` ran from ``cfbadf2`` on an empty partition folder, 12
threads, beside the project checks of the release databases.

============================  ==========  ===========================================
step                          wall time   result
============================  ==========  ===========================================
base, synthesis to GDS        2 h 07 min  detailed route 1 h 09 min, 0 violations;
                                          worst setup slack +8.98 ps (flow's report)
ECO, both rounds              1 h 41 min  each round stops on pins without access
                                          (DRT-1231) as before and is routed again in
                                          a new session: 32 min to 0 violations in 7
                                          passes, then 22 min in 6
views, three corners          3 min
============================  ==========  ===========================================

The result is the signed-off partition again. Against the release databases
(``segment_rebuild.rst``):

- the base's netlist and every component and signal net of its DEF are
  identical; only the SRAM pin pads in the supply nets differ (504 x 96 nm
  instead of 120 nm tall);
- the ECO result's DEF and netlist are identical byte for byte, its SPEF
  differs only in the date line, its SDC only in the order of four derate
  lines, and its GDS has the same key (the same records but for the dates);
- the views are not the same. The release's views were written before the
  ECO's last pad step and report, and the new ones from the final result.
  The LEF's M4 obstructions beside the SRAM pins are drawn as one rectangle
  where the old file had three, and the Liberty tables move by up to 0.01 ps
  (``cca_segment_slow.lib``: 229.386 ps against 229.378 ps in the first
  table that differs).

So the partition's routing repeated exactly at 12 threads, where the release's
base was routed at 10 (``segment_rebuild.rst``). The top's base keys on the views' content,
and its key changed with them.

Reuse from a fresh checkout
---------------------------

A fresh clone of ``3569a56``, with its ``build`` linked to the same build
folder, ran ``make views`` in 1.4 s: every key was rewritten with the same
content and no stage ran, although every file of the clone was newer than
the results. ``make -n`` cannot show this, since it does not run the key
scripts and so lists every stage.

Sign-off of the rebuilt partition
---------------------------------

``make signoff-segment``, the step that ``make signoff`` takes for the
partition, ran on the rebuilt results beside the top's flow in 1,229 s, the
three key checks included::

    PASS  slack        72 of 72 items passed, 233 s
    PASS  ir           2 of 2 items passed, 868 s
    PASS  drc          4 of 4 items passed, 925 s
    PASS  mutants      2 of 2 items passed, 982 s
    PASS  routing      6 of 6 items passed, 1215 s
    figures: ... power_mw=46.975 period_ns=0.943 setup_slack_ns=0.006154 hold_slack_ns=0.001339 ...
    SIGNOFF PASS cca_segment: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals the recorded run of ``segment_rebuild.rst``: setup
+6.2 ps, hold +1.3 ps at FF, IR drop 0.35%, 47.0 mW. The run was not made
with ``--record``.

Top
---

A first attempt at the top's base started before the partition's ECO had
finished, on the release's views, to save time. When the new views came out
different its key no longer matched, and it was stopped in its detailed
route. ``make top-eco`` then ran from ``bd23612`` on the new views, at 12
threads, with nothing else on the machine until the ECO's last report: the
base from 17:33 and the ECO from 19:40, done at 21:59.

============================  ==========  ===========================================
step                          wall time   result
============================  ==========  ===========================================
base, synthesis to GDS        2 h 07 min  global route 0 overflow, 421,542 um,
                                          setup +3.7 ps, hold +15.0 ps (flow's
                                          estimates); detailed route 1 h 09 min,
                                          0 violations, 338,560 um; final report
                                          hold -145.5 ps TNS on 44 endpoints
ECO, first round              58 min      73 buffers on 52 slew nets, 93 hold
                                          buffers, 172 cells legalised (largest
                                          move 17.6 um, 3 over 10 um), 146 nets
                                          routed again, 0 violations in 5 passes
                                          with no stop on pins without access
ECO, second round and GDS     1 h 21 min  15 buffers on 10 slew nets, 48 hold pads,
                                          0 nets across the SRAMs, 76 cells
                                          legalised (largest move 10.9 um), 59 nets
                                          routed again, 0 violations in 6 passes
============================  ==========  ===========================================

This is the first build with M6 kept free over the top's SRAMs from global
routing on (``693540f``). The release's second round found one sample FIFO
net across the survivor memory and gave it two detour buffers
(``top_eco_repair.rst``); the rebuild's found none::

    [INFO FLW-9062] 0 nets across SRAMs, 0 detour buffers.
    [INFO FLW-9045] 59 nets to route again

Repeat of the top's base
^^^^^^^^^^^^^^^^^^^^^^^^

The top's base stage was made a second time from a fresh clone of
``ee8fef8``, whose stage inputs are those of ``bd23612``, in a build folder
of its own that held only a copy of the partition's results and views with
their stage keys, so that only ``make $(KEYS)/top-base.done`` ran. It took
2 h 03 min at 12 threads with nothing else heavy on the machine. Against the
first build's base, with the clone's folder name put back in the files that
carry it:

- the synthesized netlist and the final netlist are identical byte for byte;
- the DEF written from the global route's database and from the final
  database are identical byte for byte (global route 421,542 um in both);
- the final SPEF differs only in its date line, and the final SDC only in the
  order of two derate lines of the 64x28 SRAM.

So the top's base repeats exactly at 12 threads, as the partition's stages
did. The top's ECO stage was not repeated (it takes 2 h 19 min), so its
repeatability has not been shown.

Checks of the rebuilt top
^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off ran on the ECO result with ``--only timing,layout,decks`` (12
cores, its own output folder), which leaves out the function and logic
groups (bench, coverage, mutants, gatesim, equivalence, RTL match,
structure, crossings) and the project group, so its verdict is PARTIAL::

    PASS  placement    4 of 4 items passed, 41 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  macros       15 of 15 items passed, 222 s
    PASS  electrical   25 of 25 items passed, 647 s
    PASS  slack        96 of 96 items passed, 649 s
    PASS  constrained  33 of 33 items passed, 899 s
    PASS  clocks       44 of 44 items passed, 900 s
    PASS  exceptions   3 of 3 items passed, 902 s
    PASS  sdc          40 of 40 items passed, 902 s
    PASS  routing      6 of 6 items passed, 1124 s
    PASS  power        5 of 5 items passed, 1215 s
    PASS  lvs          7 of 7 items passed, 1286 s
    PASS  ir           2 of 2 items passed, 1484 s
    PASS  drc          4 of 4 items passed, 2876 s
    figures: ... power_mw=219.17 period_ns=0.943 setup_slack_ns=0.020096 hold_slack_ns=0.005146 ...
    SIGNOFF PARTIAL cca_top (not signed off): 16 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, rebuilt, levels, goals, faults, record

The deck ran on 238 of the die's 1,188 windows, with the project's M4
height rule over the whole layout, as in the release's runs. The router
left 0 markers.

Two more runs judged the new netlist, ``--only equiv,structure,size`` and
``--only crossings,rtl,gatesim``::

    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 48 s
    PASS  crossings    16 of 16 items passed, 96 s
    PASS  rtl          7 of 7 items passed, 493 s
    PASS  gatesim      24 of 24 items passed, 868 s

The checks of the RTL and bench alone (lock, design, bench, coverage,
mutants) did not run on this build. Their inputs are unchanged, and CI runs
them. The project group (levels, goals, record and the rest) needs a whole
run, which has not been made.

The project's own checks ran by hand on the same databases, each with the
command that ``scripts/project_checks.sh`` gives it: floorplan rules, the
top's Vt share, the top's scan chains, flat timing in every mode and corner
(3 threads) and the scan shift simulation of the top's 32 chains (2,972
cycles, longest chain 980 flops). All pass but scan wire. The four-state reset check and the BIST simulation through the TAP
were not run on the rebuilt netlists. ``make handoff`` wrote all 27 views
again from the rebuilt results of both levels.

========================  =========================  =========================
figure                    release top                rebuilt top
========================  =========================  =========================
setup, SS                 +15.4 ps                   +20.1 ps
hold, FF / TT / SS        +4.5 / +15.2 / +16.7 ps    +5.1 / +20.0 / +34.8 ps
worst slew, SS            316.4 ps                   317.6 ps
IR drop VDD / VSS         2.00% / 1.27%              2.00% / 1.27%
power, whole design       219.2 mW (est.)            219.2 mW (est.)
flat setup, hold at FF    +6.2 / +1.3 ps             +6.2 / +1.3 ps
partition clock pins      18.2 to 52.2 ps            18.0 to 51.7 ps
SLVT share                18.8%                      18.8%
top region utilisation    56.0%                      56.1%
scan wire, whole design   5.17%                      5.15%
instance area             68,223 um2                 68,222 um2
========================  =========================  =========================

Flat timing is still bounded inside the partitions (hold +1.3 ps at FF,
setup +6.2 ps at SS), as in the partition's own run. The scan wire check
fails as before::

    INFO wire_length: cca_top: scan-only nets 19082 um (1723 nets) and scan branches of shared nets 7210 um (5985 nets) of 326154 um of signal wire, 8.06%; clock wire 13144 um aside
    FAIL wire_length: whole design: 54423 um of scan wire in 1055820 um of signal wire, 5.15% (limit 4%)

The rebuilt top is drawn in ``cca_top_rebuild.png``
(``scripts/layout_picture.py`` on the ECO result's database).

The rebuilt top now stands in the build folder in place of the release's,
whose databases are kept apart.

Recorded run of the rebuilt top
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A whole ``signoff run signoff/cca_top.toml --record`` (14 cores, beside a
CI run on a clean clone) judged the same results in 3,880 s and wrote their
figures to ``signoff.csv``. Every check passed but mutants, which is on the
pending list, so the verdict is OPEN. The project group ran with it, and
levels read the partition's PASS::

    PASS  equiv        6 of 6 items passed, 994 s
    PASS  lvs          7 of 7 items passed, 1692 s
    PASS  bench        17 of 17 items passed, 2038 s
    PASS  coverage     3 of 3 items passed, 2106 s
    PASS  gatesim      24 of 24 items passed, 2270 s
    PASS  ir           2 of 2 items passed, 2675 s
    OPEN  mutants      1 of 2 items passed, 3784 s
    PASS  drc          4 of 4 items passed, 3880 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN cca_top (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures against the release's: setup slack 0.015445 to
0.020096 ns, hold slack 0.004488 to 0.005146 ns, power 219.17 to 219.175 mW,
cell area 6,389.52 to 6,388.88 um2 and wire 339,973 to 338,855 um. The
others are unchanged. The record check was not applicable in this run, since
it wrote the record.

One make signoff from a fresh clone
-----------------------------------

A fresh clone, with its ``build`` linked to the same build folder, ran
``make signoff`` and then ``make handoff``, with nothing else on the
machine. Every stage key was rewritten with the same content, so no flow
stage ran, and the run judged the databases above.

The first attempt, from ``178e755``, ran the top's sign-off beside the
project's checks, as the Makefile then did. Its compiles for the bench and
gate-level runs and the checks' netlist simulations (17 GB of ``vvp``) went
over the machine's 47 GB, and the kernel killed the top's sign-off 35 minutes
in::

    Out of memory: Killed process 5898 (python3) total-vm:13329068kB, anon-rss:9248608kB
    make[1]: *** [Makefile:352: signoff-top] Killed

The partition's sign-off (PASS) and the project's checks ran to their end
in that attempt (3,954 s). ``ba7b3d6`` runs the top's sign-off after the
checks, alone, and the second attempt, from a fresh clone of ``ba7b3d6``,
went through:

==============================================  ==========  ===========================
step                                            wall time   result
==============================================  ==========  ===========================
stage keys, both levels                         < 1 min     every stage current
partition sign-off, beside the checks           26 min      SIGNOFF PASS, record passes
project checks, five groups side by side        60 min      all pass but scan wire
hand-off, beside the checks                     12 min      27 views and the manifest
top sign-off, alone                             57 min      SIGNOFF OPEN, mutants open
``make signoff``, whole                         1 h 57 min
``make handoff`` after it                       7 min       27 views and the manifest
==============================================  ==========  ===========================

The whole ``make signoff`` took 7,016 s and exits with an error, since the
project's scan wire check fails. The top's run gave the recorded figures,
and its record check passed::

    PASS  ir           2 of 2 items passed, 2272 s
    PASS  routing      6 of 6 items passed, 2279 s
    PASS  drc          4 of 4 items passed, 3357 s
    OPEN  mutants      1 of 2 items passed, 3408 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN cca_top (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

The partition's run gave ``SIGNOFF PASS cca_segment: 28 passed``, its
record check included.

In the clone the lock check of both levels is not applicable, since it
compares the project with the locked files beside the working checkout,
which a clone elsewhere does not have. CI runs it.

The project's checks, on the same databases as the runs above, gave::

    Vt: 49292 cells, LVT 10341, RVT 29673, SLVT 9278 (18.8%, limit 28.0%)
    utilization of the top's region: 56.1% (6345 um2 of cells on 11319 um2 of rows)
    PASS balance: 32 chains of 978 to 980 flops, longest 0.20% over shortest (limit 2%)
    FAIL wire_length: whole design: 54423 um of scan wire in 1055820 um of signal wire, 5.15% (limit 4%)
    top: SCAN PASS: 32 chains
    FLAT PASS
    6 passed, 0 failed, 2459 s     (BIST through the TAP)
    4 passed, 0 failed             (four-state reset, top)
    2 passed, 0 failed             (four-state reset, partition)

Flat timing gives setup +6.2 ps at SS and hold +1.3 ps at FF in func,
capture and bist, and in shift setup +457.2 ps and hold +1.3 ps. The
netlist simulations are in ``netlist_sims.rst``. Scan wire stays open
(``signoff/pending``).

Release runs on the rebuilt databases
-------------------------------------

A ``signoff run signoff/cca_top.toml --release`` of the rebuilt top was
started after ``make signoff``. Beside it, ``make -n signoff`` ran a second,
whole sign-off of the top, because make runs a recipe line that holds
``$(MAKE)`` even under ``-n``, and in ``ba7b3d6`` the top's run stood on
that line. The two went over the machine's memory, and the kernel killed the
release run after 1,601 s, with 13 checks passed and none failed::

    Out of memory: Killed process 21019 (python3) total-vm:20098376kB, anon-rss:14590556kB

``1dbd6d0`` moves the top's run into a target of its own that the recipe
calls through ``$(MAKE)``, so that ``make -n signoff`` only prints. The
order and the commands that run are those of the measured run. The top's
release run was repeated later, below.

The partition's release run, ``signoff run signoff/cca_segment.toml
--release`` from the working checkout, alone on the machine, passed in
1,198 s::

    PASS  routing      6 of 6 items passed, 1186 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cca_segment: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run was repeated later, ``signoff run
signoff/cca_top.toml --release -j 14`` from the working checkout at
``04fb262`` on the same databases, in 63 minutes. Beside it ran only short
reads of the layouts by the chain check and a probe, at one or two threads;
the commits made during it changed the pending list's text, not its rows,
and files that sign-off does not read::

    PASS  slack        96 of 96 items passed, 685 s
    PASS  lvs          7 of 7 items passed, 1432 s
    PASS  clocks       44 of 44 items passed, 1445 s
    PASS  ir           2 of 2 items passed, 1800 s
    PASS  routing      6 of 6 items passed, 2065 s
    PASS  gatesim      24 of 24 items passed, 2710 s
    PASS  drc          4 of 4 items passed, 3706 s
    FAIL  mutants      1 of 2 items passed, 3789 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_bist_cycles=2694 synth_cells=46031 ... wire_length_um=3.3886e+05 power_mw=219.17 period_ns=0.943 setup_slack_ns=0.020096 hold_slack_ns=0.005146 ...
    SIGNOFF FAIL cca_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

Under the release bars the top fails on its one open item, the mutation
score, as release 1.0's top did, and every other check passes with the
figures of the recorded run above.
