#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with the database or
repository file and the commit it came from. Fails on a missing, empty or
unexpected file."""

import argparse
import datetime
import os
import re
import subprocess
import sys

LEVELS = {"cca_segment": "segment", "cca_top": "top"}
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "capture", "bist")


def git(root, *command):
    result = subprocess.run(["git", "-C", root, *command], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"git {' '.join(command)}: {result.stderr.strip()}")
    return result.stdout.rstrip("\n")


def stamp(path):
    moment = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M UTC")


def database_commit(root, path):
    seconds = int(os.path.getmtime(path))
    commit = git(root, "log", "-1", f"--before=@{seconds}", "--format=%h")
    if not commit:
        sys.exit(f"{path}: no commit is older than the database")
    return commit


def last_line(path, pattern):
    if not os.path.isfile(path):
        sys.exit(f"{path}: missing log")
    with open(path) as handle:
        found = [line.rstrip() for line in handle if re.match(pattern, line)]
    if not found:
        sys.exit(f"{path}: no line matching {pattern}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True, help="folder of the hand-off's logs")
    parser.add_argument("--segment", required=True, help="partition results folder")
    parser.add_argument("--top", required=True, help="top results folder")
    parser.add_argument("--rules", nargs="+", required=True, help="extraction rule files of the kit")
    args = parser.parse_args()

    root = git(os.path.dirname(os.path.abspath(__file__)), "rev-parse", "--show-toplevel")
    head = git(root, "rev-parse", "--short", "HEAD")
    changed = sorted(line[3:] for line in git(root, "status", "--porcelain", "--", "constraints", "scripts",
                                               "flow", "Makefile").splitlines())

    def show(path):
        path = os.path.abspath(path)
        return os.path.relpath(path, root) if path.startswith(root + os.sep) else path

    # one rule set gives one SPEF for every corner
    rules = [path for path in args.rules if os.path.isfile(path)]
    if len(rules) != 1:
        sys.exit(f"extraction rules {args.rules}: {len(rules)} files found; per-corner SPEF is not written here")

    results = {"cca_segment": args.segment, "cca_top": args.top}
    sources = {}
    rows = []
    for design, level in LEVELS.items():
        folder = results[design]
        database = os.path.join(folder, "6_final.odb")
        for name in ("6_final.odb", "6_final.gds", "6_final.v", "6_final.spef"):
            if not os.path.isfile(os.path.join(folder, name)):
                sys.exit(f"{folder}: no {name}")
        commit = database_commit(root, database)
        sources[design] = (folder, database, commit)

        def add(name, source, note, commit=commit):
            rows.append((f"{design}/{name}", show(source), commit, note))

        gds_note = "merged with the partition's GDS" if design == "cca_top" else ""
        add(f"{design}.gds", os.path.join(folder, "6_final.gds"), gds_note)
        add(f"{design}.lef", database, "write_abstract_lef")
        for corner in CORNERS:
            add(f"{design}_{corner}.lib", database, "write_timing_model with 6_final.spef")
        add(f"{design}.v", os.path.join(folder, "6_final.v"), "scan-inserted")
        add(f"{design}.spef", os.path.join(folder, "6_final.spef"), "every corner")
        for mode in MODES:
            sdc = os.path.join(root, "constraints", level, f"{mode}.sdc")
            modified = show(sdc) in changed
            add(f"{design}_{mode}.sdc", sdc, "", commit=head + (" (modified)" if modified else ""))
        add(f"{design}.pins", database, "pin, edge, layer, position")
        add(f"{design}.chains", database, "chain order of this level")
    rows.append(("cca_top/cca_top_flat.chains", "cca_top.chains, cca_segment.chains", sources["cca_top"][2],
                 "32 chains of the whole design"))

    # every file present, non-empty and accounted for
    expected = {row[0] for row in rows}
    present = set()
    for directory, _, files in os.walk(args.handoff):
        for name in files:
            present.add(os.path.relpath(os.path.join(directory, name), args.handoff))
    present.discard("MANIFEST")
    missing = sorted(expected - present)
    extra = sorted(present - expected)
    empty = sorted(name for name in expected & present if os.path.getsize(os.path.join(args.handoff, name)) == 0)
    if missing or extra or empty:
        sys.exit(f"{args.handoff}: missing {missing}, unexpected {extra}, empty {empty}")

    notes = []
    estimates = []
    for design in LEVELS:
        for corner in CORNERS:
            name = f"{design}/{design}_{corner}.lib"
            with open(os.path.join(args.handoff, name)) as handle:
                header = handle.read(4096)
            match = re.search(r'^\s*comment\s*:\s*"(.*)";', header, re.MULTILINE)
            if match is None:
                sys.exit(f"{name}: no comment attribute in the header")
            if match.group(1).startswith("Estimate"):
                estimates.append(f"{name.split('/')[1]}")
    if estimates:
        notes.append(f"Liberty marked as estimates, since the SRAMs have typical views only: {', '.join(estimates)}.")
    notes.append(f"The kit's extraction has one rule set ({os.path.basename(rules[0])}), so each level has one "
                 "SPEF, which serves the slow, typical and fast corners.")
    merge = last_line(os.path.join(args.work, "merge_gds.log"), r"\S+: \S+, \S+ (identical to|replaced by) \S+$")[-1]
    top_name, cell, state, source = re.match(r"\S+: (\S+), (\S+) (identical to|replaced by) (\S+)$", merge).groups()
    if state == "identical to":
        notes.append(f"The {cell} cell of {top_name}.gds is identical to {show(source)}.")
    else:
        notes.append(f"The {cell} cell of {top_name}.gds differed from {show(source)} and was replaced by it.")
    for design in LEVELS:
        log = os.path.join(args.work, f"chains_{design}.log")
        verdicts = last_line(log, r"(PASS|FAIL) \w+:")
        failed = [line.split(":")[0].split()[1] for line in verdicts if line.startswith("FAIL")]
        summary = f"failing {', '.join(failed)}" if failed else "all passing"
        notes.append(f"Chain order of {design} traced with its checks, {summary} (the project checks judge them).")
    notes.append("The SDC files take their port budgets from at_mean_arrival of the sign-off's sdc.tcl, "
                 "which a receiving flow must provide.")

    width = max(len(row[0]) for row in rows)
    source_width = max(len(row[1]) for row in rows)
    lines = [
        "Squaresail-CCA hand-off views",
        "",
        f"Written {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')} by make handoff at commit {head}"
        + (f", with local changes to {', '.join(changed)}." if changed else "."),
    ]
    for design, (folder, database, commit) in sources.items():
        lines.append(f"{design} from {show(folder)}, whose 6_final.odb was written {stamp(database)}; "
                     f"the last commit before it is {commit}.")
    lines += ["", f"{'file':<{width}}  {'source':<{source_width}}  commit"]
    for name, source, commit, note in rows:
        lines.append(f"{name:<{width}}  {source:<{source_width}}  {commit}{'  ' + note if note else ''}")
    lines += ["", "Notes:"] + [f"- {note}" for note in notes]

    with open(os.path.join(args.handoff, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"manifest of {len(rows)} files written to {os.path.join(args.handoff, 'MANIFEST')}")


if __name__ == "__main__":
    main()
