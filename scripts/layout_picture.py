#!/usr/bin/env python3
"""$PYTHON_EXE scripts/layout_picture.py DATABASE.odb PICTURE.png [--width PIXELS]"""

import argparse
import os
import re
import struct
import subprocess
import sys
import tempfile
import zlib

PARTITION_MASTERS = ("cca_segment",)
SIGNAL_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
LOWEST_GRID_LAYER = 4

BACKGROUND = (255, 255, 255)
INK = (40, 40, 40)
STYLES = {
    "partition": ((215, 200, 235), 0.9, "partition"),
    "sram": ((70, 105, 160), 0.9, "SRAM"),
    "cells": ((240, 215, 110), 0.5, "standard cells"),
    "M2": ((60, 110, 230), 0.3, "M2"),
    "M3": ((220, 60, 60), 0.3, "M3"),
    "M4": ((20, 150, 60), 0.6, "M4"),
    "M5": ((235, 135, 0), 0.85, "M5"),
    "M6": ((150, 60, 190), 0.9, "M6"),
    "M7": ((0, 165, 175), 0.95, "M7"),
    "grid": ((110, 110, 110), 0.12, "supply grid"),
    "keepout": ((200, 200, 200), 0.6, "keep-out"),
}

# each layer is drawn where it covers this share of a pixel, because wires are far thinner than one
WIRE_THRESHOLD = 0.1

# short wires are left out, because at this scale they only hide the cells they connect
MINIMUM_WIRE = 1.0

# cells are drawn as the area where they fill this share of a square window of this size (um)
CELL_THRESHOLD = 0.25
CELL_WINDOW = 1.0


