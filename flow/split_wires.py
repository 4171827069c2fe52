# Wire encoding with a vertex at every joint

# The extractor follows a net only from vertex to vertex of its wire. The detailed router can land a via in the
# middle of another path's segment, so that the net's wiring joins there in the layout but not for the extractor,
# and the loads beyond the joint lose their parasitics. This rewrites the wires of the named nets with the same
# shapes, each segment split at every vertex and via of its layer that lies on it.
#
#   openroad -python -exit flow/split_wires.py IN.odb OUT.odb NETS.txt

import sys

import odb

RECT_OPCODE = 14
RECT_MASK = 0x1F

in_path, out_path, nets_path = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, in_path)
block = db.getChip().getBlock()
names = [line.split()[0] for line in open(nets_path) if line.strip() and not line.startswith("#")]


def via_layers(via):
    return via.getBottomLayer(), via.getTopLayer()


def decode(wire):
    # Read segments, vias and rectangles with their layers, wire types and rules
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    rects = iter([index for index in range(wire.length()) if wire.getOpcode(index) & RECT_MASK == RECT_OPCODE])
    segments, vias, patches = [], [], []
    points = {}
    layer = wire_type = rule = point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
            wire_type = decoder.getWireType()
            rule = None
            point = points.get(decoder.getJunctionValue()) if opcode != odb.dbWireDecoder.PATH else None
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = decoder.getRule()
        elif opcode == odb.dbWireDecoder.VWIRE:
            sys.exit("split_wires: a virtual wire is not handled")
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
                extension = None
            else:
                x, y, extension = decoder.getPoint_ext()
            new = (x, y, extension)
            if point is not None and (point[0], point[1]) != (x, y):
                segments.append((layer, wire_type, rule, point, new))
            point = new
            points[decoder.getJunctionId()] = point
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via_layers(via)
            vias.append((layer, wire_type, rule, point, opcode, via))
            layer = top if layer == bottom else bottom
            point = (point[0], point[1], None)
            points[decoder.getJunctionId()] = point
        elif opcode == odb.dbWireDecoder.RECT:
            index = next(rects)
            patches.append((layer, wire_type, point, [wire.getData(index + offset) for offset in range(4)]))
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE):
            continue
        else:
            sys.exit(f"split_wires: opcode {opcode} is not handled")
    return segments, vias, patches


def split(segments, vias):
    # Collect the joints of each layer, then cut every segment at the joints strictly inside it
    joints = {}
    for layer, _, _, start, end in segments:
        joints.setdefault(layer.getName(), set()).update({start[:2], end[:2]})
    for layer, _, _, point, _, via in vias:
        for via_layer in via_layers(via):
            joints.setdefault(via_layer.getName(), set()).add(point[:2])
    pieces = []
    cuts = 0
    for layer, wire_type, rule, start, end in segments:
        (x1, y1), (x2, y2) = start[:2], end[:2]
        inside = []
        for x, y in joints.get(layer.getName(), ()):
            if x1 == x2 == x and min(y1, y2) < y < max(y1, y2):
                inside.append((x, y))
            elif y1 == y2 == y and min(x1, x2) < x < max(x1, x2):
                inside.append((x, y))
        inside.sort(key=lambda joint: abs(joint[0] - x1) + abs(joint[1] - y1))
        cuts += len(inside)
        stops = [start] + [(x, y, None) for x, y in inside] + [end]
        for first, second in zip(stops, stops[1:]):
            pieces.append((layer, wire_type, rule, first, second))
    return pieces, cuts


def add_point(encoder, point):
    x, y, extension = point
    if extension is None:
        return encoder.addPoint(x, y)
    return encoder.addPoint(x, y, extension)


