# Held nets for the ECO route

import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 4:
    sys.exit("usage: openroad -python hold_nets.py PATCHED.odb CHANGED_NETS.txt SCRATCH.def")
database, changed_path, def_path = sys.argv[1:]
changed = {line.strip() for line in open(changed_path) if line.strip() and not line.startswith("#")}

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
print(f"hold nets: {database}, {len(changed)} changed nets routed afresh")

# Check that every changed net exists and has lost its old wiring
missing = [name for name in sorted(changed) if block.findNet(name) is None]
if missing:
    sys.exit(f"hold nets: changed nets not in the database: {' '.join(missing[:10])}")
wired = [name for name in sorted(changed) if block.findNet(name).getWire() is not None]
if wired:
    sys.exit(f"hold nets: changed nets still wired: {' '.join(wired[:10])}")

# Copy every other net's wiring into special wires, so that the router keeps it as it stands
held = 0
shapes = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                item = shape.shape
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    x, y = item.getViaXY()
                    odb.dbSBox_create(swire, via, x, y, "NONE")
                else:
                    odb.dbSBox_create(swire, item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax(), "NONE")
                shapes += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"hold nets: {held} nets held, {shapes} wire shapes made special")

odb.write_def(block, def_path)
print(f"hold nets: wrote {def_path}")
