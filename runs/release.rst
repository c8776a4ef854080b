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

The top's release run was not made. A release run cannot also record, and
the top's recorded run of its ECO result (``top_eco.rst``) took the session's
remaining time. With five classes open in ``signoff/pending`` (routing and
LVS on one net, one hold path, one slew pin, mutants), it is expected to fail.

``make signoff`` from a clean checkout, and ``make handoff`` after it, were not
run, so their wall time is not measured. Some parts were timed apart: the
top's route (1 h 52 min at 10 threads), the top's ECO (about 2 h 25 min at
12 threads, in two route sessions) and the two sign-off runs (about 1 h and
1 h 40 min).