def encode_tree(wire, pieces, vias, patches):
    # Write the wiring as one tree of paths joined at junctions, from the first segment's start
    adjacency = {}
    extensions = {}
    wire_types = set()
    for layer, wire_type, rule, start, end in pieces:
        if rule is not None:
            sys.exit("split_wires: a wire with a non-default rule is not handled")
        wire_types.add(wire_type)
        first = (layer.getName(), start[0], start[1])
        second = (layer.getName(), end[0], end[1])
        for node, point in ((first, start), (second, end)):
            if point[2] is not None:
                extensions[node] = point[2]
        edge = ("segment", layer, first, second)
        adjacency.setdefault(first, []).append((second, edge))
        adjacency.setdefault(second, []).append((first, edge))
    for layer, wire_type, rule, point, opcode, via in vias:
        bottom, top = via_layers(via)
        low = (bottom.getName(), point[0], point[1])
        high = (top.getName(), point[0], point[1])
        wire_types.add(wire_type)
        edge = ("via", opcode, via, low)
        adjacency.setdefault(low, []).append((high, edge))
        adjacency.setdefault(high, []).append((low, edge))
    if len(wire_types) != 1:
        sys.exit("split_wires: a wire with mixed wire types is not handled")
    wire_type = wire_types.pop()
    layers = {layer.getName(): layer for layer in [piece[0] for piece in pieces]}
    for _, _, _, _, _, via in vias:
        for layer in via_layers(via):
            layers[layer.getName()] = layer

    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    used = set()
    visited = set()
    for root in sorted(adjacency):
        if root in visited:
            continue
        encoder.newPath(layers[root[0]], wire_type)
        junctions[root] = add_point(encoder, (root[1], root[2], extensions.get(root)))
        visited.add(root)
        current = root
        stack = [(root, iter(adjacency[root]))]
        while stack:
            node, children = stack[-1]
            step = next(((child, edge) for child, edge in children if id(edge) not in used and child not in visited), None)
            if step is None:
                stack.pop()
                continue
            child, edge = step
            used.add(id(edge))
            visited.add(child)
            if current != node:
                encoder.newPath(junctions[node], wire_type)
            if edge[0] == "segment":
                junctions[child] = add_point(encoder, (child[1], child[2], extensions.get(child)))
            else:
                junctions[child] = encoder.addTechVia(edge[2]) if edge[1] == odb.dbWireDecoder.TECH_VIA else encoder.addVia(edge[2])
            current = child
            stack.append((child, iter(adjacency[child])))

    # Keep the shapes of any loop as paths of their own
    loops = 0
    for node, edges in adjacency.items():
        for other, edge in edges:
            if id(edge) in used:
                continue
            used.add(id(edge))
            loops += 1
            if edge[0] == "segment":
                encoder.newPath(edge[1], wire_type)
                add_point(encoder, (edge[2][1], edge[2][2], extensions.get(edge[2])))
                add_point(encoder, (edge[3][1], edge[3][2], extensions.get(edge[3])))
            else:
                encoder.newPath(layers[edge[3][0]], wire_type)
                add_point(encoder, (edge[3][1], edge[3][2], None))
                encoder.addTechVia(edge[2]) if edge[1] == odb.dbWireDecoder.TECH_VIA else encoder.addVia(edge[2])
    for layer, patch_type, point, deltas in patches:
        encoder.newPath(layer, patch_type)
        add_point(encoder, point)
        encoder.addRect(*deltas)
    encoder.end()
    return loops


def shapes(pieces, vias, patches):
    found = set()
    for layer, wire_type, rule, start, end in pieces:
        found.add(("segment", layer.getName(), str(wire_type), rule, *sorted([start, end], key=lambda point: point[:2])))
    for layer, wire_type, rule, point, opcode, via in vias:
        found.add(("via", via.getName(), str(wire_type), point[:2]))
    for layer, wire_type, point, deltas in patches:
        found.add(("patch", layer.getName(), point[:2], tuple(deltas)))
    return found


# Rewrite each named net's wire
total = 0
for name in names:
    net = block.findNet(name)
    if net is None:
        sys.exit(f"split_wires: net {name} is not in {in_path}")
    wire = net.getWire()
    if wire is None:
        sys.exit(f"split_wires: net {name} has no wire")
    segments, vias, patches = decode(wire)
    pieces, cuts = split(segments, vias)
    loops = encode_tree(wire, pieces, vias, patches)
    total += cuts

    # Read the new wire back and stop unless it holds exactly the old shapes
    before = shapes(pieces, vias, patches)
    new_segments, new_vias, new_patches = decode(wire)
    after = shapes(split(new_segments, new_vias)[0], new_vias, new_patches)
    if before != after:
        sys.exit(f"split_wires: {name} lost {len(before - after)} and gained {len(after - before)} shapes")
    print(f"split_wires: {name}, {len(segments)} segments cut at {cuts} joints, {len(vias)} vias, "
          f"{len(patches)} patches, {loops} loop shapes")

odb.write_db(db, out_path)
print(f"split_wires: {len(names)} nets, {total} joints, wrote {out_path}")
