import argparse
import re
import sys

# The kit's simulation models exist only in RVT, so LVT and SLVT cells take
# their RVT twin, which has the same function and pins.
VT_SUFFIX = re.compile(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b")
ESCAPED = re.compile(r"\\(\S+)")
PLAIN_WORD = re.compile(r"(?<![\\\w$])([A-Za-z_][\w$]*)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\w+)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
MODULE = re.compile(r"\bmodule\s+(\w+)\s*(?:#\s*\([^;]*?\))?\s*\((.*?)\);(.*?)\bendmodule", re.S)
OUTPUT = re.compile(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;)]")
SDF_TRIPLE = re.compile(r"\((-?[\d.]+)?:(-?[\d.]+)?:(-?[\d.]+)?\)")
SDF_ESCAPED_PATH = re.compile(r"(?:[\w$]|\\.)*\\.(?:[\w$]|\\.)*")
IOPATH = re.compile(r"\(IOPATH \(?(?:posedge |negedge )?([\w\[\]]+)\)? ([\w\[\]]+) ((?:\([^()]*\)\s*)+)\)")
WIRE = re.compile(r"\(INTERCONNECT (\S+) (\S+) ((?:\([^()]*\)\s*)+)\)")


# Escaped names (u_metric.u_macro, u_ce_ram/u_macro) become plain in the copy
# and in the SDF's paths alike, so that both are matched without escapes. The
# copy fails where two names would meet.
def plain(raw):
    return re.sub(r"[^A-Za-z0-9_]", "_", raw)


class Names:
    def __init__(self):
        self.escaped = {}
        self.words = set()

    def add(self, raw):
        name = plain(raw)
        known = self.escaped.get(name)
        if known is not None and known != raw:
            sys.exit(f"netlist_copy: {known} and {raw} both become {name}")
        self.escaped[name] = raw
        return name

    def check(self):
        clash = sorted(set(self.escaped) & self.words)
        if clash:
            sys.exit(f"netlist_copy: {len(clash)} escaped names meet plain ones, first {clash[0]}")


def read_netlists(sources):
    names = Names()
    text = []
    for path in sources:
        with open(path) as netlist:
            for line in netlist:
                line = VT_SUFFIX.sub(r"\1R", line)
                names.words.update(PLAIN_WORD.findall(ESCAPED.sub(" ", line)))
                line = ESCAPED.sub(lambda match: names.add(match.group(1)), line)
                text.append(line)
    names.check()
    print(f"netlist_copy: {len(names.escaped)} escaped names made plain")
    return "".join(text)


def read_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as models:
            for name, header, body in MODULE.findall(models.read()):
                pins = set()
                for group in OUTPUT.findall(header + ";" + body):
                    pins.update(pin.strip() for pin in group.split(",") if pin.strip())
                outputs[name] = pins
    return outputs


def sdf_path(match):
    parts = re.split(r"(?<!\\)\.", match.group(0))
    return ".".join(plain(re.sub(r"\\(.)", r"\1", part)) if "\\" in part else part for part in parts)


def values(text):
    found = SDF_TRIPLE.findall(text)
    if found:
        late = [float(high or typical or low) for low, typical, high in found]
    else:
        late = [float(value) for value in re.findall(r"\(([-\d.]+)\)", text)]
    if not late:
        return None
    return (late[0], late[1] if len(late) > 1 else late[0])


# Delays of the SDF in ns: the late value of every arc, for each cell output
# the largest over its arcs, and for each load pin its own wire.
def read_sdf(path):
    cells = {}
    wires = {}
    instance = ""
    with open(path) as sdf:
        for line in sdf:
            if "TIMESCALE" in line and "1ps" not in line:
                sys.exit(f"netlist_copy: {path} is not in ps: {line.strip()}")
            if "\\" in line:
                line = SDF_ESCAPED_PATH.sub(sdf_path, line)
            if "(INSTANCE" in line:
                instance = line.split("(INSTANCE")[1].strip().rstrip(")").strip()
                continue
            match = IOPATH.search(line)
            if match:
                delay = values(match.group(3))
                if delay:
                    rise, fall = cells.get((instance, match.group(2)), (0.0, 0.0))
                    cells[(instance, match.group(2))] = (max(rise, delay[0] / 1000), max(fall, delay[1] / 1000))
                continue
            match = WIRE.search(line)
            if match:
                delay = values(match.group(3))
                if delay:
                    wires[match.group(2)] = (match.group(1), delay[0] / 1000, delay[1] / 1000)
    return cells, wires


class Delays:
    def __init__(self, cells, wires, outputs):
        self.cells = cells
        self.wires = wires
        self.outputs = outputs
        self.count = 0
        self.used_cells = set()
        self.used_wires = set()
        self.seen = set()

    def wire(self):
        self.count += 1
        return f"sdf_delay_{self.count}"

    def rewrite(self, statement, prefix):
        match = INSTANCE.match(statement)
        if not match or match.group(1) not in self.outputs:
            return [], statement, []
        cell_type, name = match.groups()
        path = prefix + name
        self.seen.add(path)
        declarations = []
        extra = []

        def connection(found):
            pin, expression = found.groups()
            if expression.startswith("{"):
                bits = [bit.strip() for bit in expression[1:-1].split(",")]
                width = len(bits)
                new = [single(f"{pin}[{width - 1 - index}]", bit, pin) for index, bit in enumerate(bits)]
                return f".{pin}({{{', '.join(new)}}})"
            return f".{pin}({single(pin, expression, pin)})"

        def single(pin_path, expression, pin):
            if "'" in expression:
                self.used_wires.add(f"{path}.{pin_path}")
                return expression
            if pin in self.outputs[cell_type]:
                delay = self.cells.get((path, pin_path))
                if delay is None:
                    return expression
                self.used_cells.add((path, pin_path))
                if not expression:
                    return expression
                target = self.wire()
                declarations.append(f" wire {target};\n")
                extra.append(f" assign #({delay[0]:.4f}, {delay[1]:.4f}) {expression} = {target};\n")
                return target
            wire = self.wires.get(f"{path}.{pin_path}")
            if wire is None or not expression:
                return expression
            self.used_wires.add(f"{path}.{pin_path}")
            target = self.wire()
            declarations.append(f" wire {target};\n")
            extra.append(f" assign #({wire[1]:.4f}, {wire[2]:.4f}) {target} = {expression};\n")
            return target

        statement = CONNECTION.sub(connection, statement)
        return declarations, statement, extra


def write_copy(text, output, delays, instances, block, tie):
    modules = {}
    order = []
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule\s*$", text, re.S | re.M):
        modules[match.group(1)] = match.group(0)
        order.append(match.group(1))
    tied = 0
    target = pin = value = None
    if tie:
        path, _, value = tie.partition("=")
        target, _, pin = path.rpartition("/")
        target = plain(target)

    def emit(name, body, prefix):
        nonlocal tied
        lines = body.splitlines(keepends=True)
        result = []
        statement = []
        for line in lines:
            if statement or INSTANCE.match(line):
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                joined = "".join(statement)
                statement = []
                match = INSTANCE.match(joined)
                if tie and match and match.group(2) == target:
                    joined, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", joined)
                    tied += count
                if delays:
                    declarations, joined, extra = delays.rewrite(joined, prefix)
                    result.extend(declarations)
                    result.append(joined)
                    result.extend(extra)
                else:
                    result.append(joined)
                continue
            result.append(line)
        text = "".join(result)
        return text.replace(f"module {name}", f"module {name}{'_' + prefix.rstrip('.') if prefix else ''}", 1) + "\n"

    with open(output, "w") as stream:
        stream.write("`timescale 1ns/1ps\n")
        top = order[0]
        if block in modules and instances and top != block:
            body = modules[top]
            for instance in instances:
                body = re.sub(rf"^(\s*){block}(\s+{instance}\s*\()", rf"\1{block}_{instance}\2", body, flags=re.M)
            stream.write(emit(top, body, ""))
            for instance in instances:
                stream.write(emit(block, modules[block], instance + "."))
        else:
            for name in order:
                stream.write(emit(name, modules[name], ""))
    if tie and tied not in (1, len(instances)):
        sys.exit(f"netlist_copy: pin {pin} of {target} found {tied} times, not once")
    if tie:
        print(f"netlist_copy: {target}/{pin} tied to {value}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="the top's netlist first, then the block's")
    parser.add_argument("--output", required=True)
    parser.add_argument("--sdf", default="", help="SDF of the netlists from OpenSTA, in ps")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models, for their output pins")
    parser.add_argument("--block", default="cca_segment")
    parser.add_argument("--instances", default="", help="instances of the block, each written as a module of its own")
    parser.add_argument("--tie", default="", help="INSTANCE/PIN=VALUE, tied in the copy")
    args = parser.parse_args()

    text = read_netlists(args.netlists)
    delays = None
    if args.sdf:
        outputs = read_outputs(args.models)
        if not outputs:
            sys.exit("netlist_copy: no cell models read")
        cells, wires = read_sdf(args.sdf)
        delays = Delays(cells, wires, outputs)
    instances = [name for name in args.instances.split(",") if name]
    write_copy(text, args.output, delays, instances, args.block, args.tie)
    if delays:
        port_wires = [load for load in delays.wires if "." not in load]
        # a dummy load of the clock tree has no output connection
        lost_cells = len([key for key in delays.cells if key[0] not in delays.seen])
        lost_wires = len(set(delays.wires) - delays.used_wires - set(port_wires))
        print(f"netlist_copy: {args.output}, {len(delays.used_cells)} cell outputs and"
              f" {len(delays.used_wires & set(delays.wires))} wires"
              f" delayed, {len(port_wires)} wires into output ports left out")
        if lost_cells or lost_wires:
            missing = sorted(key for key in delays.cells if key[0] not in delays.seen)[:3] + sorted(
                set(delays.wires) - delays.used_wires - set(port_wires))[:3]
            sys.exit(f"netlist_copy: {lost_cells} cell outputs and {lost_wires} wires of the SDF found no pin,"
                     f" first {missing}")
    else:
        print(f"netlist_copy: {args.output}, no delays")


main()
