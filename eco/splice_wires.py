# Splice the ECO's routed nets into the patched database

import sys

import odb

if len(sys.argv) != 6:
    sys.exit("usage: openroad -python splice_wires.py PATCHED.odb ROUTED_SCRATCH.odb CHANGED_NETS.txt DUPLICATED_NETS.txt OUT.odb")
patched_path, routed_path, changed_path, duplicated_path, out_path = sys.argv[1:]
changed = [line.strip() for line in open(changed_path) if line.strip() and not line.startswith("#")]
duplicated = {line.strip() for line in open(duplicated_path) if line.strip() and not line.startswith("#")}

patched_db = odb.dbDatabase.create()
odb.read_db(patched_db, patched_path)
block = patched_db.getChip().getBlock()
tech = patched_db.getTech()
routed_db = odb.dbDatabase.create()
odb.read_db(routed_db, routed_path)
routed = routed_db.getChip().getBlock()
print(f"splice: {len(changed)} nets from {routed_path} into {patched_path}")


# Opcode of a patch rectangle in the wire encoding, below the flag bits
RECT_OPCODE = 14
RECT_MASK = 0x1F


# Find the same terminal in the patched block
def same_iterm(iterm):
    inst = block.findInst(iterm.getInst().getName())
    found = inst.findITerm(iterm.getMTerm().getName()) if inst else None
    if found is None:
        sys.exit(f"splice: {iterm.getInst().getName()}/{iterm.getMTerm().getName()} is not in the patched block")
    return found


def same_bterm(bterm):
    found = block.findBTerm(bterm.getName())
    if found is None:
        sys.exit(f"splice: port {bterm.getName()} is not in the patched block")
    return found


def same_rule(rule):
    name = rule.getNonDefaultRule().getName()
    target = block.findNonDefaultRule(name) or tech.findNonDefaultRule(name)
    if target is None:
        sys.exit(f"splice: non-default rule {name} is not in the patched block")
    return target.getLayerRule(tech.findLayer(rule.getLayer().getName()))


def same_layer(layer):
    return tech.findLayer(layer.getName())


def same_via(decoder):
    via = decoder.getTechVia()
    if via is not None:
        return "tech", tech.findVia(via.getName())
    via = decoder.getVia()
    found = block.findVia(via.getName())
    if found is None:
        sys.exit(f"splice: generated via {via.getName()} is not in the patched block")
    return "block", found


# Copy one net's wire, opcode by opcode, with its terminals and junctions mapped to the patched block. A net
# whose old wiring is kept gets it encoded again first, so that both lie in one wire with their own junctions.
def copy_wire(source_net, target_net, keep_old=False):
    old = target_net.getWire()
    source = source_net.getWire()
    if source is None and not any(iterm.isInputSignal() for iterm in target_net.getITerms()):
        if old is not None and not keep_old:
            odb.dbWire_destroy(old)
        print(f"splice: {target_net.getName()} has no load left and stays unwired")
        return 0
    if source is None:
        sys.exit(f"splice: {source_net.getName()} was not routed")
    holder = None
    if keep_old and old is not None:
        holder = odb.dbNet_create(block, "eco_splice_holder")
        kept = odb.dbWire_create(holder)
        encode(old, kept, lambda iterm: iterm, lambda bterm: bterm, lambda layer: layer, lambda decoder: same_block_via(decoder))
        odb.dbWire_destroy(old)
    elif old is not None:
        odb.dbWire_destroy(old)
    target = odb.dbWire_create(target_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(target)
    count = 0
    if holder is not None:
        count += encode_into(holder.getWire(), encoder, lambda iterm: iterm, lambda bterm: bterm, lambda layer: layer, same_block_via)
        odb.dbWire_destroy(holder.getWire())
        odb.dbNet_destroy(holder)
    count += encode_into(source, encoder, same_iterm, same_bterm, same_layer, same_via, same_rule)
    encoder.end()
    return count


def same_block_via(decoder):
    via = decoder.getTechVia()
    return ("tech", via) if via is not None else ("block", decoder.getVia())


def encode(source, target, map_iterm, map_bterm, map_layer, map_via):
    encoder = odb.dbWireEncoder()
    encoder.begin(target)
    encode_into(source, encoder, map_iterm, map_bterm, map_layer, map_via)
    encoder.end()


def encode_into(source, encoder, map_iterm, map_bterm, map_layer, map_via, map_rule=lambda rule: rule):
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    rects = iter([index for index in range(source.length()) if source.getOpcode(index) & RECT_MASK == RECT_OPCODE])
    junctions = {}
    last = None
    count = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION):
            # carry a path's non-default rule, which the decoder gives as the next opcode
            start = map_layer(decoder.getLayer()) if opcode == odb.dbWireDecoder.PATH else junctions[decoder.getJunctionValue()]
            wire_type = decoder.getWireType()
            junction_id = decoder.getJunctionId()
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                last = encoder.newPath(start, wire_type, map_rule(decoder.getRule()))
            else:
                last = encoder.newPath(start, wire_type)
            junctions[junction_id] = last
            count += 1
            continue
        elif opcode == odb.dbWireDecoder.SHORT:
            junction = junctions[decoder.getJunctionValue()]
            last = encoder.newPathShort(junction, map_layer(decoder.getLayer()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            junction = junctions[decoder.getJunctionValue()]
            last = encoder.newPathVirtualWire(junction, map_layer(decoder.getLayer()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            last = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            last = encoder.addPoint(x, y, extension)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            kind, via = map_via(decoder)
            last = encoder.addTechVia(via) if kind == "tech" else encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            # The decoder's rectangle has no Python binding, so read the four deltas from the encoding itself
            index = next(rects)
            last = encoder.addRect(*(source.getData(index + offset) for offset in range(4)))
        elif opcode == odb.dbWireDecoder.ITERM:
            encoder.addITerm(map_iterm(decoder.getITerm()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(map_bterm(decoder.getBTerm()))
        elif opcode == odb.dbWireDecoder.RULE:
            sys.exit("splice: a non-default rule is not carried")
        else:
            sys.exit(f"splice: opcode {opcode} is not handled")
        if opcode not in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM, odb.dbWireDecoder.RULE):
            junctions[decoder.getJunctionId()] = last
            count += 1
    return count


total = 0
for name in changed:
    source_net = routed.findNet(name)
    target_net = block.findNet(name)
    if source_net is None or target_net is None:
        sys.exit(f"splice: net {name} is missing in {'the routed scratch' if source_net is None else 'the patched block'}")
    copied = copy_wire(source_net, target_net, keep_old=name in duplicated)
    total += copied
    if copied:
        print(f"splice: {name}, {source_net.getWire().getLength() / block.getDbUnitsPerMicron():.1f} um")
print(f"splice: {len(changed)} nets, {total} wire elements copied")

odb.write_db(patched_db, out_path)
print(f"splice: wrote {out_path}")
