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

The top's base runs again under ``make top-gds`` on the new views. A first
attempt started before the partition's ECO had finished, on the release's
views, to save time; when the new views came out different, its key no longer
matched, and it was stopped in its detailed route and started again.

On the new views the base reached global routing in 51 minutes with 0
overflow, setup slack +3.7 ps and hold repaired to +15.0 ps (the flow's own
estimates, 421,542 um of global route), the same figures as the stopped
attempt on the release's views. This is the first build with M6 kept free
over the top's SRAMs from global routing on (``693540f``). The release's base
read +4.5 ps and +15.0 ps at the same stage, with 422,053 um (its logs in the
build folder). The
detailed route, the ECO rounds, the top's sign-off and the project checks on
the rebuilt top had not run when this record was written, so the wall time of
a whole ``make signoff`` is not yet measured.
