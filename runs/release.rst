Release runs
============

``signoff run signoff/cca_segment.toml --release`` (3 cores, beside the top's
ECO stage, about 1 h) on the partition's ECO result, the database that the
hand-off takes::

    PASS  slack        72 of 72 items passed, 2327 s
    PASS  drc          4 of 4 items passed, 3348 s
    PASS  mutants      2 of 2 items passed, 3636 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    figures: bench_cycles_per_sample=3 bench_latency_cycles=42 synth_cells=50733 ... power_mw=46.975 period_ns=0.943 setup_slack_ns=0.006154 hold_slack_ns=0.001339 ...
    SIGNOFF PASS cca_segment: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars give the same figures as the partition's recorded run
(``segment_rebuild.rst``).

``signoff run signoff/cca_top.toml --release`` (6 cores, beside the
gate-level runs and a CI run, 2 h 1 min) on the top's second ECO round
(``top_eco_repair.rst``), after the recorded run and with the pending list
as it now stands::

    PASS  lvs          7 of 7 items passed, 1575 s
    PASS  electrical   25 of 25 items passed, 1897 s
    PASS  slack        96 of 96 items passed, 1900 s
    PASS  ir           2 of 2 items passed, 3490 s
    PASS  routing      6 of 6 items passed, 3754 s
    PASS  clocks       44 of 44 items passed, 3910 s
    FAIL  mutants      1 of 2 items passed, 7077 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  drc          4 of 4 items passed, 7253 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_bist_cycles=2694 synth_cells=46031 ... wire_length_um=3.3997e+05 power_mw=219.17 period_ns=0.943 setup_slack_ns=0.015445 hold_slack_ns=0.004488 ...
    SIGNOFF FAIL cca_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults

The top is not signed off. Under the release bars the one open item, the
mutation score of 25 of 30 against 26, fails, and every other check passes
with the figures of the recorded run. The project's own scan-wire check
fails as well (5.17% of the whole design against 4%), which sign-off does
not judge.

``make signoff`` from a clean checkout, and ``make handoff`` after it, were
not run, so their wall time is not measured. Summed from the logs of
the runs that made the databases now handed off, one serial rebuild takes
about 15 hours: the partition's flow 2 h 44 min (its stage logs), its ECO
about 3 h (from the logs' times; the start of its first session is not
logged), its views (not timed), the top's flow 2 h 57 min (stage logs), the top's
first ECO round about 2 h 25 min and its second 1 h 25 min, the top's
sign-off 1 h 38 min, the partition's about 1 h, and the project's checks with
the gate-level runs about 1 h 10 min. The partition's sign-off can run beside
the top's flow. That is longer than one working session, and make decides
what to redo by file dates, so a clean checkout redoes every stage.
``make handoff`` alone, on the final
results, took 9 minutes.
