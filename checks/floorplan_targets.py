# Floorplan targets of a routed level

import argparse
import math
import os
import re
import sys

import odb

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.5
DECAP_SHARE = 5.0
SPARE_REACH = 150.0
SPARE_GAP = 10.0
CHAIN_LIMIT = 500
PLANNED_CHAIN_LIMIT = 450
CHANNEL_LIMIT = 40.0
MARGINS = {"north": 30.0, "west": 30.0, "east": 70.0}
MARGIN_TOLERANCE = 1.0
SCAN_FLOPS = "sg13g2_sdfrbpq_"
FILL = "sg13g2_fill_"
DECAP = "sg13g2_decap_"
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
TRANSPARENT = ("sg13g2_buf_", "sg13g2_dlygate")
PARTITION = "sarod_channel"
CHAINS = {"sarod_channel": (12, 0), "sarod_top": (8, 48)}

passed = 0
failed = 0


def item(name, ok, detail):
    global passed, failed
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
    if ok:
        passed += 1
    else:
        failed += 1


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu ** 2


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def box_um(box):
    return tuple(value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


# Scan inputs, block pins and ports that a net reaches, behind buffers and delay cells
def scan_loads(net, found=None, depth=0):
    found = found if found is not None else {"flops": [], "blocks": [], "ports": []}
    if net is None or depth > 50:
        return found
    for term in net.getBTerms():
        if term.getIoType() == "OUTPUT" and term.getName().startswith("scan_out"):
            found["ports"].append(term.getName())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith(SCAN_FLOPS) and iterm.getMTerm().getName() == "SCD":
            found["flops"].append(inst)
        elif inst.getMaster().isBlock() and iterm.getMTerm().getName().startswith("scan_in"):
            found["blocks"].append(iterm)
        elif master.startswith(TRANSPARENT):
            outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
            if len(outputs) == 1:
                scan_loads(outputs[0].getNet(), found, depth + 1)
    return found


# Follow one chain from its scan_in port, counting its flops and the partition pins it passes
def walk(port, visited):
    flops = 0
    through = []
    net = block.findBTerm(port).getNet()
    for _ in range(100000):
        loads = scan_loads(net)
        links = len(loads["flops"]) + len(loads["blocks"]) + len(loads["ports"])
        if links != 1:
            problem = "ends nowhere" if links == 0 else f"forks to {links} scan loads"
            return flops, through, None, problem
        if loads["ports"]:
            return flops, through, loads["ports"][0], None
        if loads["blocks"]:
            pin = loads["blocks"][0]
            inst = pin.getInst()
            out = inst.findITerm(pin.getMTerm().getName().replace("scan_in", "scan_out"))
            through.append(f"{inst.getName()}/{pin.getMTerm().getName()}")
            net = out.getNet() if out is not None else None
            continue
        flop = loads["flops"][0]
        if flop.getName() in visited:
            return flops, through, None, f"loops back to {flop.getName()}"
        visited.add(flop.getName())
        flops += 1
        net = flop.findITerm("Q").getNet()
    return flops, through, None, "does not end"


def check_area(level):
    macro_area = sum(area(inst) for inst in macros)
    cell_area = sum(area(inst) for inst in cells if not inst.getMaster().getName().startswith((FILL, DECAP)))
    decap_area = sum(area(inst) for inst in cells if inst.getMaster().getName().startswith(DECAP))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (cell_area + macro_area) / core_area
    share = 100 * decap_area / cell_area if cell_area else 0.0
    detail = f"{utilization:.2f}% ({cell_area:.0f} um2 cells without fill and decap, {macro_area:.0f} um2 macros, {core_area:.0f} um2 core)"
    decap_detail = f"{share:.2f}% ({decap_area:.0f} um2 of decap against {cell_area:.0f} um2 of cells)"
    if level != PARTITION:
        print(f"utilization {detail}, not a target of the top")
        print(f"decap {decap_detail}, not a target of the top")
        return
    item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
         f"{detail}, target {UTILIZATION:.0f}% within {UTILIZATION_TOLERANCE} points")
    item("decap", share >= DECAP_SHARE, f"{decap_detail}, at least {DECAP_SHARE:.0f}%")


