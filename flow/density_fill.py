# Density fill

import json
import math
import os
import re
import time

import pya

started = time.time()


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        raise RuntimeError(f"density_fill: give -rd {name}=...")
    return value


input_path = argument("input")
output_path = argument("output")
level = argument("level")
if level not in ("partition", "top"):
    raise RuntimeError(f"density_fill: level is partition or top, not {level}")
tile_size = float(argument("tile", "200"))
threads = int(argument("threads", "4"))
kit = argument("kit", os.path.join(os.environ.get("PDK_ROOT", "/"), "ihp-sg13g2"))
tech = os.path.join(kit, "libs.tech/klayout")

# Read the kit's rule values
rules = json.load(open(f"{tech}/tech/drc/rule_decks/sg13g2_tech_default.json"))["drc_rules"]
tech_rules = f"{tech}/python/sg13g2_pycell_lib/sg13g2_tech_mod.json"
if os.path.exists(tech_rules):
    rules.update(json.load(open(tech_rules))["drc_rules"])

# Take the GatPoly end cap over Activ filler from the extra rule deck, because the rule file's GFil_j is not the deck's value
extra_rules = open(f"{tech}/tech/drc/rule_decks/sg13g2_maximal.drc").read()
end_cap = float(re.search(r"Activ_filler\.ext_enclosed\(GatPoly_filler, ([\d.]+)\.um\)", extra_rules).group(1))

# Map layer names to GDS layers
properties = open(f"{tech}/tech/sg13g2.lyp").read()
gds_layers = {
    name: (int(layer), int(datatype))
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", properties)
}

# Load the layout
layout = pya.Layout()
layout.read(input_path)
if len(layout.top_cells()) != 1:
    raise RuntimeError(f"density_fill: {input_path} has {len(layout.top_cells())} top cells")
