"""Floorplan and scan rules on a placed database.

    bash scripts/check_floorplan.sh [segment|top|all]

runs this on each level's newest placed database under build/ (SEGMENT_DB and TOP_DB
override them). Directly:

    openroad -python -no_init -exit scripts/check_floorplan.py --level top \
        --odb TOP.odb --config flow/top/config.mk --segment-odb SEGMENT.odb
    openroad -python -no_init -exit scripts/check_floorplan.py --level segment \
        --odb SEGMENT.odb --config flow/segment/config.mk

Each broken rule prints one line starting with FAIL, and the exit status is 1. Utilization is
the standard-cell area (taps and flow buffers included) over the row area of the region, and it
must lie within 52% -5/+5 points. The top's region is the northwest quarter east of P0. The
top's chains count each partition segment at its length in SEGMENT.odb.

To see it fail, tests/cases/floorplan/notch_intruder.py copies a placed top with one cell
moved into the notch; the check then names that cell and exits with 1:

    openroad -python -no_init -exit tests/cases/floorplan/notch_intruder.py TOP.odb BAD.odb
    TOP_DB=BAD.odb bash scripts/check_floorplan.sh top
"""

import argparse
import re
import sys

import odb
from openroad import Design, Tech

START_UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 5.0
CHANNEL_MAX = 12.0
SIGNAL_TOP = {"top": "M7", "segment": "M6"}
SUPPLY_TOP = {"top": "M9", "segment": "M6"}
SIGNAL_BOTTOM = "M1"
CHAINS = {"top": 32, "segment": 8}
CHAIN_BALANCE = 0.02
SEGMENT_CHAINS = 8
PARTITION_TOP_LAYER = "M6"
FLIPS = {"R0", "MY", "R180", "MX"}

failures = []
designs = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def note(message):
    print("     " + message)


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def load(path):
    # the design objects own the database, so they live as long as the check
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    designs.append((tech, design))
    return design.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def area_um2(block, value):
    return value / block.getDbUnitsPerMicron() ** 2


def overlaps(box, area):
    return box[0] < area[2] and area[0] < box[2] and box[1] < area[3] and area[1] < box[3]


