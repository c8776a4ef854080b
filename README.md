# Squaresail-CCA

Squaresail-CCA is the clear-channel-assessment engine of a 320 MHz Wi-Fi 7
receiver. It takes the 320 Msps complex channel, splits it into sixteen 20 MHz
subchannels, detects legacy preambles and energy on each, decodes the legacy
signal field of a detected PPDU, and keeps the busy bitmap that the MAC uses
for NAV and preamble puncturing. It is built in ASAP7 for a 1.06 GHz core
clock: an L-shaped top, `cca_top`, holding four copies of one hardened
partition, `cca_segment`, with 19 SRAM macros, full scan, March C- memory BIST
and an IEEE 1149.1 TAP.

![routed top](runs/cca_top_rebuild.png)

The design is not signed off at this commit. Three RTL faults were mended
after release 1.1 (`148e45e`, `eac904c`): the partition's BIST controllers
kept running after `bist_mode` fell and then showed false fail flags,
`mac_in_ready` took a request at the first edge of a core reset, and the TAP
updated its instruction and BIST enable on the rising edge of `tck`. The
benches of both levels pass on the mended RTL, and the top's grid gained M7
straps for one bump array on a 50 um pitch (`6274d25`). Both levels were made again
from the mended RTL by make at `c36005f`: the partition passes sign-off
(SIGNOFF PASS, setup +5.04 ps, hold +3.2 ps, drop 0.35%) with its own
checks, and the top's base and ECO stages are routed (flow's report +12.07 ps)
but its sign-off and the project's checks on it have not run
(`runs/mended_rtl.rst`, layouts `runs/segment_mended.png`,
`runs/cca_top_mended.png`). The layout figures below
are those of release 1.1, on the previous RTL, until the top is signed off: there the partition
passed sign-off, and the top passed every check but mutants, 25 of 30
against a bar of 26 (`signoff/pending`), with the project's own checks all
passing but scan wire, 5.15% of the whole design's routed wire against 4%.
RTL, models and testbenches of both levels are complete and pass. The RTL
was frozen at commit `3b9d8f6`; later changes are the MAC output registers
of `55901f4` and the three mends above. The outline is derived in
the specification (*Floorplan*, Outline). The documents are in `doc/`: the
specification (`doc/specification.rst`), the interface (`doc/interface.rst`),
one manual per unit, the design review table and the integration notes.

## Targets and measured results

