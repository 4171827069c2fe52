# Floorplan and scan check

import fnmatch
import os
import re
import sys

import odb

# Utilization window in points: a placed database still lacks the clock tree and most repairs,
# which add up to a fifth of the cell area, so it may sit up to 4 points below the target
UTILIZATION = 52.0
PLACED_TOLERANCE = (-4.0, 2.0)
ROUTED_TOLERANCE = (-1.5, 1.5)
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
CHAIN_LIMIT = 450
EDGE_TOLERANCE = 1.0
SCAN_FLOPS = "sg13g2_sdfrbpq_"
CLOCK_GATES = {"sg13g2_slgcp_1"}
FILL_PREFIXES = ("sg13g2_fill_", "sg13g2_decap_")
TRANSPARENT_PREFIXES = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate")
LINE_MEMORY = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
STATS_MEMORY = "RM_IHPSG13_1P_256x32_c2_bm_bist"
PARTITION = "sarod_channel"

passed = 0
failed = 0


def item(name, ok, detail):
    global passed, failed
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    if ok:
        passed += 1
    else:
        failed += 1


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


def box_um(box):
    return tuple(value / dbu_per_um for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def near(a, b):
    return abs(a - b) <= EDGE_TOLERANCE


def find_one(pattern, master):
    found = [inst for inst in macros if re.search(pattern, inst.getName()) and inst.getMaster().getName() == master]
    if len(found) != 1:
        raise LookupError(f"{len(found)} instances of {master} match {pattern}")
    return found[0]


# Edge of the die on which a port's pin lies
def pin_side(bterm):
    pins = bterm.getBPins()
    if len(pins) != 1 or pins[0].getPlacementStatus() == "NONE":
        return None, None
    x0, y0, x1, y1 = box_um(pins[0].getBBox())
    if near(x0, die[0]):
        return "west", (y0 + y1) / 2
    if near(x1, die[2]):
        return "east", (y0 + y1) / 2
    if near(y0, die[1]):
        return "south", (x0 + x1) / 2
    if near(y1, die[3]):
        return "north", (x0 + x1) / 2
    return "inside", None


# Ports whose pins must lie on one side, optionally within a span along it
def check_pins(name, patterns, side, span=None):
    names = [term for term in signal_ports if any(fnmatch.fnmatchcase(term, p) for p in patterns)]
    if not names:
        item(name, False, f"no port matches {patterns}")
        return
    wrong = []
    for term in names:
        where, position = pin_side(ports[term])
        if where != side or (span and not span[0] - EDGE_TOLERANCE <= position <= span[1] + EDGE_TOLERANCE):
            wrong.append(f"{term} ({where})")
    where = side + (f" {span[0]:.0f} to {span[1]:.0f} um" if span else "")
    detail = f"{len(names)} pins on the {where}" if not wrong else f"{len(wrong)} of {len(names)} off the {where}, first {wrong[:3]}"
    item(name, not wrong, detail)


def check_halos():
    missing = [inst.getName() for inst in macros if inst.getHalo() is None]
    item("halos", not missing, f"every macro has one" if not missing else f"none on {missing}")
    keep_outs = []
    for inst in macros:
        halo = inst.getHalo()
        if halo is None:
            continue
        x0, y0, x1, y1 = box_um(inst.getBBox())
        keep_outs.append((x0 - halo.xMin() / dbu_per_um, y0 - halo.yMin() / dbu_per_um, x1 + halo.xMax() / dbu_per_um, y1 + halo.yMax() / dbu_per_um))
    rows = [box_um(row.getBBox()) for row in block.getRows()]
    cut = sum(1 for row in rows for keep_out in keep_outs if overlaps(row, keep_out))
    item("rows outside keep-outs", cut == 0, f"{len(rows)} rows, {cut} reach into a macro or its halo")
    intruders = [inst.getName() for inst in cells for keep_out in keep_outs if overlaps(box_um(inst.getBBox()), keep_out)]
    item("cells outside keep-outs", not intruders, f"{len(intruders)} cells inside, first {intruders[:3]}")


def check_layers(top_layer, supply_layer):
    layer = block.getMaxRoutingLayer()
    name = tech.findRoutingLayer(layer).getName() if layer > 0 else "unset"
    item("top routing layer", name == top_layer, f"{name}, expected {top_layer}")
    high = [term for term in signal_ports for pin in ports[term].getBPins() for box in pin.getBoxes()
            if box.getTechLayer().getRoutingLevel() > tech.findLayer(top_layer).getRoutingLevel()]
    item("signal pin layers", not high, f"all at or below {top_layer}" if not high else f"{high[:3]} above it")
    supply = {net.getName(): {box.getTechLayer().getName() for term in net.getBTerms() for pin in term.getBPins() for box in pin.getBoxes()}
              for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")}
    ok = bool(supply) and all(layers == {supply_layer} for layers in supply.values())
    item("supply pins", ok, ", ".join(f"{net} on {sorted(layers) or 'nothing'}" for net, layers in sorted(supply.items())) or "no supply net")


# Source of a net behind any buffers, inverters and delay cells: a port name or an instance
def source(net):
    for _ in range(100):
        if net is None:
            return None
        for term in net.getBTerms():
            if term.getIoType() == "INPUT":
                return term.getName()
        driver = net.getFirstOutput()
        if driver is None:
            return None
        inst = driver.getInst()
        if not inst.getMaster().getName().startswith(TRANSPARENT_PREFIXES):
            return inst
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return None


def check_scan():
    flops = [inst for inst in cells if inst.getMaster().isSequential() and inst.getMaster().getName() not in CLOCK_GATES]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith(SCAN_FLOPS)]
    scan = [inst for inst in flops if inst.getMaster().getName().startswith(SCAN_FLOPS)]
    sizes = sorted({inst.getMaster().getName() for inst in scan})
    item("scan flops", bool(scan) and not plain, f"{len(scan)} scan flops ({', '.join(sizes)}), {len(plain)} others {plain[:3]}")
    loose = [inst.getName() for inst in scan if source(inst.findITerm("SCE").getNet()) != "scan_en"]
    item("shift enable", not loose, "every SCE from scan_en" if not loose else f"{len(loose)} SCE pins elsewhere, first {loose[:3]}")

    # Link each flop to the one whose output feeds its shift input, or to a scan_in port
    looped = 0
    heads = {}
    successor = {}
    unknown = []
    for inst in scan:
        origin = source(inst.findITerm("SCD").getNet())
        if isinstance(origin, str) and fnmatch.fnmatchcase(origin, "scan_in*"):
            heads[origin] = inst
        elif origin is None or isinstance(origin, str) or not origin.getMaster().getName().startswith(SCAN_FLOPS):
            unknown.append(inst.getName())
        elif origin.getName() == inst.getName():
            looped += 1
        else:
            successor[origin.getName()] = inst
    if looped == len(scan):
        item("scan chains", True, f"not stitched yet, every SCD on its own Q ({looped} flops)")
        return
    lengths = []
    for head in heads.values():
        length = 0
        inst = head
        while inst is not None and length <= len(scan):
            length += 1
            inst = successor.get(inst.getName())
        lengths.append(length)
    reached = sum(lengths) + looped
    ok = bool(lengths) and max(lengths) <= CHAIN_LIMIT and reached == len(scan) and not unknown
    item("scan chains", ok, f"{len(lengths)} chains, longest {max(lengths, default=0)} (limit {CHAIN_LIMIT}), "
         f"{reached} of {len(scan)} flops reached, {len(unknown)} SCD pins from elsewhere {unknown[:3]}")


def check_partition():
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu_per_um**2
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells
                    if not inst.getMaster().getName().startswith(FILL_PREFIXES)) / dbu_per_um**2
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (cell_area + macro_area) / core_area
    routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() == "SIGNAL")
    low, high = ROUTED_TOLERANCE if routed else PLACED_TOLERANCE
    stage = "routed" if routed else "placed"
    item("utilization", UTILIZATION + low <= utilization <= UTILIZATION + high,
         f"{utilization:.1f}% ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros), {stage} window {UTILIZATION + low:.1f} to {UTILIZATION + high:.1f}%")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    item("outline", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE, f"{die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {aspect:.3f}:1")

    sram = [find_one(rf"u_sram{index}\b", LINE_MEMORY) for index in range(3)]
    north = [box_um(inst.getBBox()) for inst in sram[:2]]
    south = box_um(sram[2].getBBox())
    item("u_sram0 and u_sram1", all(inst.getOrient() == "R0" for inst in sram[:2]) and all(near(box[3], core[3]) for box in north)
         and north[0][2] <= north[1][0] and near(north[0][0], core[0]),
         f"{sram[0].getOrient()} and {sram[1].getOrient()}, tops at {north[0][3]:.1f} and {north[1][3]:.1f} um, core top {core[3]:.1f}")
    item("u_sram2", sram[2].getOrient() == "MX" and near(south[1], core[1]) and near(south[0], core[0]),
         f"{sram[2].getOrient()} at ({south[0]:.1f}, {south[1]:.1f}) um, core corner ({core[0]:.1f}, {core[1]:.1f})")
    check_halos()

    band = (south[3], north[0][1])
    check_pins("sensor pins", ["long_*", "short_*"], "west", band)
    check_pins("merged pins", ["out_*"], "east", band)
    middle = (die[0] + die[2]) / 2
    check_pins("clock pin", ["clk"], "south", (middle - 0.05 * (die[2] - die[0]), middle + 0.05 * (die[2] - die[0])))
    check_pins("south pins", ["rst_n", "cfg_*", "stat_*", "evt_*", "scan_*", "test_mode"], "south", (south[2], die[2]))
    others = [term for term in signal_ports if not any(fnmatch.fnmatchcase(term, p) for p in
              ["long_*", "short_*", "out_*", "clk", "rst_n", "cfg_*", "stat_*", "evt_*", "scan_*", "test_mode"])]
    item("ports in a group", not others, f"{len(signal_ports)} ports" if not others else f"no group for {others}")
    check_layers("Metal5", "TopMetal1")