def corners(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def layer_level(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def is_supply(net):
    return net is not None and net.getSigType() in ("POWER", "GROUND")


def row_area(block, region):
    area = 0
    for row in block.getRows():
        box = corners(row.getBBox())
        x0, y0 = max(box[0], region[0]), max(box[1], region[1])
        x1, y1 = min(box[2], region[2]), min(box[3], region[3])
        if x1 > x0 and y1 > y0:
            area += (x1 - x0) * (y1 - y0)
    return area


def cell_area(block, region):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller():
            continue
        box = corners(inst.getBBox())
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if region[0] <= centre_x < region[2] and region[1] <= centre_y < region[3]:
            area += (box[2] - box[0]) * (box[3] - box[1])
    return area


def check_utilization(block, name, regions):
    rows = sum(row_area(block, region) for region in regions)
    cells = sum(cell_area(block, region) for region in regions)
    if rows == 0:
        fail(f"utilization: {name} has no rows")
        return
    utilization = 100.0 * cells / rows
    note(f"utilization of {name}: {utilization:.1f}% ({area_um2(block, cells):.0f} um2 of cells "
         f"on {area_um2(block, rows):.0f} um2 of rows)")
    if abs(utilization - START_UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization: {name} at {utilization:.1f}%, outside {START_UTILIZATION:.0f}% "
             f"+-{UTILIZATION_TOLERANCE:.0f}")


def pin_boxes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box


def check_pin_sides(block, level):
    die = corners(block.getDieArea())
    sides = {"west": 0, "south": 1, "east": 2, "north": 3}
    for bterm in block.getBTerms():
        if is_supply(bterm.getNet()):
            continue
        name = bterm.getName()
        if level == "segment":
            side = "north"
        elif name.startswith("sample_"):
            side = "west"
        else:
            side = "south"
        boxes = list(pin_boxes(bterm))
        if not boxes:
            fail(f"pins: {name} is not placed")
            continue
        for box in boxes:
            edge = sides[side]
            if corners(box)[edge] != die[edge]:
                fail(f"pins: {name} is not on the {side} edge")
                break


def check_macros(block):
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        if inst.getOrient() not in FLIPS:
            fail(f"macros: {inst.getName()} is turned to {inst.getOrient()}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(f"macros: {inst.getName()} is {inst.getPlacementStatus()}, not fixed")


def check_segment_macros(block):
    """The partition's SRAMs stand on its south or east core edge."""
    core = corners(block.getCoreArea())
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = corners(inst.getBBox())
            if box[1] != core[1] and box[2] != core[2]:
                fail(f"macros: {inst.getName()} is on neither the south nor the east core edge")


def check_settings(settings):
    if float(settings.get("TOP_START_UTILIZATION", "nan")) != START_UTILIZATION:
        fail(f"settings: TOP_START_UTILIZATION is {settings.get('TOP_START_UTILIZATION')}, "
             f"planned {START_UTILIZATION:.0f}")
    if not float(settings.get("TOP_CHANNEL_MAX", "nan")) <= CHANNEL_MAX:
        fail(f"settings: TOP_CHANNEL_MAX is {settings.get('TOP_CHANNEL_MAX')}, limit {CHANNEL_MAX:.0f}")


def check_layers(block, tech, level, settings):
    signal_top = layer_level(tech, SIGNAL_TOP[level])
    supply_top = layer_level(tech, SUPPLY_TOP[level])
    bottom = layer_level(tech, SIGNAL_BOTTOM)
    configured = settings.get("MAX_ROUTING_LAYER")
    if configured is None:
        fail("layers: the flow settings give no MAX_ROUTING_LAYER")
    elif layer_level(tech, configured) > signal_top:
        fail(f"layers: the flow routes up to {configured}, above {SIGNAL_TOP[level]}")

    for bterm in block.getBTerms():
        for box in pin_boxes(bterm):
            level_of_pin = box.getTechLayer().getRoutingLevel()
            limit = supply_top if is_supply(bterm.getNet()) else signal_top
            if level_of_pin > limit or level_of_pin < bottom:
                fail(f"layers: pin {bterm.getName()} on {box.getTechLayer().getName()}")

    for net in block.getNets():
        if is_supply(net):
            for swire in net.getSWires():
                for box in swire.getWires():
                    layer = box_layer(box)
                    if layer.getRoutingLevel() > supply_top:
                        fail(f"layers: {net.getName()} grid on {layer.getName()}")
                        break
            continue
        for guide in net.getGuides():
            if guide.getLayer().getRoutingLevel() > signal_top:
                fail(f"layers: {net.getName()} routed on {guide.getLayer().getName()}")
                break
        for shape in wire_shapes(net):
            layer = shape.getTechVia().getTopLayer() if shape.isVia() else shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > signal_top:
                fail(f"layers: {net.getName()} wired on {layer.getName()}")
                break


def box_layer(box):
    """Routing layer of a wire, or the upper layer of a via."""
    if not box.isVia():
        return box.getTechLayer()
    via = box.getBlockVia() or box.getTechVia()
    return via.getTopLayer()


def wire_shapes(net):
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            yield shape.shape


def check_keepout(block, tech, notch):
    covered_layers = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if all(a <= b for a, b in zip(corners(box)[:2], notch[:2])) and \
                all(a >= b for a, b in zip(corners(box)[2:], notch[2:])):
            covered_layers.add(box.getTechLayer().getName())
    for layer in tech.getLayers():
        if layer.getType() in ("ROUTING", "CUT") and layer.getName() not in covered_layers:
            fail(f"notch: no obstruction over it on {layer.getName()}")
    if not any(not blockage.isSoft() and corners(blockage.getBBox())[:2] <= notch[:2]
               and corners(blockage.getBBox())[2:] >= notch[2:] for blockage in block.getBlockages()):
        fail("notch: no placement blockage over it")

    for row in block.getRows():
        if overlaps(corners(row.getBBox()), notch):
            fail(f"notch: row {row.getName()} enters it")
    for inst in block.getInsts():
        if overlaps(corners(inst.getBBox()), notch):
            fail(f"notch: cell {inst.getName()} ({inst.getMaster().getName()}) lies in it")
    for bterm in block.getBTerms():
        for box in pin_boxes(bterm):
            if overlaps(corners(box), notch):
                fail(f"notch: pin {bterm.getName()} lies in it")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if overlaps(corners(box), notch):
                    kind = "via" if box.isVia() else box.getTechLayer().getName()
                    fail(f"notch: {net.getName()} grid shape ({kind}) lies in it")
                    break
        for shape in wire_shapes(net):
            if overlaps(corners(shape.getBox()), notch):
                fail(f"notch: wire of {net.getName()} lies in it")
                break


def segment_pins_face(inst, edge):
    box = corners(inst.getBBox())
    limit = inst.getBlock().getDbUnitsPerMicron()
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            continue
        pin = corners(iterm.getBBox())
        distance = box[3] - pin[3] if edge == "north" else pin[1] - box[1]
        if distance > limit:
            return False
    return True


def check_partitions(block, tech, die, notch):
    segments = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "cca_segment":
            found = re.fullmatch(r"u_segment([0-3])", inst.getName())
            if not found:
                fail(f"partitions: unexpected instance {inst.getName()}")
                continue
            segments[int(found.group(1))] = inst
    if sorted(segments) != [0, 1, 2, 3]:
        fail(f"partitions: found {sorted(segments)}, expected 0 to 3")
        return None

    master = segments[0].getMaster()
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            for geometry in mpin.getGeometry():
                if geometry.getTechLayer().getRoutingLevel() > layer_level(tech, PARTITION_TOP_LAYER):
                    fail(f"partitions: abstract pin {mterm.getName()} on {geometry.getTechLayer().getName()}")
    for geometry in master.getObstructions():
        layer = geometry.getTechLayer()
        if layer.getType() == "ROUTING" and layer.getRoutingLevel() > layer_level(tech, PARTITION_TOP_LAYER):
            fail(f"partitions: abstract obstruction on {layer.getName()}")

    box = {index: corners(inst.getBBox()) for index, inst in segments.items()}
    for index in (1, 2, 3):
        if segments[index].getOrient() != "R0":
            fail(f"partitions: u_segment{index} is {segments[index].getOrient()}, planned R0 (N)")
        if box[index][1] != die[1]:
            fail(f"partitions: u_segment{index} does not sit on the south edge")
        if not segment_pins_face(segments[index], "north"):
            fail(f"partitions: u_segment{index} has pins away from the channel")
    if segments[0].getOrient() != "MX":
        fail(f"partitions: u_segment0 is {segments[0].getOrient()}, planned MX (FS)")
    if not segment_pins_face(segments[0], "south"):
        fail("partitions: u_segment0 has pins away from the channel")
    if not box[1][0] < box[2][0] < box[3][0]:
        fail("partitions: P1, P2 and P3 are not in a row from west to east")
    if box[0][0] != box[1][0] or box[0][1] < box[1][3]:
        fail("partitions: u_segment0 is not directly above u_segment1")
    if box[0][1] != notch[1]:
        fail("partitions: u_segment0 does not start at the quarter's south edge")

    channels = {
        "P0-P1": box[0][1] - box[1][3],
        "P1-P2": box[2][0] - box[1][2],
        "P2-P3": box[3][0] - box[2][2],
    }
    for name, gap in channels.items():
        gap = um(block, gap)
        note(f"channel {name}: {gap:.3f} um")
        if gap < 0 or gap > CHANNEL_MAX:
            fail(f"channels: {name} is {gap:.3f} um, limit {CHANNEL_MAX:.0f}")
    return box


def check_top_region(block, box, notch, die):
    region = (box[0][2], notch[1], notch[0], die[3])
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() and master.getName() != "cca_segment":
            sram = corners(inst.getBBox())
            if not (region[0] <= sram[0] and region[1] <= sram[1] and sram[2] <= region[2] and sram[3] <= region[3]):
                fail(f"top region: SRAM {inst.getName()} lies outside it")
    check_utilization(block, "the top's region", [region])


def scan_sink(net, segment_lengths, depth=0):
    """The next chain element on a net: a scan input, a lockup latch or a partition's
    segment, looking through repair buffers but never through a functional inverter."""
    for iterm in net.getITerms():
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = inst.getMaster().getName()
        if master.startswith("SDF") and pin == "SI":
            return inst, 1, inst.findITerm("QN")
        if master.startswith("DLL") and pin == "D":
            return inst, 0, inst.findITerm("Q")
        if master == "cca_segment" and pin.startswith("scan_in"):
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            if index not in segment_lengths:
                return inst, None, pin
            return inst, segment_lengths[index], inst.findITerm(f"scan_out[{index}]")
    if depth < 64:
        for iterm in net.getITerms():
            if iterm.getMTerm().getName() == "A" and iterm.getInst().getMaster().getName().startswith("BUF"):
                output = iterm.getInst().findITerm("Y")
                if any(bterm.getIoType() == "OUTPUT" for bterm in output.getNet().getBTerms()):
                    return iterm.getInst(), 0, output
                found = scan_sink(output.getNet(), segment_lengths, depth + 1)
                if found:
                    return found
    return None


def trace_chain(block, start, segment_lengths):
    """Flops from a scan input to the output port that the chain reaches."""
    net = start.getNet()
    flops = 0
    for _ in range(100000):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                return flops, bterm.getName()
        found = scan_sink(net, segment_lengths)
        if found is None:
            return flops, None
        inst, count, output = found
        if count is None:
            return flops, f"{inst.getName()}/{output}, a partition segment of unknown length"
        flops += count
        net = output.getNet()
        if net is None:
            return flops, None
    return flops, None


def check_chains(block, level, segment_lengths):
    count = CHAINS[level]
    lengths = []
    for index in range(count):
        start = block.findBTerm(f"scan_in[{index}]")
        if start is None:
            fail(f"chains: no port scan_in[{index}]")
            continue
        flops, end = trace_chain(block, start, segment_lengths)
        if end != f"scan_out[{index}]":
            fail(f"chains: scan_in[{index}] reaches {end or 'no output'} after {flops} flops")
            continue
        lengths.append(flops)
    if len(lengths) == count:
        note(f"chains: {count}, {min(lengths)} to {max(lengths)} flops")
        if min(lengths) == 0 or max(lengths) > min(lengths) * (1 + CHAIN_BALANCE):
            fail(f"chains: longest {max(lengths)} flops, shortest {min(lengths)}, "
                 f"more than {100 * CHAIN_BALANCE:.0f}% apart")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("top", "segment"), required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--segment-odb")
    args = parser.parse_args()

    settings = read_config(args.config)
    block = load(args.odb)
    tech = block.getTech()
    die = corners(block.getDieArea())
    note(f"{args.odb}: {block.getName()}, {len(block.getInsts())} instances")

    check_layers(block, tech, args.level, settings)
    check_pin_sides(block, args.level)
    check_macros(block)

    if args.level == "segment":
        check_segment_macros(block)
        check_utilization(block, "the partition's core", [corners(block.getCoreArea())])
        check_chains(block, "segment", {})
    else:
        check_settings(settings)
        points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
        inner = [p for p in points if die[0] < p[0] < die[2] and die[1] < p[1] < die[3]]
        if len(inner) != 1:
            fail("outline: the die is not an L with its notch in the northeast")
        else:
            notch = (inner[0][0], inner[0][1], die[2], die[3])
            if (notch[0] - die[0]) * 2 != die[2] - die[0] or (notch[1] - die[1]) * 2 != die[3] - die[1]:
                fail("outline: the notch is not the northeast quarter of the bounding box")
            note(f"outline {um(block, die[2]):.3f} x {um(block, die[3]):.3f} um, notch from "
                 f"{um(block, notch[0]):.3f}, {um(block, notch[1]):.3f}")
            check_keepout(block, tech, notch)
            box = check_partitions(block, tech, die, notch)
            if box:
                check_top_region(block, box, notch, die)

        segment_lengths = {}
        if args.segment_odb:
            segment = load(args.segment_odb)
            for index in range(SEGMENT_CHAINS):
                start = segment.findBTerm(f"scan_in[{index}]")
                flops, end = trace_chain(segment, start, {}) if start else (0, None)
                if end == f"scan_out[{index}]":
                    segment_lengths[index] = flops
        else:
            fail("chains: no partition database given, so its segments are unknown")
        check_chains(block, "top", segment_lengths)

    if failures:
        print(f"check_floorplan: {len(failures)} failures in {args.odb}")
        sys.exit(1)
    print(f"check_floorplan: {args.odb} passes")


main()