Each figure names the run that made it; the runs are recorded in `runs/`.
The benches' figures come from the RTL of the commit that carries this table.
The layout figures come from release 1.1, whose RTL is that of `908587c`,
before the three mends. The partition's layout figures come from that RTL with the flow and ECO
stage of `df4ad22` (`runs/segment_rebuild.rst`), and make rebuilt the same
layout, identical in its DEF, from `3569a56` (`runs/rebuild.rst`). The top's come from `make top-eco` at
`bd23612` on that partition's views, base and both ECO rounds, judged by
the sign-off runs and the project's checks of `make signoff` from a fresh
clone of `ba7b3d6` (`runs/rebuild.rst`, `runs/netlist_sims.rst`).
Figures marked *est.* rest on the SRAMs' typical-only views or on the flow's
own analysis.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS | 943 ps, slack >= 0 | partition +6.2 ps (sign-off, est.); top +20.1 ps (sign-off, est.) | `runs/segment_rebuild.rst`, `runs/rebuild.rst` |
| hold at SS and FF | slack >= 0 | partition +1.3 ps at FF; top +5.1 ps at FF, +20.0 ps at TT, +34.8 ps at SS | `runs/segment_rebuild.rst`, `runs/rebuild.rst` |
| flat timing, both levels | slack >= 0, partition clock pins 10 to 60 ps | setup +6.2 ps at SS, hold +1.3 ps at FF in every mode; clock pins 18.0 to 51.7 ps | `runs/rebuild.rst` |
| throughput | 3 cycles a sample | 3.00 | `tb_segment test=throughput` |
| latency, port to port | <= 48 cycles | 42 | `tb_segment test=latency` |
| BIST, all 19 macros | <= 40,000 cycles | 2,704 on the RTL; 2,694 through the TAP at the slow and fast corners on the final netlists of both levels of release 1.1 | `tb_top test=bist`, `runs/netlist_sims.rst` |
| partition size | about 24,000 cells (limit 48,000) | 50,733 synthesized (frozen RTL) | specification, Outline |
| top's own size | about 17,000 cells (limit 34,000) | 46,031 synthesized, partitions aside | specification, Outline |
| SLVT share | <= 28% of cells | top 18.8%, partition 9.1% (routed) | `runs/rebuild.rst`, `runs/segment_rebuild.rst` |
| starting utilization | 52% | partition 52.4%, top's region 52.0% (56.1% after the ECO rounds) | specification, Outline; `runs/rebuild.rst` |
| slew | <= 320 ps | partition met (worst 278 ps); top met (worst 317.6 ps at SS) | `runs/segment_rebuild.rst`, `runs/rebuild.rst` |
| static IR drop | partition 0.4%, top 2.0% | partition 0.35% VDD, 0.22% VSS; top 2.00% VDD, 1.27% VSS (sign-off, est., release 1.1 with two 50 um bump lattices, one a rail); on one 50 um array at its worst alignment, 13 VDD and 12 VSS bumps, the top's drop is estimated at 2.10% VDD with the release's grid and 1.91% VDD, 1.86% VSS with the denser M7 straps (placed scratch top, not sign-off) | `runs/segment_rebuild.rst`, `runs/rebuild.rst`, `runs/mended_rtl.rst` |
| power | | partition 47.0 mW at the workload; whole design 219.2 mW (est., typical-only SRAM views) | `runs/segment_rebuild.rst`, `runs/rebuild.rst` |
| coverage | 90% lines and branches | partition 99.34% / 98.82%, top 95.45% / 91.72% | sign-off coverage, in CI |
| mutants | 26 of 30 caught | partition 27 of 30; top 25 of 30 | sign-off mutants, in CI; `doc/test.rst` |
| scan | 32 chains, within 2% | 32 chains of 978 to 980 flops (0.20%), shift simulation passes on every chain of the partition and of the top's final result | `runs/rebuild.rst` |
| scan-only wire | <= 4% of the whole design's routed wire | whole 5.15% (partition 3.86%, top 8.06% of its own wire) | `runs/rebuild.rst` |
| DRC, LVS | clean | both levels pass (the top's DRC with the own M4 height rule as well) | `runs/segment_rebuild.rst`, `runs/sram_pads.rst`, `runs/rebuild.rst` |

## Building

The project needs the tools installed on this machine: OpenROAD-flow-scripts
(`$FLOW_HOME`, ASAP7 platform), OpenROAD, Yosys, Verilator, Icarus Verilog,
Python 3 with NumPy, KLayout, and the `signoff` command, which is the
project's sign-off and is not part of this repository.

| command | what it does |
|---|---|
| `.ci/run` | the CI test: sign-off's lock, design, bench, coverage and mutant checks of both levels, the partition through global placement with its constraint, floorplan, chain and Vt checks, and `signoff run --early` on both levels |
| `make segment-place`, `make segment-route`, `make segment-gds` | the partition's flow |
| `make views` | the partition's LEF and Liberty, one corner a session |
| `make top-place`, `make top-gds` | the top's flow on the partition's views |
| `make segment-eco`, `make top-eco` | the ECO stage of each level on its routed database, which the hand-off takes |
| `make handoff` | GDS, LEF, Liberty at three corners, netlists with chain order, SPEF, SDC by mode and pin order of both levels, with a manifest, in `build/handoff` |
| `make signoff` | every flow stage whose inputs changed in content, then `signoff` of the partition beside the top's flow, the project's own checks and the hand-off, and of the top after them |
| `make bump-check` | the top's bump file generated again from the top's floorplan and compared with the committed one, which the top's sign-off includes; the top's sign-off targets run it first |
| `make checks` | the project's own checks alone (`scripts/project_checks.sh`): floorplan rules, Vt share, scan chains, scan wire and shift simulation, four-state reset check on the RTL and both netlists, BIST through the TAP on the final netlists, flat timing with the partitions' clock-pin transition |
| `make model` | the reference models' self-checks |
| `scripts/sim_bench.sh segment` or `top` | the testbench runs, as sign-off builds them |

Each flow stage (the partition's base, ECO and views, the top's base and ECO)
ends in a stamp in `build/keys` that depends on a key file listing the
SHA-256 of everything the stage reads, its own Makefile section and the tools
(`scripts/stage_key.py`). A checkout of the same files therefore reuses a
build folder, and a stage runs again when the content of an input changes,
whatever the dates. The flows run at a pinned 12 threads. `make -n` lists every
stage, since it does not run the key scripts.

Generated test vectors in `tests/cases/` are written by `model/gen_segment_cases.py`
and `model/gen_top_cases.py`.

## Closed

- Specification, interface, unit manuals and the design review table with a
  test or run for every finding.
- Bit-accurate Python models of the partition and the decoder, and the cases
  generated from them.
- RTL of both levels at full size, `CORR_TAPS` = 8, frozen at `3b9d8f6`, the
  MAC output registers of `55901f4` and the mends of `148e45e` and `eac904c`.
- Testbenches: partition 12 runs and top 12 runs, all passing on the RTL,
  with throughput, latency and BIST figures within their targets; coverage
  and mutants of both levels in CI.
- Constraints for the four modes at both levels.
- The partition, rebuilt from the frozen RTL with its ECO stage: SIGNOFF PASS
  in a whole recorded run (`runs/segment_rebuild.rst`), with its own checks
  passing (chains, Vt share, four-state reset on its netlist). The partition
  of the mended RTL, made by make at `c36005f`, passes the same way
  (`runs/mended_rtl.rst`; its figures are the partition's rows of
  `runs/signoff.csv`).
- The SRAM pin pads at both levels, legal under the kit's M4 rules with and
  without the SRAMs' metal, and a project deck that holds every M4 shape of
  the whole layout to the height rule, which sign-off runs with the kit's
  (`runs/sram_pads.rst`).
- The top on the signed-off partition, routed and taken through two ECO
  rounds on the partition's final abstract. Make rebuilt it from `bd23612`
  in 4 h 26 min at 12 threads, and a whole recorded sign-off run of the
  rebuild passes every check but mutants (`runs/rebuild.rst`).
- One `make signoff` from a fresh clone, every flow stage found current:
  1 h 57 min for the sign-off of both levels, the project's checks and the
  hand-off, then `make handoff` alone in 7 minutes (`runs/rebuild.rst`).
- Flat timing of the top with its four partitions in every mode and corner
  (`runs/rebuild.rst`).
- Scan at both levels: 32 balanced chains with lockup latches at every change
  of tree, and the shift simulation through every chain on the partition's
  and the top's final netlists.
- BIST of all 19 macros through the TAP on the final netlists of both
  levels, at the slow and fast corners, with injected faults read on their
  own bits, BIST under traffic and a core reset during BIST, on the rebuilt
  layouts in `make signoff` (`runs/netlist_sims.rst`).
- The four-state reset check on the RTL and on the final netlists of both
  levels, all four of the top's sequences included, on the rebuilt layouts
  in `make signoff` (`runs/netlist_sims.rst`).
- Integration notes (`doc/integration.rst`), and `make handoff`, which wrote
  all 27 views of both levels with their manifest from the final results in
  9 minutes.

## Open

Neither level is signed off at this commit. Every open item of release 1.1
is listed with its figure in `signoff/pending`. The main ones:

- The top's sign-off on the mended RTL's layout, with the new bump model and
  grid (drop estimated at 1.91% against 2.0%), the project's checks on both
  levels and the hand-off. The partition's layout of the mended RTL passes
  sign-off, and the top's is routed through both ECO rounds
  (`runs/mended_rtl.rst`).
- The top's mutants score 25 of 30 over all modules (bar 26), the one
  sign-off check that the top does not pass. Better tests raised the score
  from 23 to 25, and each survivor left is explained in `doc/test.rst`.
- Scan wire is 5.15% of the whole design's routed wire against 4%, counting
  the branches that functional nets carry to the next flop's scan input
  (2.95%) with the scan-only nets (2.21%). A probe of every link of the
  rebuilt layouts finds the links under 4 um at 0.79 um of branch on average
  at both levels; with every link held to that, the whole design would still
  be at about 4.56%, and with every chain laid flop against flop (0.5 um a
  link) at 3.69%. 4% needs 0.60 um a link on average, so the estimate points
  to a change of placement, pins or floorplan rather than another order
  (`runs/top_scan_wire.rst`).
  A serpentine start in the partition's ECO re-stitch would save 0.33 points
  and was not built.
- Under the release bars the top fails on its mutation score alone, in
  release 1.1 as in release 1.0 (see below).
- The partition and the top are about twice their first estimates, stated as
  the corrected sizes in the specification (within the limits).

## Release 1.1

Release 1.1 is commit `908587c`. It hands over the databases that make
rebuilds from the committed files: at that commit every flow stage's key
matches the one of the build that made them (partition from `3569a56`, top
from `bd23612`, `runs/rebuild.rst`), so a checkout of it runs the same
stages on the same inputs at 12 threads. The partition's rebuild came out
identical in its DEF to an earlier build, and a second build of the top's
base from a fresh clone came out identical in its DEF and netlists; the
top's ECO stage has been built once.
The design is not signed off: the top's mutation score is below its bar,
and its scan wire (scan-only nets with the branches of shared nets) is above
4% of the whole design's.

| item | state |
|---|---|
| `cca_segment` | `signoff run --release`: SIGNOFF PASS, 29 checks (`runs/rebuild.rst`, Release runs on the rebuilt databases) |
| `cca_top` | `signoff run --release`: SIGNOFF FAIL, 29 checks passed and mutants failed (25 of 30 against 26), an item of the pending list (`runs/rebuild.rst`, Release runs on the rebuilt databases) |
| whole flow | `make signoff` from a fresh clone, every stage current: partition PASS, top OPEN (mutants), project checks all pass but scan wire (5.15%), 1 h 57 min; `make handoff` after it, 27 views in 7 min (`runs/rebuild.rst`) |
| from empty | the stages that make the databases ran under make with content keys: partition base and ECO 3 h 51 min, top base and ECO 4 h 26 min, at 12 threads (`runs/rebuild.rst`); one `make signoff` from an empty build folder, which runs them all in series, has not been run |
| open list | `signoff/pending` |

## Release 1.0

Release 1.0 is commit `1734789`. It handed over the best
routed databases of the time, built stage by stage while their scripts
changed, so that no one commit makes them (`runs/rebuild.rst`); release 1.1
replaces them. The design was not signed off: the top's mutation score was
below its bar, and its scan wire above 4% of the whole design's.

| item | state |
|---|---|
| `cca_segment` | `signoff run --release`: SIGNOFF PASS (`runs/release.rst`) |
| `cca_top` | `signoff run --release`: SIGNOFF FAIL, 29 checks passed and mutants failed (25 of 30 against 26), the one item on the pending list; the recorded run of the same result passes every other check's items (`runs/release.rst`, `runs/top_eco_repair.rst`) |
| flow | the release's top came from the flow of `586971f` and the ECO rounds of `aab6eea` (`runs/top_rebuild.rst`, `runs/top_eco_repair.rst`) |
| views | `make handoff` wrote all 27 views from the final results of both levels (`build/handoff/MANIFEST`, 9 minutes) |
| open list | `signoff/pending` |

`make signoff` and `make handoff` from a clean checkout were not run for the
release's databases; they ran later on the rebuilt ones (see Closed).
Summed from the logs of the runs that made its databases, one serial
rebuild takes about 15 hours (`runs/release.rst`). Later commits key every
flow stage on the content of its inputs, so a checkout reuses a build folder
whose stages are current: the partition's stages, rebuilt by make in 3 h 51 min
at 12 threads, were found current in 1.4 s from a fresh clone (`runs/rebuild.rst`).
