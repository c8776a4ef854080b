#!/usr/bin/env python3
"""Abstract LEF of the partition with its blanket obstructions cut back from the pin edge.

The bloated abstract covers every occupied layer over the whole footprint,
pins included, so that the top's global router finds no way out of the
gcells that hold the pins. Below the strip along the north edge the
blanket stays; inside the strip the exact shapes of the routed partition
stand in for it.
"""

import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def split_obs(lines, path):
    start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        sys.exit(f"{path}: no OBS section")
    end = next((i for i in range(start + 1, len(lines)) if lines[i].strip() == "END"), None)
    if end is None:
        sys.exit(f"{path}: OBS section not closed")
    return start, end


def read_shapes(lines, start, end, path):
    shapes = []
    layer = None
    for number in range(start + 1, end):
        line = lines[number]
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if match and layer is not None:
            shapes.append((layer, tuple(float(value) for value in match.groups())))
            continue
        if line.strip():
            sys.exit(f"{path}:{number + 1}: unparsed obstruction line: {line.strip()}")
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bloated")
    parser.add_argument("exact")
    parser.add_argument("output")
    parser.add_argument("--strip", type=float, required=True, help="depth of the strip below the north edge, um")
    args = parser.parse_args()

    with open(args.bloated) as handle:
        bloated = handle.read().splitlines()
    with open(args.exact) as handle:
        exact = handle.read().splitlines()

    size = next((line for line in bloated if line.strip().startswith("SIZE")), None)
    if size is None:
        sys.exit(f"{args.bloated}: no SIZE")
    height = float(size.split()[3])
    cut = round(height - args.strip, 4)

    start, end = split_obs(bloated, args.bloated)
    blanket = read_shapes(bloated, start, end, args.bloated)
    exact_start, exact_end = split_obs(exact, args.exact)
    detail = read_shapes(exact, exact_start, exact_end, args.exact)

    layers = []
    for layer, _ in blanket + detail:
        if layer not in layers:
            layers.append(layer)

    body = ["  OBS"]
    kept = 0
    for layer in layers:
        rects = []
        for name, (x1, y1, x2, y2) in blanket:
            if name == layer:
                rects.append((x1, y1, x2, min(y2, cut)))
        for name, (x1, y1, x2, y2) in detail:
            if name == layer and y2 > cut:
                rects.append((x1, y1, x2, y2))
                kept += 1
        if rects:
            body.append(f"    LAYER {layer} ;")
            body.extend(f"     RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;" for x1, y1, x2, y2 in rects)

    with open(args.output, "w") as handle:
        handle.write("\n".join(bloated[:start] + body + bloated[end:]) + "\n")
    print(f"obstructions cut at y = {cut:g} um; {kept} exact shapes kept in the strip")


if __name__ == "__main__":
    main()
