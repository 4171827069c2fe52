#!/usr/bin/env python3
# GDS layer digests and mask comparison

import argparse
import collections
import hashlib
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GDS_HEADER = b"\x00\x06\x00\x02"
GZIP_HEADER = b"\x1f\x8b"
HASH_CHUNK = 100000
WIRING_NAME = re.compile(r"(Top)?(Metal|Via)\d+")
LAYER_LINE = re.compile(r"(\d+) (\d+) (\S+) (\S+) (\d+) (\d+) ([0-9a-f]{64})")
HIERARCHY_LINE = re.compile(r"hierarchy (\d+) (\d+) ([0-9a-f]{64})")

started = time.time()


class InputError(Exception):
    pass


def progress(message):
    print(f"gds_layers: {message} ({time.time() - started:.1f} s)", flush=True)


def peak_memory():
    return resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024


# Read the kit's layer table
def kit_layers(path):
    if not os.path.isfile(path):
        raise InputError(f"layer table {path} not found")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise InputError(f"layer table {path} cannot be read: {error}")
    pairs = {}
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        found = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if not found or not name:
            continue
        layer, datatype = int(found.group(1)), int(found.group(2))
        base, _, purpose = name.partition(".")
        pairs[(layer, datatype)] = (base, purpose or "-")
        names.setdefault(layer, base)
    if not pairs:
        raise InputError(f"layer table {path} holds no layers")
    return pairs, names


def layer_label(kit, layer, datatype):
    pairs, names = kit
    if (layer, datatype) in pairs:
        return pairs[(layer, datatype)]
    return names.get(layer, "-"), "-"


def chunked_update(hasher, lines):
    for start in range(0, len(lines), HASH_CHUNK):
        hasher.update(("\n".join(lines[start : start + HASH_CHUNK]) + "\n").encode())


def placement(instance):
    # Drop the leading cell index, because it follows the order in which structures were read
    return instance.cell_inst.to_s().split(" ", 1)[1]


