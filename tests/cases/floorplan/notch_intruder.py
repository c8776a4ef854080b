# openroad -python -no_init -exit notch_intruder.py PLACED.odb BAD.odb
# A copy of a placed top with one standard cell moved into the middle of the notch.
import sys

from openroad import Design, Tech

source, target = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

die = block.getDieArea()
points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
corner = [p for p in points if die.xMin() < p[0] < die.xMax() and die.yMin() < p[1] < die.yMax()][0]
x = (corner[0] + die.xMax()) // 2
y = (corner[1] + die.yMax()) // 2

for inst in block.getInsts():
    master = inst.getMaster()
    if master.isCore() and not inst.isFixed():
        inst.setLocation(x, y)
        print(f"moved {inst.getName()} ({master.getName()}) to {x / 1000:.3f}, {y / 1000:.3f} um")
        break
design.writeDb(target)
