# The kit's simulation models exist only in RVT, so the copy renames every LVT
# and SLVT cell to its RVT twin, which has the same function.
#
# The models have no delays, and a flop behind a clock buffer or gate is
# evaluated after one on the clock port, so it would take its neighbour's new
# bit and a chain would skip a stage. Every register and latch therefore
# drives its output through a wrapper with 10 ps of clock-to-output delay.
#
# --break-si ties one instance's SI low in the copy, which the simulation
# must catch.

import argparse
import re
import sys

VT_SUFFIX = re.compile(r"\b(\w+_ASAP7_75t_)(?:L|SL)\b")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL)\w+_ASAP7_75t_R$")
MODEL = re.compile(r"\bmodule\s+(\w+)\s*\(([^)]*)\);(.*?)\bendmodule", re.S)
DELAY_NS = 0.01


def plain(name):
    return name.lstrip("\\").replace("\\", "").strip()


def read_registers(path):
    registers = {}
    with open(path) as models:
        for name, ports, body in MODEL.findall(models.read()):
            if not REGISTER.match(name):
                continue
            outputs = []
            for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                outputs += [port.strip() for port in declaration.split(",")]
            registers[name] = ([port.strip() for port in ports.split(",")], outputs)
    return registers


def wrapper(name, ports, outputs):
    inputs = [port for port in ports if port not in outputs]
    lines = [f"module {name}_delayed ({', '.join(ports)});"]
    lines += [f"  output {port};" for port in outputs]
    lines.append(f"  input {', '.join(inputs)};")
    lines += [f"  wire {port}_cell;" for port in outputs]
    connections = [f".{port}({port}_cell)" if port in outputs else f".{port}({port})" for port in ports]
    lines.append(f"  {name} model ({', '.join(connections)});")
    lines += [f"  assign #{DELAY_NS} {port} = {port}_cell;" for port in outputs]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--output", required=True)
    parser.add_argument("--models", required=True, help="the kit's sequential cell models")
    parser.add_argument("--break-si", default="")
    args = parser.parse_args()

    registers = read_registers(args.models)
    if not registers:
        print(f"sim_scan_netlist: no register models in {args.models}", file=sys.stderr)
        sys.exit(1)
    used = set()

    target = plain(args.break_si)
    broken = 0
    inside = False
    with open(args.output, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        for path in args.netlists:
            with open(path) as netlist:
                for line in netlist:
                    line = VT_SUFFIX.sub(r"\1R", line)
                    match = INSTANCE.match(line)
                    if match and match.group(1) in registers:
                        used.add(match.group(1))
                        line = line.replace(match.group(1), match.group(1) + "_delayed", 1)
                    if target:
                        if match and plain(match.group(2)) == target:
                            inside = True
                        if inside:
                            line, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", line)
                            broken += count
                            if ");" in line:
                                inside = False
                    output.write(line)
        for cell in sorted(used):
            output.write(wrapper(cell, *registers[cell]))

    if target and broken != 1:
        print(f"sim_scan_netlist: SI of {args.break_si} found {broken} times, not once", file=sys.stderr)
        sys.exit(1)


main()
