#!/usr/bin/env python3
"""Chain order of the whole design: the top's, with each partition segment
replaced by its elements from the partition's own chain order."""

import argparse
import os
import re
import sys

COLUMNS = "chain position instance cell clock_net tree inverting flops"
SEGMENT_PIN = re.compile(r"^(.+)/scan_in\[(\d+)\]$")


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 8 or fields[6] not in ("yes", "no") or not fields[7].isdigit():
                sys.exit(f"{path}:{number}: unreadable line: {line.strip()}")
            chain, position = int(fields[0]), int(fields[1])
            rows = chains.setdefault(chain, [])
            if position != len(rows):
                sys.exit(f"{path}:{number}: chain {chain} position {position} out of order")
            rows.append(fields)
    if not chains:
        sys.exit(f"{path}: no chains")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("segment")
    parser.add_argument("output")
    parser.add_argument("--chains", type=int, default=32)
    args = parser.parse_args()

    top = read_chains(args.top)
    segment = read_chains(args.segment)
    if sorted(top) != list(range(args.chains)):
        sys.exit(f"{args.top}: chains {sorted(top)}, not 0 to {args.chains - 1}")

    # a segment without its two ports
    inner = {}
    for index, rows in segment.items():
        if rows[0][3] != "port" or rows[-1][3] != "port" or len(rows) < 3:
            sys.exit(f"{args.segment}: segment {index} does not run from port to port")
        inner[index] = rows[1:-1]

    lines = []
    counts = {}
    seen = set()
    for chain in sorted(top):
        position = 0
        flops = 0
        for row in top[chain]:
            match = SEGMENT_PIN.match(row[2])
            if row[3] != "cca_segment":
                expanded = [row]
            elif match and int(match.group(2)) in inner:
                instance, index = match.group(1), int(match.group(2))
                if int(row[7]) != sum(int(fields[7]) for fields in inner[index]):
                    sys.exit(f"{args.top}: {row[2]} counts {row[7]} flops, the partition's segment {index} has another number")
                expanded = [
                    [row[0], "", f"{instance}/{fields[2]}", fields[3], f"{instance}/{fields[4]}",
                     f"{instance}/{fields[5]}", fields[6], fields[7]]
                    for fields in inner[index]
                ]
            else:
                sys.exit(f"{args.top}: chain {chain} enters {row[2]}, which is no segment of {args.segment}")
            for fields in expanded:
                if fields[3] != "port":
                    if fields[2] in seen:
                        sys.exit(f"{args.output}: {fields[2]} is on two chains")
                    seen.add(fields[2])
                fields = [str(chain), str(position)] + fields[2:]
                lines.append(" ".join(fields))
                flops += int(fields[7])
                position += 1
        counts[chain] = flops

    shortest = min(counts.values())
    longest = max(counts.values())
    with open(args.output, "w") as handle:
        handle.write(f"# whole design from {os.path.basename(args.top)} and {os.path.basename(args.segment)}\n")
        handle.write(f"# {COLUMNS}\n")
        handle.write("\n".join(lines) + "\n")
    print(f"{len(counts)} chains of {shortest} to {longest} flops, {len(seen)} scan elements, written to {args.output}")


if __name__ == "__main__":
    main()