def dump_shapes(database, shapes_path):
    import odb

    chip = odb.read_db(odb.dbDatabase.create(), database).getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"error: no block in {database}")
    block = chip.getBlock()
    lines = []

    die = block.getDieArea()
    lines.append(f"block {block.getName()} {block.getDbUnitsPerMicron()}")
    lines.append(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}")

    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        corners = f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"
        if master.isBlock():
            lines.append(f"macro {inst.getName()} {master.getName()} {corners}")
        elif master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW"):
            lines.append(f"cell {corners}")

    # an obstruction on the top routing layer marks chip area that the block must leave free
    top_level = max(layer.getRoutingLevel() for layer in block.getTech().getLayers())
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer()
        if layer is not None and layer.getRoutingLevel() == top_level:
            lines.append(f"keepout {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")

    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        continue
                    layer = box.getTechLayer()
                    if layer.getRoutingLevel() >= LOWEST_GRID_LAYER:
                        lines.append(f"grid {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            segment = odb.dbWirePathShape()
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    continue
                lines.append(f"wire {segment.layer.getName()} {shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}")

    lines.append("end")
    with open(shapes_path, "w") as out:
        out.write("\n".join(lines) + "\n")


def read_shapes(shapes_path):
    import klayout.db as kdb

    design = {"macros": [], "regions": {}}
    ended = False
    with open(shapes_path) as source:
        for line in source:
            fields = line.split()
            kind = fields[0]
            if kind == "block":
                design["name"] = fields[1]
                design["dbu"] = int(fields[2])
            elif kind == "die":
                design["die"] = kdb.Box(*map(int, fields[1:5]))
            elif kind == "macro":
                design["macros"].append((fields[1], fields[2], kdb.Box(*map(int, fields[3:7]))))
            elif kind in ("cell", "keepout", "grid"):
                design["regions"].setdefault(kind, kdb.Region()).insert(kdb.Box(*map(int, fields[1:5])))
            elif kind == "wire":
                box = kdb.Box(*map(int, fields[2:6]))
                if max(box.width(), box.height()) >= MINIMUM_WIRE * design["dbu"]:
                    design["regions"].setdefault(fields[1], kdb.Region()).insert(box)
            elif kind == "end":
                ended = True
            else:
                raise SystemExit(f"error: unexpected line in the shape dump: {line.strip()}")
    if not ended or "die" not in design:
        raise SystemExit("error: the shape dump is incomplete")
    return design


class Canvas:
    def __init__(self, origin, pixel, width, height):
        import numpy

        self.numpy = numpy
        self.origin = origin
        self.pixel = pixel
        self.width = width
        self.height = height
        self.image = numpy.empty((height, width, 3))
        self.image[:] = BACKGROUND

    def coverage(self, region):
        import klayout.db as kdb

        step = kdb.Vector(self.pixel, self.pixel)
        area = region.merged().rasterize(self.origin, step, step, self.width, self.height)
        return self.numpy.array(area)[::-1] / float(self.pixel * self.pixel)

    def smooth(self, values, window):
        numpy = self.numpy
        for axis in (0, 1):
            size = values.shape[axis]
            sums = numpy.concatenate([numpy.zeros_like(values.take([0], axis)), values], axis).cumsum(axis)
            upper = numpy.clip(numpy.arange(size) + window // 2 + 1, 0, size)
            lower = numpy.clip(numpy.arange(size) - window // 2, 0, size)
            values = (sums.take(upper, axis) - sums.take(lower, axis)) / window
        return values

    def blend(self, alpha, color):
        alpha = alpha[..., None]
        self.image = self.image * (1.0 - alpha) + self.numpy.array(color) * alpha

    def paint(self, region, color, opacity, threshold=WIRE_THRESHOLD, window=1):
        if region.is_empty():
            return
        coverage = self.coverage(region)
        if window > 1:
            coverage = self.smooth(coverage, window)
        self.blend((coverage >= threshold) * opacity, color)

    def frame(self, boxes, color, thickness):
        import klayout.db as kdb

        edge = thickness * self.pixel
        region = kdb.Region()
        for box in boxes:
            region.insert(kdb.Region(box) - kdb.Region(box.enlarged(-edge, -edge)))
        self.paint(region, color, 1.0, threshold=0.5)

    def text_box(self, string, size):
        import klayout.db as kdb

        return kdb.TextGenerator.default_generator().text(string, 1.0, size).bbox()

    def text(self, string, x, y, size, align="left", color=INK, halo=False):
        import klayout.db as kdb

        glyphs = kdb.TextGenerator.default_generator().text(string, 1.0, size)
        bounds = glyphs.bbox()
        dx = {"left": 0, "center": -bounds.width() // 2, "right": -bounds.width()}[align]
        glyphs.move(x + dx - bounds.left, y - bounds.height() // 2 - bounds.bottom)
        if halo:
            self.paint(kdb.Region(glyphs.bbox().enlarged(2 * self.pixel, 2 * self.pixel)), BACKGROUND, 0.8, threshold=0.5)

        # text keeps four grey levels for legibility
        alpha = self.numpy.round(self.numpy.clip(self.coverage(glyphs) * 1.5, 0.0, 1.0) * 3) / 3
        self.blend(alpha, color)
        return bounds.width()

    def write_png(self, path):
        numpy = self.numpy
        # overlaps can give more colours than a palette holds, so they are rounded until they fit
        for step in (1, 2, 4, 8, 16):
            pixels = numpy.clip(numpy.rint(self.image / step) * step, 0, 255).astype(numpy.uint8)
            colors, index = numpy.unique(pixels.reshape(-1, 3), axis=0, return_inverse=True)
            if len(colors) <= 256:
                break
        rows = index.reshape(self.height, self.width).astype(numpy.uint8)
        filtered = numpy.hstack([numpy.zeros((self.height, 1), numpy.uint8), rows])

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", header))
            out.write(chunk(b"PLTE", colors.astype(numpy.uint8).tobytes()))
            out.write(chunk(b"IDAT", zlib.compress(filtered.tobytes(), 9)))
            out.write(chunk(b"IEND", b""))


def short_name(instance, master=""):
    name = re.sub(r"^u_", "", re.sub(r"[./]u_macro$", "", instance))
    size = re.search(r"(\d+x\d+)$", master)
    return name.upper(), size.group(1).upper() if size else master.upper()


def place_label(canvas, lines, box, die, size, gap, color):
    width = max(canvas.text_box(line, size).width() for line in lines)
    height = 2 * size * len(lines)
    center = box.center()
    if box.width() > width + 2 * gap and box.height() > height:
        for row, line in enumerate(lines):
            offset = (len(lines) - 1 - 2 * row) * size
            canvas.text(line, center.x, center.y + offset, size, "center", color)
        return
    string = " ".join(lines)
    width = canvas.text_box(string, size).width()
    if box.left - gap - width > die.left:
        canvas.text(string, box.left - gap, center.y, size, "right", halo=True)
    elif box.right + gap + width < die.right:
        canvas.text(string, box.right + gap, center.y, size, halo=True)
    else:
        canvas.text(string, center.x, box.top + gap + size // 2, size, "center", halo=True)


def draw(design, png_path, width):
    import klayout.db as kdb

    die = design["die"]
    regions = design["regions"]
    margin = die.width() // 60
    pixel = -(-(die.width() + 2 * margin) // width)
    text_size = 13 * pixel
    legend_height = 3 * text_size
    height = -(-(die.height() + 2 * margin + legend_height) // pixel)
    origin = kdb.Point(die.left - margin, die.bottom - margin - legend_height)
    canvas = Canvas(origin, pixel, width, height)

    # floorplan
    partitions = [(name, box) for name, master, box in design["macros"] if master in PARTITION_MASTERS]
    srams = [(name, master, box) for name, master, box in design["macros"] if master not in PARTITION_MASTERS]
    canvas.paint(regions.get("keepout", kdb.Region()), *STYLES["keepout"][:2])
    window = max(1, round(CELL_WINDOW * design["dbu"] / pixel))
    canvas.paint(regions.get("cell", kdb.Region()), *STYLES["cells"][:2], threshold=CELL_THRESHOLD, window=window)
    canvas.paint(kdb.Region([box for _, box in partitions]), *STYLES["partition"][:2])
    canvas.paint(kdb.Region([box for _, _, box in srams]), *STYLES["sram"][:2])

    # routing and supply
    for layer in SIGNAL_LAYERS:
        canvas.paint(regions.get(layer, kdb.Region()), *STYLES[layer][:2])
    canvas.paint(regions.get("grid", kdb.Region()), *STYLES["grid"][:2])

    # outlines and labels
    canvas.frame([die], INK, 2)
    canvas.frame([box for _, box in partitions] + [box for _, _, box in srams], INK, 1)
    for name, box in partitions:
        place_label(canvas, [short_name(name)[0]], box, die, 1.5 * text_size, text_size, INK)
    for name, master, box in srams:
        place_label(canvas, short_name(name, master), box, die, text_size, text_size // 2, BACKGROUND)
    keepout = regions.get("keepout", kdb.Region())
    if not keepout.is_empty():
        center = keepout.bbox().center()
        canvas.text("KEEP-OUT", center.x, center.y, 1.5 * text_size, "center")

    # legend
    present = {"partition": partitions, "sram": srams, "cells": "cell" in regions, "grid": "grid" in regions,
               "keepout": "keepout" in regions}
    present.update({layer: layer in regions for layer in SIGNAL_LAYERS})
    entries = [entry for entry in STYLES if present[entry]]
    x = die.left
    y = die.bottom - margin - legend_height // 2
    x += canvas.text(design["name"].upper(), x, y, 1.3 * text_size) + 2 * text_size
    for entry in entries:
        color, opacity, label = STYLES[entry]
        swatch = kdb.Box(x, y - text_size // 2, x + 2 * text_size, y + text_size // 2)
        canvas.paint(kdb.Region(swatch), color, opacity, threshold=0.5)
        canvas.frame([swatch], INK, 1)
        x += 2 * text_size + text_size // 2
        x += canvas.text(label.upper(), x, y, text_size) + int(1.5 * text_size)

    canvas.write_png(png_path)
    print(f"picture: {png_path} {canvas.width}x{canvas.height} px, {os.path.getsize(png_path)} bytes")


def main():
    parser = argparse.ArgumentParser(description="Draw an OpenROAD database as a PNG.")
    parser.add_argument("database")
    parser.add_argument("picture")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--dump", action="store_true", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.dump:
        dump_shapes(arguments.database, arguments.picture)
        return
    if not os.path.isfile(arguments.database):
        raise SystemExit(f"error: no database at {arguments.database}")

    # OpenROAD's Python has odb but not klayout, so this file runs twice
    openroad = os.environ.get("OPENROAD_EXE", "openroad")
    with tempfile.TemporaryDirectory() as scratch:
        shapes_path = os.path.join(scratch, "shapes.txt")
        command = [openroad, "-python", "-no_init", "-exit", os.path.abspath(__file__),
                   "--dump", os.path.abspath(arguments.database), shapes_path]
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise SystemExit(f"error: cannot run {openroad}: {error}")
        if result.returncode != 0 or not os.path.isfile(shapes_path):
            sys.stderr.write(result.stdout)
            raise SystemExit(f"error: {openroad} could not read {arguments.database}")
        design = read_shapes(shapes_path)
    draw(design, arguments.picture, arguments.width)


if __name__ == "__main__":
    main()