top = layout.top_cell()
dbu = layout.dbu
grid = round(rules["grid"] / dbu)
indexes = {(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}
print(f"density_fill: {top.name} from {input_path}, {level} level, {time.time() - started:.0f} s")


def to_dbu(value):
    return int(round(value / dbu))


def snap_down(value):
    return value // grid * grid


def snap_up(value):
    return -(-value // grid) * grid


def sources(name):
    if "." in name:
        return [gds_layers[name]]
    layer = gds_layers[f"{name}.drawing"][0]
    markers = {gds_layers[f"{name}.{kind}"] for kind in ("filler", "nofill", "slit") if f"{name}.{kind}" in gds_layers}
    return [pair for pair in indexes if pair[0] == layer and pair not in markers]


def layer_index(name):
    if gds_layers[name] not in indexes:
        indexes[gds_layers[name]] = layout.layer(*gds_layers[name])
    return indexes[gds_layers[name]]


# Find the density deck's chip area
chip = pya.Region()
for name in ("prBoundary.drawing", "EdgeSeal.boundary"):
    if chip.is_empty() and gds_layers[name] in indexes:
        chip = pya.Region(top.begin_shapes_rec(indexes[gds_layers[name]]))
if chip.is_empty():
    chip = pya.Region(top.bbox())
chip.merge()
chip_area = chip.area()
extent = top.bbox() + chip.bbox()

# Find the die area
die_shapes = pya.Region()
if gds_layers["prBoundary.boundary"] in indexes:
    die_shapes = pya.Region(top.shapes(indexes[gds_layers["prBoundary.boundary"]]))
die = die_shapes.bbox() if not die_shapes.is_empty() else top.bbox()
print(f"density_fill: die {die.to_dtype(dbu)}, density area {chip_area * dbu * dbu:.0f} um2")

# Collect instance outlines, leaving out cells that hold nothing but fill
fillers = {gds_layers[name] for name in gds_layers if name.endswith(".filler")}
shape_layers = [index for pair, index in indexes.items() if pair not in fillers]
placed = {}
outlines = pya.Region()
for instance in top.each_inst():
    if instance.cell_index not in placed:
        placed[instance.cell_index] = any(not instance.cell.bbox(index).empty() for index in shape_layers)
    if placed[instance.cell_index]:
        outlines.insert(instance.bbox())
outlines.merge()

# Clear the top's TopMetal2 lanes
# The top repeats its lanes a whole number of times over a partition and its row channel, so their pitch follows from the die height.
level_keepouts = {}
if level == "partition":
    lane_pitch = float(argument("lane_pitch"))
    lane_offset = float(argument("lane_offset"))
    lane_width = float(argument("lane_width"))
    lane_clearance = float(argument("lane_clearance"))
    row_channel = float(argument("row_channel"))
    height = die.height() * dbu
    lane_count = math.floor((height + row_channel) / lane_pitch + 0.5)
    pitch = math.floor((height + row_channel) / lane_count * 100 + 0.5) / 100.0
    clearance = lane_width / 2 + lane_clearance
    lanes = pya.Region()
    centre = lane_offset
    while centre < height + pitch:
        low = snap_down(die.bottom + to_dbu(centre - clearance))
        high = snap_up(die.bottom + to_dbu(centre + clearance))
        lanes.insert(pya.Box(die.left, low, die.right, high))
        centre += pitch / 2
    level_keepouts["TopMetal2"] = lanes
    print(f"density_fill: {lanes.count()} TopMetal2 lanes every {pitch / 2:.3f} um from {lane_offset:.2f} um, {2 * clearance:.1f} um clear")

# Keep each layer's fill inside the abstract's obstruction of it, as inside the die. The top routes wherever the
# abstract leaves a layer open, and the obstructions end 6.93 um short of the north edge, where the fill had put
# Metal3 within 0.42 um of the top's wires (M3Fil.c).
level_rooms = {}
if level == "partition":
    abstract_path = argument("abstract")
    abstract = open(abstract_path).read()
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", abstract, re.M | re.S)
    if obstruction is None:
        raise RuntimeError(f"density_fill: no obstruction block in {abstract_path}")
    for block in re.split(r"(?=^    LAYER )", obstruction.group(1), flags=re.M):
        name = re.match(r"    LAYER (\S+) ;\n", block)
        if name is None:
            continue
        rectangles = re.findall(r"^     RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;$", block[name.end():], re.M)
        if len(rectangles) != block[name.end():].count("\n"):
            raise RuntimeError(f"density_fill: obstruction of {name.group(1)} in {abstract_path} is not a list of rectangles")
        obstructed = pya.Region()
        for corners in rectangles:
            left, bottom, right, upper = (die.left + to_dbu(float(value)) if number % 2 == 0 else die.bottom + to_dbu(float(value))
                                          for number, value in enumerate(corners))
            obstructed.insert(pya.Box(left, bottom, right, upper))
        level_rooms[name.group(1)] = obstructed.merged()
        print(f"density_fill: {name.group(1)} filled inside the abstract's obstruction, {obstructed.merged().bbox().to_dtype(dbu)}")
    if not level_rooms:
        raise RuntimeError(f"density_fill: no obstructed layer in {abstract_path}")

# Keep out of the partitions
if level == "top":
    partition_names = set(argument("partitions").split(","))
    partitions = pya.Region()
    for instance in top.each_inst():
        if instance.cell.name in partition_names:
            partitions.insert(instance.bbox())
    if partitions.is_empty():
        raise RuntimeError(f"density_fill: no instance of {', '.join(sorted(partition_names))} in {top.name}")
    partitions.merge()
    print(f"density_fill: {partitions.count()} partition outlines kept clear")

# List the fill layers and rules
specs = [
    dict(
        name="Activ",
        widths=(rules["AFil_a1"], rules["AFil_a"]),
        space=rules["AFil_b"],
        keepouts=[
            ("Activ", rules["AFil_c1"]),
            ("Cont", rules["AFil_c"]),
            ("GatPoly", rules["AFil_c"]),
            ("GatPoly.filler", rules["GFil_c"]),
            ("NWell", rules["AFil_d"]),
            ("nBuLay", rules["AFil_d"]),
            ("TRANS", rules["AFil_e"]),
            ("PWell.block", rules["AFil_i"]),
        ],
        density=(rules["AFil_g"], rules["AFil_g1"]),
        window=(rules["AFil_g2"], rules["AFil_g3"]),
        devices=True,
    ),
    dict(
        name="GatPoly",
        widths=(rules["GFil_b"], rules["GFil_a"]),
        space=rules["GFil_c"],
        keepouts=[
            ("Activ", rules["GFil_d"]),
            ("GatPoly", rules["GFil_d"]),
            ("Cont", rules["GFil_d"]),
            ("pSD", rules["GFil_d"]),
            ("nSD.block", rules["GFil_d"]),
            ("SalBlock", rules["GFil_d"]),
            ("NWell", rules["GFil_e"]),
            ("nBuLay", rules["GFil_e"]),
            ("TRANS", rules["GFil_f"]),
            ("Activ.filler", rules["GFil_c"]),
        ],
        density=(rules["GFil_g"], None),
        window=None,
        devices=True,
    ),
]
for number in range(1, 6):
    prefix = "M1" if number == 1 else "Mn"
    specs.append(
        dict(
            name=f"Metal{number}",
            widths=(rules["MFil_a1"], rules["MFil_a2"]),
            space=rules["MFil_b"],
            keepouts=[(f"Metal{number}", rules["MFil_c"]), ("TRANS", rules["MFil_d"])],
            density=(rules[f"{prefix}_j"], rules[f"{prefix}_k"]),
            window=(rules["MFil_h"], rules["MFil_k"]),
            devices=False,
        )
    )
for number in (1, 2):
    specs.append(
        dict(
            name=f"TopMetal{number}",
            widths=(rules[f"TM{number}Fil_a"], rules[f"TM{number}Fil_a1"]),
            space=rules[f"TM{number}Fil_b"],
            keepouts=[(f"TopMetal{number}", rules[f"TM{number}Fil_c"]), ("TRANS", rules[f"TM{number}Fil_d"])],
            density=(rules[f"TM{number}_c"], rules[f"TM{number}_d"]),
            window=None,
            devices=False,
        )
    )

# Leave TopMetal1 to the straps
filled = {spec["name"] for spec in specs}
if level == "partition":
    filled.discard("TopMetal1")


class Collect(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, column, row, tile, value, dbu, clip):
        self.values[(column, row)] = value.dup() if isinstance(value, pya.Region) else value


def run_tiles(title, inputs, outputs, script, size, border=0, search=None):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.frame = extent.to_dtype(dbu)
    processor.tile_size(*size)
    processor.tile_border(border * dbu, border * dbu)
    processor.threads = threads
    for name, value in inputs.items():
        pairs = [indexes[pair] for pair in value if pair in indexes] if isinstance(value, list) else []
        if pairs:
            shapes = pya.RecursiveShapeIterator(layout, top, pairs)
            if search is not None and name not in ("chip", "density", "slit"):
                shapes.region = search
            processor.input(name, shapes)
        else:
            processor.input(name, value if isinstance(value, pya.Region) else pya.Region())
    receivers = {name: Collect() for name in outputs}
    for name, receiver in receivers.items():
        processor.output(name, receiver)
    processor.queue(script)
    processor.execute(title)
    return [receivers[name].values for name in outputs]


def spread(low, high, smallest, largest, space):
    length = high - low
    if length < smallest:
        return []
    count = -(-(length + space) // (largest + space))
    size = snap_down((length - (count - 1) * space) // count)
    while count > 1 and size < smallest:
        count -= 1
        size = min(largest, snap_down((length - (count - 1) * space) // count))
    if size < smallest:
        return []
    spare = (length - count * size - (count - 1) * space) // grid
    spans = []
    for step in range(count):
        start = low + step * (size + space) + (grid * (step * spare // (count - 1)) if count > 1 else 0)
        spans.append((start, start + size))
    return spans


def rectangles(polygon):
    if polygon.is_box():
        return [polygon.bbox()]
    found = []
    for part in polygon.decompose_convex(pya.Polygon.PO_any):
        part = pya.Polygon(part)
        if part.is_box():
            found.append(part.bbox())
            continue
        for slab in part.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            points = list(slab.each_point())
            low = min(point.y for point in points)
            high = max(point.y for point in points)
            lower = [point.x for point in points if point.y == low]
            upper = [point.x for point in points if point.y == high]
            left = max(min(lower), min(upper))
            right = min(max(lower), max(upper))
            if right > left and high > low:
                found.append(pya.Box(left, low, right, high))
    return found


def pack(free, smallest, largest, space):
    half = snap_up((space + 1) // 2)
    parts = [part for polygon in free.each() for part in rectangles(polygon)]
    bucket = 16 * max(largest, space)
    buckets = {}
    for number, part in enumerate(parts):
        for column in range(part.left // bucket, part.right // bucket + 1):
            for row in range(part.bottom // bucket, part.top // bucket + 1):
                buckets.setdefault((column, row), []).append(number)
    boxes = []
    for number, part in enumerate(parts):
        # Pull back half a space from each side that faces another part closer than the space, so that the fill of both keeps it
        left, bottom, right, upper = part.left, part.bottom, part.right, part.top
        neighbours = set()
        for column in range((part.left - space) // bucket, (part.right + space) // bucket + 1):
            for row in range((part.bottom - space) // bucket, (part.top + space) // bucket + 1):
                neighbours.update(buckets.get((column, row), []))
        neighbours.discard(number)
        for other in (parts[index] for index in neighbours):
            across = max(other.left - part.right, part.left - other.right)
            along = max(other.bottom - part.top, part.bottom - other.top)
            if across >= space or along >= space:
                continue
            if across >= along:
                if other.left >= part.right:
                    right = part.right - half
                else:
                    left = part.left + half
            elif other.bottom >= part.top:
                upper = part.top - half
            else:
                bottom = part.bottom + half
        columns = spread(snap_up(left), snap_down(right), smallest, largest, space)
        rows = spread(snap_up(bottom), snap_down(upper), smallest, largest, space)
        boxes.extend(pya.Box(x1, y1, x2, y2) for x1, x2 in columns for y1, y2 in rows)
    return boxes


def shrink(box, ratio, smallest):
    scale = math.sqrt(ratio)
    width = max(smallest, snap_down(int(box.width() * scale)))
    height = max(smallest, snap_down(int(box.height() * scale)))
    left = box.left + snap_down((box.width() - width) // 2)
    bottom = box.bottom + snap_down((box.height() - height) // 2)
    return pya.Box(left, bottom, left + width, bottom + height)


# Cap the Activ filler with GatPoly filler when GatPoly falls short of its minimum.
# Each Activ filler shape then keeps GatPoly's distances plus the end cap, so that its cap needs no further check.
gatpoly = next(spec for spec in specs if spec["name"] == "GatPoly")
(gatpoly_present,) = run_tiles(
    "GatPoly density",
    {"density": [gds_layers["GatPoly.drawing"], gds_layers["GatPoly.filler"]]},
    ["present"],
    "_output(present, (density & _tile).area)",
    (tile_size, tile_size),
)
gatpoly_before = sum(gatpoly_present.values()) / chip_area
cap = snap_up(to_dbu(end_cap)) if gatpoly_before < gatpoly["density"][0] else 0
if cap:
    activ = specs[0]
    activ["widths"] = (activ["widths"][0], min(activ["widths"][1], gatpoly["widths"][1] - 2 * end_cap))
    activ["space"] = max(activ["space"], gatpoly["space"] + 2 * end_cap)
    activ["keepouts"] += [(source, distance + end_cap) for source, distance in gatpoly["keepouts"] if source != "Activ.filler"]
    activ["keepouts"].append(("GatPoly.filler", gatpoly["space"] + end_cap))
    print(f"density_fill: GatPoly at {gatpoly_before:.2%}, Activ filler gets GatPoly caps {end_cap} um wider")

# Margin inside each density limit
MARGIN = 0.03

refill = set(argument("refill", "").split(",")) - {""}

# A metal-only ECO fills only the layers that it changed, and keeps the other layers' fill of the earlier GDS
only = set(argument("layers", "").split(",")) - {""}
kept_from = argument("keep_fill_from", "")
if only - {spec["name"] for spec in specs}:
    raise RuntimeError(f"density_fill: no fill rules for {', '.join(sorted(only - {spec['name'] for spec in specs}))}")
if kept_from:
    earlier_layout = pya.Layout()
    earlier_layout.read(kept_from)
    earlier_top = earlier_layout.cell(top.name)
    if earlier_top is None:
        raise RuntimeError(f"density_fill: {kept_from} has no cell {top.name}")
    for spec in specs:
        if spec["name"] in only:
            continue
        pair = gds_layers[f"{spec['name']}.filler"]
        source = earlier_layout.find_layer(*pair)
        if source is not None:
            top.shapes(layer_index(f"{spec['name']}.filler")).insert(earlier_top.shapes(source))
            print(f"density_fill: {spec['name']} keeps {earlier_top.shapes(source).size()} fill shapes of {kept_from}")

report = []
capped = 0
for spec in specs:
    layer_started = time.time()
    name = spec["name"]
    if only and name not in only:
        continue
    minimum, maximum = spec["density"]

    # Remove earlier fill from the top cell and the fill cells
    earlier = pya.Region()
    if name in refill and name in filled and gds_layers[f"{name}.filler"] in indexes:
        index = indexes[gds_layers[f"{name}.filler"]]
        shapes = top.begin_shapes_rec(index)
        shapes.unselect_cells([cell_index for cell_index, holds_shapes in placed.items() if holds_shapes])
        earlier.insert(shapes)
        for holder in [top] + [layout.cell(cell_index) for cell_index, holds_shapes in placed.items() if not holds_shapes]:
            holder.shapes(index).clear()
        print(f"density_fill: {name} refilled, {earlier.count()} earlier fill shapes removed")

    # Gather keep-out distances
    smallest, largest = (snap_up(to_dbu(value)) for value in spec["widths"])
    space = snap_up(to_dbu(spec["space"]))
    half = snap_up((space + 1) // 2)
    keepouts = {}
    for source, distance in spec["keepouts"]:
        keepouts.setdefault(snap_up(to_dbu(distance)), []).extend(sources(source))
    reach = max(max(keepouts), space) + grid
    room = pya.Region(die).sized(-max(keepouts)) if name in filled else pya.Region()
    room -= level_keepouts.get(name, pya.Region())
    if name in level_rooms:
        room &= level_rooms[name].sized(-max(keepouts))
    if level == "top":
        room -= partitions
    if spec["devices"]:
        room -= outlines.sized(cap) if name == "Activ" else outlines
    exclusions = [gds_layers[f"{name}.{kind}"] for kind in ("nofill", "slit") if f"{name}.{kind}" in gds_layers]
    if "Metal" in name:
        exclusions.append(gds_layers["NoMetFiller.drawing"])

    # Measure tiles and find free space
    # TopMetal layers take the die as one tile, because tile edges would split the narrow rooms between the top's lanes.
    kinds = ["drawing", "filler"] + (["mask"] if name == "Activ" else [])
    inputs = {
        "chip": chip,
        "density": [gds_layers[f"{name}.{kind}"] for kind in kinds],
        "slit": [gds_layers[f"{name}.slit"]] if f"{name}.slit" in gds_layers else [],
        "room": room,
        "exclusions": exclusions,
        "filler": [gds_layers[f"{name}.filler"]],
    }
    blocked = f"exclusions + filler.sized({space})"
    for number, (distance, pairs) in enumerate(sorted(keepouts.items())):
        inputs[f"keepout{number}"] = pairs
        blocked += f" + keepout{number}.sized({distance})"
    script = (
        "_output(areas, (chip & _tile).area);"
        "_output(present, ((density - slit) & _tile).area);"
        f"var free = _tile.sized(-{half}) & room;"
        f"_output(spaces, free.is_empty ? free : (free - ({blocked})).sized(-{smallest // 2}).sized({smallest // 2}).merged)"
    )
    size = (extent.width() * dbu, extent.height() * dbu) if name.startswith("TopMetal") else (tile_size, tile_size)
    search = room.sized(reach) if not room.is_empty() else None
    tile_areas, present, spaces = run_tiles(name, inputs, ["areas", "present", "spaces"], script, size, reach, search)
    existing = sum(present.values())
    before = gatpoly_before if name == "GatPoly" else (existing + earlier.area()) / chip_area
    if name not in filled:
        report.append((name, before, before, spec, 0))
        print(f"density_fill: {name} at {before:.2%}, left unfilled at this level")
        continue

    # Fill GatPoly only below its minimum
    if maximum is None and existing >= minimum * chip_area:
        report.append((name, before, existing / chip_area, spec, capped))
        print(f"density_fill: {name} at {existing / chip_area:.2%} needs no more fill")
        continue

    # Pack the free space
    results = []
    for key, free in spaces.items():
        boxes = pack(free, smallest, largest, space) if not free.is_empty() else []
        if boxes:
            results.append((tile_areas[key], present[key], sum(box.area() for box in boxes), boxes))

    # Choose the tile density cap
    goal = (minimum + MARGIN) * chip_area
    limits = [value for value in (maximum, spec["window"] and spec["window"][1]) if value]
    ceiling = min(limits) - MARGIN if limits else 1.0
    floor = spec["window"][0] + MARGIN if spec["window"] else minimum + MARGIN

    def total(density):
        return existing + sum(min(max(density * area - inside, 0), packed) for area, inside, packed, _ in results)

    tile_cap = ceiling
    if total(floor) >= goal:
        tile_cap = floor
    elif total(ceiling) >= goal:
        low, high = floor, ceiling
        for _ in range(30):
            middle = (low + high) / 2
            low, high = (low, middle) if total(middle) >= goal else (middle, high)
        tile_cap = high

    # Thin each tile's fill
    fill = pya.Region()
    for area, inside, packed, boxes in results:
        needed = min(max(tile_cap * area - inside, 0), packed)
        if needed <= 0:
            continue
        ratio = needed / packed
        for box in boxes:
            fill.insert(box if ratio >= 1 else shrink(box, ratio, smallest))

    # Drop one shape of any pair still closer than the filler space
    fill.merged_semantics = False
    crowded = fill.space_check(space)
    if not crowded.is_empty():
        count = fill.count()
        fill = fill.not_interacting(crowded.first_edges())
        print(f"density_fill: {name} dropped {count - fill.count()} crowded shapes")

    top.shapes(layer_index(f"{name}.filler")).insert(fill)
    after = (existing + fill.area()) / chip_area

    # Warn of removed fill that no new fill overlaps, since the database's fill must still meet a shape in the GDS
    earlier.merged_semantics = False
    if not (orphans := earlier.not_interacting(fill)).is_empty():
        print(f"density_fill: warning: {orphans.count()} removed {name} fill shapes overlap no new fill, one at {next(orphans.each()).bbox().to_dtype(dbu)}")
    print(
        f"density_fill: {name} {before:.2%} -> {after:.2%} with {fill.count()} shapes, "
        f"tile cap {tile_cap:.1%}, {time.time() - layer_started:.0f} s"
    )

    # Cap the Activ filler
    if name == "Activ" and cap:
        caps = fill.sized(cap)
        top.shapes(layer_index("GatPoly.filler")).insert(caps)
        capped = caps.count()
        print(f"density_fill: GatPoly caps on {capped} Activ filler shapes")
    report.append((name, before, after, spec, fill.count() + (capped if name == "GatPoly" else 0)))

# Write the filled layout
layout.write(output_path)
print(f"density_fill: wrote {output_path}")
print(f"{'layer':10s} {'before':>8s} {'after':>8s} {'shapes':>8s}  global rule")
short = []
for name, before, after, spec, count in report:
    minimum, maximum = spec["density"]
    limits = f"{minimum:.0%} to {maximum:.0%}" if maximum else f"at least {minimum:.0%}"
    if after < minimum or (maximum and after > maximum):
        short.append(name)
    print(f"{name:10s} {before:8.2%} {after:8.2%} {count:8d}  {limits}")
print(f"density_fill: done in {time.time() - started:.0f} s")
if short:
    print(f"density_fill: global density outside the rule on {', '.join(short)}")
