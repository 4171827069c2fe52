# Held nets for the ECO route

import os
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 5:
    sys.exit("usage: openroad -python hold_nets.py PATCHED.odb CHANGED_NETS.txt SCRATCH.def 'FROZEN LAYERS'")
database, changed_path, def_path, frozen = sys.argv[1:]
frozen = set(frozen.split())
mode = os.environ.get("ECO_UPPER_NETS", "strict")
if mode not in ("strict", "keep", "duplicate"):
    sys.exit(f"hold nets: ECO_UPPER_NETS is strict, keep or duplicate, not {mode}")
changed = {line.strip() for line in open(changed_path) if line.strip() and not line.startswith("#")}

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
print(f"hold nets: {database}, {len(changed)} changed nets routed afresh")



# Walk the shapes of a net's wiring, segments and vias alike
def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            yield shape.shape


# Copy a net's wiring into special wiring and take the wiring off
shapes = 0


def hold(net):
    global shapes
    wire = net.getWire()
    if wire is None:
        return
    swire = odb.dbSWire_create(net, "ROUTED")
    for item in wire_shapes(wire):
        if item.isVia():
            x, y = item.getViaXY()
            odb.dbSBox_create(swire, item.getTechVia() or item.getVia(), x, y, "NONE")
        else:
            odb.dbSBox_create(swire, item.getTechLayer(), item.xMin(), item.yMin(), item.xMax(), item.yMax(), "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)


# Layers of a net's wiring
def wire_layers(wire):
    layers = set()
    for item in wire_shapes(wire):
        if item.isVia():
            layers.update(box.getTechLayer().getName() for box in (item.getTechVia() or item.getVia()).getBoxes())
        else:
            layers.add(item.getTechLayer().getName())
    return layers


# Take the old wiring off every changed net, which must lie below the frozen layers
missing = [name for name in sorted(changed) if block.findNet(name) is None]
if missing:
    sys.exit(f"hold nets: changed nets not in the database: {' '.join(missing[:10])}")
upper = []
for name in sorted(changed):
    net = block.findNet(name)
    wire = net.getWire()
    layers = wire_layers(wire) if wire is not None else set()
    print(f"hold nets: {name} was wired on {', '.join(sorted(layers)) or 'nothing'}")
    if layers & frozen:
        upper.append(name)
        if mode == "keep":
            continue
        if mode == "duplicate":
            hold(net)
            continue
    if wire is not None:
        odb.dbWire_destroy(wire)
if upper and mode == "strict":
    sys.exit(f"hold nets: {len(upper)} changed nets have wiring on frozen layers: {' '.join(upper)}")
if upper:
    print(f"hold nets: {len(upper)} changed nets have wiring on frozen layers, "
          f"{'kept for the router to extend' if mode == 'keep' else 'held and routed again below them'}: {' '.join(upper)}")
with open(os.path.splitext(def_path)[0] + ".duplicated.txt", "w") as listing:
    listing.write("# changed nets whose old wiring is held while the router connects them again below the frozen layers\n")
    for name in (upper if mode == "duplicate" else []):
        listing.write(name + "\n")

# Copy every other net's wiring into special wiring, so that the router keeps it as it stands
held = 0
for net in block.getNets():
    if net.getName() in changed or net.isSpecial():
        continue
    hold(net)
    net.setSpecial()
    held += 1
print(f"hold nets: {held} nets held, {shapes} wire shapes made special")

odb.write_def(block, def_path)
print(f"hold nets: wrote {def_path}")