# Whether a net reaches a pin other than a scan input or scan output, behind buffers and delay cells
def functional(net, depth=0):
    if net is None or depth > 50:
        return False
    if any(term.getIoType() == "OUTPUT" and not term.getName().startswith("scan_out") for term in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if (master.startswith(SCAN_FLOPS) and pin == "SCD") or (inst.getMaster().isBlock() and pin.startswith("scan_in")):
            continue
        if master.startswith(TRANSPARENT):
            outputs = [other for other in inst.getITerms() if other.isOutputSignal()]
            if len(outputs) == 1 and not functional(outputs[0].getNet(), depth + 1):
                continue
        return True
    return False


# A spare that an ECO has taken has a function: its output reaches a pin other than a scan input. Tie cells only
# hold the spares' inputs.
def taken(inst, pattern):
    if inst.getMaster().getName().startswith(TIES):
        return False
    return any(iterm.isOutputSignal() and functional(iterm.getNet()) for iterm in inst.getITerms())


# Spares close together form a group, and only groups with an unused scan flop count
def check_spares(pattern):
    used = [inst for inst in cells if pattern.search(inst.getName()) and taken(inst, pattern)]
    used_names = {inst.getName() for inst in used}
    spares = [inst for inst in cells if pattern.search(inst.getName()) and inst.getName() not in used_names]
    if used:
        print(f"spares taken by an ECO: {len(used)} cells, judged as logic: {', '.join(sorted(used_names))}")
    group_of = {}
    groups = []
    for inst in sorted(spares, key=lambda inst: centre(inst)):
        box = box_um(inst.getBBox())
        joined = None
        for index, members in enumerate(groups):
            if any(max(box[0] - other[2], other[0] - box[2], box[1] - other[3], other[1] - box[3]) <= SPARE_GAP for other in members):
                joined = index
                break
        if joined is None:
            groups.append([])
            joined = len(groups) - 1
        groups[joined].append(box)
        group_of[inst.getName()] = joined
    anchors = [centre(inst) for inst in spares if inst.getMaster().getName().startswith(SCAN_FLOPS)]
    flopped = {group_of[inst.getName()] for inst in spares if inst.getMaster().getName().startswith(SCAN_FLOPS)}
    print(f"unused spares matching '{pattern.pattern}': {len(spares)} cells in {len(groups)} groups, {len(flopped)} with a scan flop")
    if not anchors:
        item("spare reach", False, f"no spare group with a scan flop matches '{pattern.pattern}'")
        return

    # Measure the straight-line distance from each cell's centre to the nearest spare scan flop, searched in bins of the reach
    bins = {}
    for x, y in anchors:
        bins.setdefault((int(x // SPARE_REACH), int(y // SPARE_REACH)), []).append((x, y))
    spare_names = {inst.getName() for inst in spares}
    judged = [inst for inst in cells if inst.getName() not in spare_names and not inst.getMaster().getName().startswith((FILL, DECAP))]
    worst = (0.0, None)
    far = []
    for inst in judged:
        x, y = centre(inst)
        column, row = int(x // SPARE_REACH), int(y // SPARE_REACH)
        near = [point for dx in (-1, 0, 1) for dy in (-1, 0, 1) for point in bins.get((column + dx, row + dy), [])]
        distance = min((math.hypot(x - px, y - py) for px, py in near), default=math.inf)
        if distance > SPARE_REACH:
            distance = min(math.hypot(x - px, y - py) for px, py in anchors)
            far.append(inst.getName())
        if distance > worst[0]:
            worst = (distance, inst.getName())
    item("spare reach", not far, f"{len(judged)} cells, farthest {worst[1]} at {worst[0]:.1f} um from a spare scan flop, "
         f"{len(far)} beyond {SPARE_REACH:.0f} um" + (f", first {far[:3]}" if far else ""))


def check_chains(level, pattern, lengths):
    own, through = CHAINS[level]
    starts = sorted((term.getName() for term in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", term.getName())),
                    key=lambda name: int(re.search(r"\d+", name).group()))
    item("chain count", len(starts) == own + through, f"{len(starts)} scan_in ports, {own} own chains and {through} through partitions planned")
    visited = set()
    for port in starts:
        index = re.search(r"\d+", port).group()
        flops, passed_pins, end, problem = walk(port, visited)
        route = f" through {', '.join(passed_pins)}" if passed_pins else ""
        if problem:
            item(f"chain {index}", False, f"from {port}{route} {problem} after {flops} flops")
            continue
        note = f", over the plan's {PLANNED_CHAIN_LIMIT}" if flops > PLANNED_CHAIN_LIMIT else ""
        ok = end == f"scan_out[{index}]" and flops <= CHAIN_LIMIT and (flops > 0 or passed_pins)
        if int(index) in lengths:
            note += f", planned {lengths[int(index)]}"
            ok = ok and flops == lengths[int(index)]
        item(f"chain {index}", ok, f"{port} to {end}{route}, {flops} flops of {level} (limit {CHAIN_LIMIT}{note})")
    unknown = sorted(set(lengths) - {int(re.search(r"\d+", port).group()) for port in starts})
    if unknown:
        item("chain lengths", False, f"planned lengths for chains that do not exist: {unknown}")
    scan = [inst.getName() for inst in cells if inst.getMaster().getName().startswith(SCAN_FLOPS)
            and (not pattern.search(inst.getName()) or taken(inst, pattern))]
    plain = [inst.getName() for inst in cells if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith(SCAN_FLOPS)
             and inst.getMaster().getName() != "sg13g2_slgcp_1" and not pattern.search(inst.getName())]
    missed = [name for name in scan if name not in visited]
    spares = len(visited) - (len(scan) - len(missed))
    item("flops on chains", not missed and not plain, f"{len(scan) - len(missed)} of {len(scan)} scan flops outside the unused spares on a chain, "
         f"{len(missed)} missed, {spares} spare flops on the chains too, {len(plain)} other flops"
         + (f", first {(missed + plain)[:3]}" if missed or plain else ""))


def check_top():
    boxes = {}
    for index in range(4):
        found = [inst for inst in macros if inst.getName() == f"u_channel{index}" and inst.getMaster().getName() == PARTITION]
        if len(found) != 1:
            item("partitions", False, f"{len(found)} instances named u_channel{index}")
            return
        boxes[index] = box_um(found[0].getBBox())
    north_west, north_east, south_west, south_east = (boxes[index] for index in range(4))
    gaps = {"between the west and east columns, north": north_east[0] - north_west[2],
            "between the west and east columns, south": south_east[0] - south_west[2],
            "between the north and south rows, west": north_west[1] - south_west[3],
            "between the north and south rows, east": north_east[1] - south_east[3]}
    for name, gap in gaps.items():
        item(f"channel {name}", 0 < gap <= CHANNEL_LIMIT, f"{gap:.2f} um, at most {CHANNEL_LIMIT:.0f}")
    margins = {"north": die[3] - max(north_west[3], north_east[3]), "west": min(north_west[0], south_west[0]) - die[0],
               "east": die[2] - max(north_east[2], south_east[2])}
    for name, margin in margins.items():
        planned = MARGINS[name]
        item(f"{name} margin", abs(margin - planned) <= MARGIN_TOLERANCE, f"{margin:.2f} um, {planned:.0f} within {MARGIN_TOLERANCE:.0f}")
    print(f"south strip {min(south_west[1], south_east[1]) - die[1]:.1f} um")


parser = argparse.ArgumentParser(description="Floorplan, decap, spare and scan targets of a routed database.")
parser.add_argument("database", nargs="?", default="build/sarod_channel/results/ihp-sg13g2/sarod_channel/base/6_final.odb")
parser.add_argument("--spares", default="^spare_", help="regular expression that spare instance names match")
parser.add_argument("--chain-lengths", help="file of planned chain lengths, a line 'CHAIN FLOPS' each")
args = parser.parse_args()
print(f"reading {args.database}, spares named like '{args.spares}'")
if not os.path.isfile(args.database):
    item("database", False, f"{args.database} does not exist")
    finish()
try:
    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea())
    core = box_um(block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    level = block.getName()
    if level not in CHAINS:
        item("design", False, f"no targets for {level}")
        finish()
    print(f"{level}: die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {len(cells)} cells, {len(macros)} macros")
    wired = sum(1 for net in block.getNets() if net.getSigType() == "SIGNAL" and net.getWire() is not None)
    signal = sum(1 for net in block.getNets() if net.getSigType() == "SIGNAL")
    item("routed", wired > 0.9 * signal, f"{wired} of {signal} signal nets have wires")
    spares = re.compile(args.spares)
    lengths = {}
    if args.chain_lengths:
        for line in open(args.chain_lengths):
            fields = line.split("#")[0].split()
            if fields:
                chain, flops = fields
                lengths[int(chain)] = int(flops)
        print(f"planned chain lengths from {args.chain_lengths}: {len(lengths)} chains")
    check_area(level)
    check_spares(spares)
    check_chains(level, spares, lengths)
    if level == "sarod_top":
        check_top()
except Exception as error:
    item("database", False, f"cannot be judged: {error!r}")
finish()