def check_top():
    channels = [find_one(rf"u_channel{index}\b", PARTITION) for index in range(4)]
    boxes = [box_um(inst.getBBox()) for inst in channels]
    item("partitions R0", all(inst.getOrient() == "R0" for inst in channels), ", ".join(inst.getOrient() for inst in channels))
    north_west, north_east, south_west, south_east = boxes
    arranged = (near(north_west[0], south_west[0]) and near(north_east[0], south_east[0])
                and near(north_west[1], north_east[1]) and near(south_west[1], south_east[1]) and north_west[1] > south_west[1])
    item("partition array", arranged, "u_channel0 NW, 1 NE, 2 SW, 3 SE" if arranged else f"boxes {boxes}")
    horizontal = north_east[0] - north_west[2]
    vertical = north_west[1] - south_west[3]
    item("channels", near(horizontal, 40.0) and near(vertical, 40.0), f"{horizontal:.1f} um between columns, {vertical:.1f} um between rows")
    margins = (die[3] - north_west[3], north_west[0] - die[0], die[2] - north_east[2])
    item("margins", all(near(margin, planned) for margin, planned in zip(margins, (30.0, 30.0, 70.0))),
         "north {:.1f}, west {:.1f}, east {:.1f} um".format(*margins))
    strip = south_west[1] - die[1]
    item("south strip", 150.0 <= strip <= 250.0, f"{strip:.1f} um")
    stats = [inst for inst in macros if inst.getMaster().getName() == STATS_MEMORY]
    in_strip = [inst.getName() for inst in stats if box_um(inst.getBBox())[3] <= south_west[1]]
    item("statistics SRAMs", len(stats) == 2 and len(in_strip) == 2, f"{len(in_strip)} of {len(stats)} in the south strip")
    check_halos()

    for index, box in enumerate(boxes):
        check_pins(f"sensor{index} pins", [f"sensor{index}_*"], "west", (box[1], box[3]))
        check_pins(f"merged{index} pins", [f"merged{index}_*"], "east", (box[1], box[3]))
    check_pins("register and test pins", ["reg_*", "scan_*", "test_mode", "rst_n"], "south")
    check_pins("clock pin", ["clk"], "south", (die[0], south_west[0] + 0.05 * (south_west[2] - south_west[0])))
    others = [term for term in signal_ports if not any(fnmatch.fnmatchcase(term, p) for p in
              ["sensor*", "merged*", "reg_*", "scan_*", "test_mode", "rst_n", "clk"])]
    item("ports in a group", not others, f"{len(signal_ports)} ports" if not others else f"no group for {others}")
    check_layers("TopMetal1", "TopMetal2")


if len(sys.argv) != 2:
    sys.exit("usage: check_floorplan.py DATABASE")
if not os.path.isfile(sys.argv[1]):
    item("database", False, f"{sys.argv[1]} does not exist")
    finish()
try:
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    tech = database.getTech()
    dbu_per_um = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea())
    core = box_um(block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    ports = {term.getName(): term for term in block.getBTerms()}
    signal_ports = [name for name, term in ports.items() if term.getSigType() not in ("POWER", "GROUND")]
    print(f"checking {block.getName()} in {sys.argv[1]}")

    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    item("placed", not unplaced, f"{len(block.getInsts())} instances" if not unplaced else f"{len(unplaced)} unplaced, first {unplaced[:3]}")
    if block.getName() == PARTITION:
        check_partition()
    elif block.getName() == "sarod_top":
        check_top()
    else:
        item("design", False, f"no targets for {block.getName()}")
    check_scan()
except Exception as error:
    item("database", False, f"cannot be read: {error!r}")
finish()
