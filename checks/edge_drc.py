#!/usr/bin/env python3
# Kit rules where a level meets the macros placed in it

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

passed = 0
failed = 0


def item(name, ok, detail):
    global passed, failed
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
    if ok:
        passed += 1
    else:
        failed += 1
    return ok


def finish():
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed or not passed else 0)


parser = argparse.ArgumentParser(
    description="Run the kit's main and maximal DRC decks on a level's GDS around the outlines of the macros placed in it.")
parser.add_argument("gds", help="the level's filled GDS, with every macro's layout merged")
parser.add_argument("--topcell", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="macros whose outlines are checked")
parser.add_argument("--zone", type=float, default=8.0, help="um each side of an outline in which markers are judged")
parser.add_argument("--context", type=float, default=28.0, help="um each side of an outline that the decks read")
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=float, default=120, help="minutes for each deck")
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
decks = {"main": os.path.join(kit, "ihp-sg13g2.drc"), "maximal": os.path.join(kit, "rule_decks", "sg13g2_maximal.drc")}

# Find the macros' outlines
if not item("layout", os.path.isfile(args.gds) and os.path.getsize(args.gds) > 0, args.gds):
    finish()
layout = db.Layout()
layout.read(args.gds)
top = layout.cell(args.topcell)
if not item("top cell", top is not None, f"{args.topcell} in {args.gds}"):
    finish()
outlines = []
for instance in top.each_inst():
    if instance.cell.name in args.cells:
        outlines.append((instance.cell.name, instance.bbox()))
found = sorted({name for name, _ in outlines})
if not item("macros", found == sorted(set(args.cells)),
            f"{len(outlines)} instances of {', '.join(found) or 'none'}, of {', '.join(sorted(set(args.cells)))}"):
    finish()


def strips(box, distance):
    inside = max(0, min(distance, min(box.width(), box.height()) // 2))
    return [db.Box(box.left - distance, box.bottom - distance, box.right + distance, box.bottom + inside),
            db.Box(box.left - distance, box.top - inside, box.right + distance, box.top + distance),
            db.Box(box.left - distance, box.bottom + inside, box.left + inside, box.top - inside),
            db.Box(box.right - inside, box.bottom + inside, box.right + distance, box.top - inside)]


to_dbu = 1.0 / layout.dbu
pieces = []
zone = db.Region()
for name, box in outlines:
    pieces += strips(box, int(args.context * to_dbu))
    for strip in strips(box, int(args.zone * to_dbu)):
        zone.insert(strip)
context = db.Region()
for piece in pieces:
    context.insert(piece)
context.merge()
zone.merge()
print(f"{len(outlines)} outlines, {context.area() / to_dbu ** 2 / 1e6:.3f} mm2 read, "
      f"{zone.area() / to_dbu ** 2 / 1e6:.3f} mm2 judged", flush=True)

# Cut the bands out flat, every layer, into a layout of their own
started = time.time()
clip = db.Layout()
clip.dbu = layout.dbu
clip_top = clip.create_cell(args.topcell)
shapes = 0
for index in layout.layer_indexes():
    region = db.Region()
    for piece in pieces:
        region += db.Region(top.begin_shapes_rec_touching(index, piece)) & db.Region(piece)
    if region.is_empty():
        continue
    region.merge()
    clip_top.shapes(clip.layer(layout.get_info(index))).insert(region)
    shapes += region.count()
clip_path = os.path.join(args.work, "edges.gds")
clip.write(clip_path)
print(f"cut {shapes} shapes into {clip_path} in {time.time() - started:.0f} s", flush=True)

# Run both decks side by side
runs = {}
for name, deck in decks.items():
    report = os.path.join(args.work, f"{name}.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={clip_path}", "-rd", f"topcell={args.topcell}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", "run_mode=deep",
               "-rd", f"log={os.path.join(args.work, name + '.log')}"]
    print("running " + " ".join(command), flush=True)
    output = open(os.path.join(args.work, f"{name}.out"), "w")
    runs[name] = (subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT), report, time.time())
reports = {}
for name, (process, report, begun) in runs.items():
    try:
        status = process.wait(timeout=max(1.0, args.timeout * 60 - (time.time() - begun)))
    except subprocess.TimeoutExpired:
        process.kill()
        status = "time-out"
    minutes = (time.time() - begun) / 60
    if item(f"{name} deck", status == 0 and os.path.isfile(report), f"exit status {status} after {minutes:.1f} minutes"):
        reports[name] = report
if len(reports) != len(decks):
    finish()


# Read the markers, and judge those that reach the zone around an outline
def marker_box(text):
    points = [(float(x), float(y)) for x, y in re.findall(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)", text)]
    if not points:
        return None
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return db.Box(int(round(min(xs) * to_dbu)), int(round(min(ys) * to_dbu)),
                  int(round(max(xs) * to_dbu)), int(round(max(ys) * to_dbu)))


for name, report in reports.items():
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        item(f"{name} report", False, f"{report} cannot be parsed: {error}")
        continue
    rules = [category.findtext("name").strip("'") for category in root.iter("category")]
    if not item(f"{name} report", len(rules) > 0, f"{len(rules)} rules in {report}"):
        continue
    judged = {}
    outside = {}
    for entry in root.iter("item"):
        rule = (entry.findtext("category") or "").strip("'")
        texts = [value.text or "" for value in entry.iter("value")]
        box = marker_box(" ".join(texts))
        if box is None:
            judged.setdefault(rule, []).append("unparsed marker: " + "; ".join(texts)[:200])
        elif zone.interacting(db.Region(box.enlarged(1, 1))).is_empty():
            outside[rule] = outside.get(rule, 0) + 1
        else:
            judged.setdefault(rule, []).append(f"({box.left / to_dbu:.3f}, {box.bottom / to_dbu:.3f}) to "
                                               f"({box.right / to_dbu:.3f}, {box.top / to_dbu:.3f}) um")
    print(f"{name}: {sum(outside.values())} markers only outside the judged zone, not judged"
          + "".join(f"\n      {rule}: {count}" for rule, count in sorted(outside.items())), flush=True)
    for rule in sorted(judged):
        places = judged[rule]
        item(f"{name} {rule}", False, f"{len(places)} markers within {args.zone} um of an outline"
             + "".join(f"\n      {place}" for place in places[:10]))
    item(f"{name} zone", not judged, f"{sum(len(places) for places in judged.values())} markers within {args.zone} um "
         f"of {len(outlines)} outlines, {len(judged)} rules")
finish()