# Digest one GDS file
def digest_gds(path, kit):
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    progress(f"reading {path}, {os.path.getsize(path) / 1e6:.1f} MB")
    options = db.LoadLayoutOptions()
    options.properties_enabled = False
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise InputError(f"{path} cannot be read: {error}")
    cells = sorted(layout.each_cell(), key=lambda cell: cell.name)
    if not cells:
        raise InputError(f"{path} holds no structures")
    pairs = {index: (info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
    progress(f"read {len(cells)} structures and {len(pairs)} layers, peak memory {peak_memory():.0f} MB")

    # Find the layers that each structure holds and carries through its references
    own = {cell.cell_index(): {index for index in pairs if not cell.shapes(index).is_empty()} for cell in cells}
    carried = {}
    for cell_index in layout.each_cell_bottom_up():
        layers = set(own[cell_index])
        for child in layout.cell(cell_index).each_child_cell():
            layers |= carried[child]
        carried[cell_index] = layers

    # Leave via structures out of the hierarchy
    # KLayout's DEF reader places every routed via as a reference to a VIA_ structure, so new wiring changes the
    # references. Leaf structures with only metal and via shapes count as wiring, and their placements go into the
    # digests of their layers instead.
    wiring_layers = {layer for layer, name in kit[1].items() if WIRING_NAME.fullmatch(name)}
    wiring = {
        cell.cell_index()
        for cell in cells
        if cell.child_cells() == 0 and own[cell.cell_index()] and all(pairs[index][0] in wiring_layers for index in own[cell.cell_index()])
    }

    # Hash the placements of each structure in each parent
    references = {}
    hierarchy = hashlib.sha256(f"dbu {layout.dbu:.9g}\n".encode())
    hierarchy_references = 0
    for cell in cells:
        placements = collections.defaultdict(list)
        for instance in cell.each_inst():
            placements[instance.cell_index].append(placement(instance))
        targets = sorted(placements, key=lambda target: layout.cell(target).name)
        if cell.cell_index() not in wiring:
            hierarchy.update(f"structure {cell.name}\n".encode())
        for target in targets:
            lines = sorted(placements[target])
            name = layout.cell(target).name
            if cell.cell_index() not in wiring and target not in wiring:
                chunked_update(hierarchy, [f"{name} {line}" for line in lines])
                hierarchy_references += len(lines)
            references[(cell.cell_index(), target)] = (name, len(lines), hashlib.sha256("\n".join(lines).encode()).hexdigest())
    hierarchy_structures = len(cells) - len(wiring)
    progress(f"hierarchy of {hierarchy_structures} structures and {hierarchy_references} references, {len(wiring)} via structures")

    # Hash each layer's shapes and the placements of the structures that carry it, then free the layer
    layers = {}
    for index in sorted(pairs, key=lambda index: pairs[index]):
        hasher = hashlib.sha256("layer {} {}\n".format(*pairs[index]).encode())
        shape_count = 0
        reference_count = 0
        for cell in cells:
            shapes = cell.shapes(index)
            lines = [shape.to_s() for shape in shapes.each()] if not shapes.is_empty() else []
            lines.sort()
            carriers = [(target, references[(cell.cell_index(), target)]) for target in cell.each_child_cell() if index in carried[target]]
            if not lines and not carriers:
                continue
            hasher.update(f"structure {cell.name}\n".encode())
            chunked_update(hasher, lines)
            for target, (name, count, placements_hash) in sorted(carriers, key=lambda item: item[1][0]):
                hasher.update(f"reference {name} {placements_hash}\n".encode())
                reference_count += count
            shape_count += len(lines)
        layout.clear_layer(index)
        layers[pairs[index]] = (shape_count, reference_count, hasher.hexdigest())
    progress(f"hashed {sum(value[0] for value in layers.values())} shapes on {len(layers)} layers, peak memory {peak_memory():.0f} MB")
    return {"layers": layers, "hierarchy": (hierarchy_structures, hierarchy_references, hierarchy.hexdigest())}


def digest_lines(digest, kit):
    rows = []
    for (layer, datatype), (shapes, references, value) in sorted(digest["layers"].items()):
        name, purpose = layer_label(kit, layer, datatype)
        rows.append([str(layer), str(datatype), name, purpose, str(shapes), str(references), value])
    structures, references, value = digest["hierarchy"]
    widths = [max(len(row[column]) for row in rows) if rows else 0 for column in range(6)]
    lines = [" ".join(field.ljust(width) for field, width in zip(row, widths)) + " " + row[6] for row in rows]
    lines.append(f"hierarchy {structures} {references} {value}")
    return lines


# Read a digest file, strictly
def read_digest(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} not found")
    layers = {}
    hierarchy = None
    with open(path, errors="replace") as stream:
        for number, text in enumerate(stream, 1):
            line = " ".join(text.split())
            if not line or line.startswith("#"):
                continue
            found = LAYER_LINE.fullmatch(line)
            if found:
                pair = (int(found.group(1)), int(found.group(2)))
                if pair in layers:
                    raise InputError(f"{path}:{number}: layer {pair[0]}/{pair[1]} given twice")
                layers[pair] = (int(found.group(5)), int(found.group(6)), found.group(7))
                continue
            found = HIERARCHY_LINE.fullmatch(line)
            if found and hierarchy is None:
                hierarchy = (int(found.group(1)), int(found.group(2)), found.group(3))
                continue
            raise InputError(f"{path}:{number}: cannot parse '{text.rstrip()}'")
    if not layers or hierarchy is None:
        raise InputError(f"{path} has no {'layer lines' if not layers else 'hierarchy line'}")
    return {"layers": layers, "hierarchy": hierarchy}


def load(path, kit):
    if os.path.isfile(path):
        with open(path, "rb") as stream:
            head = stream.read(4)
        if head == GDS_HEADER or head.startswith(GZIP_HEADER):
            return digest_gds(path, kit)
        progress(f"reading digest {path}")
        return read_digest(path)
    raise InputError(f"{path} not found")


def run_digest(arguments, kit):
    digest = digest_gds(arguments.gds, kit)
    command = f"flow/gds_layers.py digest {arguments.gds} {arguments.out}"
    if arguments.command:
        command = f"{arguments.command} ({command})"
    header = [
        f"# Generated by {command}, do not edit",
        "# layer datatype name purpose shapes references sha256",
        "# hierarchy structures references sha256",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(header + digest_lines(digest, kit)) + "\n")
    progress(f"wrote {arguments.out}, {len(digest['layers'])} layers")
    return 0


def run_compare(arguments, kit):
    names = kit[1]
    allowed = set()
    for name in arguments.allow:
        layers = {layer for layer, known in names.items() if known == name}
        if not layers:
            raise InputError(f"layer {name} is not in the kit's layer table")
        allowed |= layers
    base = load(arguments.base, kit)
    eco = load(arguments.eco, kit)

    # Judge every layer of either side
    print(f"base: {arguments.base}")
    print(f"eco: {arguments.eco}")
    passed = 0
    failed = 0
    print(f"{'layer':>5} {'type':>4} {'name':<10} {'purpose':<9} {'base shapes/refs':>20} {'eco shapes/refs':>20}  result")
    for pair in sorted(set(base["layers"]) | set(eco["layers"])):
        label = layer_label(kit, *pair)
        sides = [side["layers"].get(pair) for side in (base, eco)]
        counts = [f"{side[0]}/{side[1]}" if side else "absent" for side in sides]
        if sides[0] == sides[1]:
            result = "equal"
            passed += 1
        elif pair[0] in allowed:
            result = "differs, allowed"
            passed += 1
        else:
            result = "DIFFERS, NOT ALLOWED"
            failed += 1
        print(f"{pair[0]:>5} {pair[1]:>4} {label[0]:<10} {label[1]:<9} {counts[0]:>20} {counts[1]:>20}  {result}")
    counts = [f"{side['hierarchy'][0]}/{side['hierarchy'][1]}" for side in (base, eco)]
    if base["hierarchy"] == eco["hierarchy"]:
        result = "equal"
        passed += 1
    else:
        result = "DIFFERS"
        failed += 1
    print(f"{'hierarchy':<31} {counts[0]:>20} {counts[1]:>20}  {result}")

    names_allowed = " ".join(arguments.allow) if arguments.allow else "none"
    print(f"allowed layers: {names_allowed}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Digest the layers of a GDS file, or compare two GDS files or digests layer by layer.")
    parser.add_argument("--layers", default=os.path.join(os.environ.get("PDK_ROOT", "/"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"), help="the kit's KLayout layer table")
    commands = parser.add_subparsers(dest="action", required=True)
    digest = commands.add_parser("digest", help="write one line per layer/datatype and one for the hierarchy")
    digest.add_argument("gds")
    digest.add_argument("out")
    digest.add_argument("--command", help="the command to name in the first line")
    compare = commands.add_parser("compare", help="compare two GDS files or digests")
    compare.add_argument("base")
    compare.add_argument("eco")
    compare.add_argument("--allow", nargs="*", default=[], metavar="NAME", help="layers of the kit that may differ, every datatype")
    arguments = parser.parse_args()

    try:
        kit = kit_layers(arguments.layers)
        if arguments.action == "digest":
            return run_digest(arguments, kit)
        return run_compare(arguments, kit)
    except InputError as error:
        print(f"gds_layers: error: {error}", flush=True)
        if arguments.action == "compare":
            print("0 passed, 1 failed")
        return 2


if __name__ == "__main__":
    sys.exit(main())
