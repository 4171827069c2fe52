#!/usr/bin/env python3
# Kit rules where a level meets the macros placed in it

import argparse
import os
import re
import subprocess
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

from items import finish, item


parser = argparse.ArgumentParser(
    description="Run the kit's main and maximal DRC decks on a level's GDS around the outlines of the macros placed in it.")
parser.add_argument("gds", help="the level's filled GDS, with every macro's layout merged")
parser.add_argument("--topcell", required=True)
parser.add_argument("--cells", nargs="+", required=True, help="macros whose outlines are checked")
parser.add_argument("--kit", nargs="*", default=[], help="those of the macros that are the kit's, whose own markers are not judged")
parser.add_argument("--zone", type=float, default=8.0, help="um each side of an outline in which markers are judged")
parser.add_argument("--context", type=float, default=28.0, help="um each side of an outline that the decks read")
parser.add_argument("--work", required=True)
parser.add_argument("--jobs", type=int, default=4, help="deck runs side by side, one thread each")
parser.add_argument("--decks", nargs="+", default=["main"], choices=["main", "maximal"])
parser.add_argument("--window", type=float, default=2500.0, help="um of an outline's side that one deck run judges at most")
parser.add_argument("--timeout", type=float, default=60, help="minutes for each deck run")
args = parser.parse_args()
# The decks read a relative path from the layout's folder
args.work = os.path.abspath(args.work)
args.gds = os.path.abspath(args.gds)
os.makedirs(args.work, exist_ok=True)
rules_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
decks = {"main": os.path.join(rules_dir, "ihp-sg13g2.drc"), "maximal": os.path.join(rules_dir, "rule_decks", "sg13g2_maximal.drc")}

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
if not item("kit macros", set(args.kit) <= set(args.cells), f"{', '.join(sorted(set(args.kit))) or 'none'} among the macros"):
    finish()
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


# Split a strip of the judged zone along its length into windows. Each is cut with the context all round it, so
# that every marker made by a cut's edge lies outside the part that the window judges.
def windows(strip, length, context):
    if strip.width() <= 0 or strip.height() <= 0:
        return []
    along_x = strip.width() >= strip.height()
    low, high = (strip.left, strip.right) if along_x else (strip.bottom, strip.top)
    count = max(1, -(-(high - low) // length))
    pieces = []
    for number in range(count):
        start = low + (high - low) * number // count
        end = low + (high - low) * (number + 1) // count
        judged = db.Box(start, strip.bottom, end, strip.top) if along_x else db.Box(strip.left, start, strip.right, end)
        pieces.append((judged, judged.enlarged(context, context)))
    return pieces


# Cut a window out flat, every layer, into a layout of its own: the whole level, or the kit's macro alone
def cut(path, piece, cells):
    clip = db.Layout()
    clip.dbu = layout.dbu
    clip_top = clip.create_cell(args.topcell)
    shapes = 0
    for index in layout.layer_indexes():
        iterator = top.begin_shapes_rec_touching(index, piece)
        if cells is not None:
            iterator.unselect_all_cells()
            iterator.select_cells(cells)
        region = db.Region(iterator) & db.Region(piece)
        if region.is_empty():
            continue
        clip_top.shapes(clip.layer(layout.get_info(index))).insert(region)
        shapes += region.count()
    clip.write(path)
    return shapes


# Cut each outline's band in windows, with 20 um of context beyond the judged zone for the longest rule reach
started = time.time()
bands = []
runs = []
context = int((args.context - args.zone) * to_dbu)
for number, (name, box) in enumerate(outlines):
    label = f"{name} at ({box.left / to_dbu:.2f}, {box.bottom / to_dbu:.2f}) um"
    pieces = []
    for strip in strips(box, int(args.zone * to_dbu)):
        for judged, piece in windows(strip, int(args.window * to_dbu), context):
            pieces.append((db.Region(judged), piece))
    bands.append((label, pieces))
    sources = {"level": None}
    if name in args.kit:
        sources["kit"] = [layout.cell(name).cell_index()] + list(layout.cell(name).called_cells())
    shapes = {source: 0 for source in sources}
    for window, (_, piece) in enumerate(pieces):
        for source, cells in sources.items():
            path = os.path.join(args.work, f"band{number}_{window}_{source}.gds")
            shapes[source] += cut(path, piece, cells)
            for deck in args.decks:
                runs.append((number, window, source, deck, path))
    print(f"{label}: {len(pieces)} windows, " + ", ".join(f"{count} shapes of the {source}" for source, count in shapes.items()),
          flush=True)
print(f"{len(outlines)} bands cut in {time.time() - started:.0f} s into {len(runs)} deck runs", flush=True)

# Run the decks on the cuts, a few at a time, the maximal deck and the largest cuts first since they take longest
reports = {}
waiting = sorted(runs, key=lambda run: (run[3] == "maximal", os.path.getsize(run[4])), reverse=True)
running = []
while waiting or running:
    while waiting and len(running) < args.jobs:
        number, window, source, deck, path = waiting.pop(0)
        stem = os.path.join(args.work, f"band{number}_{window}_{source}_{deck}")
        report = f"{stem}.lyrdb"
        if os.path.exists(report):
            os.remove(report)
        command = ["klayout", "-b", "-r", decks[deck], "-rd", f"input={path}", "-rd", f"topcell={args.topcell}",
                   "-rd", f"report={report}", "-rd", "threads=1", "-rd", "run_mode=deep", "-rd", f"log={stem}.log"]
        process = subprocess.Popen(command, stdout=open(f"{stem}.out", "w"), stderr=subprocess.STDOUT)
        running.append(((number, window, source, deck), process, report, time.time()))
    time.sleep(2)
    for entry in list(running):
        key, process, report, begun = entry
        status = process.poll()
        if status is None and time.time() - begun < args.timeout * 60:
            continue
        if status is None:
            process.kill()
            status = "time-out"
        running.remove(entry)
        number, window, source, deck = key
        if status == 0 and os.path.isfile(report):
            reports[key] = report
        else:
            item(f"{deck} deck on the {source} cut of window {window} of {bands[number][0]}", False,
                 f"exit status {status} after {(time.time() - begun) / 60:.1f} minutes, log {report[:-6]}.log")
        done = len(runs) - len(waiting) - len(running)
        if done % max(1, len(runs) // 10) == 0:
            print(f"{done} of {len(runs)} deck runs done, {(time.time() - started) / 60:.1f} minutes", flush=True)
if not item("deck runs", len(reports) == len(runs), f"{len(reports)} of {len(runs)} finished with a report"):
    finish()


# Read the markers of a report, each with its rule and bounding box
def marker_box(text):
    points = [(float(x), float(y)) for x, y in re.findall(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)", text)]
    if not points:
        return None
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return db.Box(int(round(min(xs) * to_dbu)), int(round(min(ys) * to_dbu)),
                  int(round(max(xs) * to_dbu)), int(round(max(ys) * to_dbu)))


def markers(key):
    report = reports[key]
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        item(f"report {report}", False, f"cannot be parsed: {error}")
        return None
    listed = root.find("categories")
    rules = [category.findtext("name").strip("'") for category in (listed.findall("category") if listed is not None else [])]
    if not rules:
        item(f"report {report}", False, "no rules")
        return None
    found = []
    for entry in root.iter("item"):
        rule = (entry.findtext("category") or "").strip("'")
        texts = [value.text or "" for value in entry.iter("value")]
        found.append((rule, marker_box(" ".join(texts)), "; ".join(texts)[:200]))
    return found


# Judge the level's markers that reach the judged part of each window, less those that the kit's macro makes alone
for number, (label, pieces) in enumerate(bands):
    for deck in args.decks:
        judged = {}
        outside = {}
        kit_own = set()
        for window, (zone, _) in enumerate(pieces):
            found = markers((number, window, "level", deck))
            alone = markers((number, window, "kit", deck)) if (number, window, "kit", deck) in reports else []
            if found is None or alone is None:
                continue
            kit_markers = {(rule, (box.left, box.bottom, box.right, box.top)) for rule, box, _ in alone if box is not None}
            for rule, box, text in found:
                if box is None:
                    judged.setdefault(rule, set()).add("unparsed marker: " + text)
                    continue
                corners = (box.left, box.bottom, box.right, box.top)
                if zone.interacting(db.Region(box.enlarged(1, 1))).is_empty():
                    outside[rule] = outside.get(rule, 0) + 1
                elif (rule, corners) in kit_markers:
                    kit_own.add((rule, corners))
                else:
                    judged.setdefault(rule, set()).add(f"({box.left / to_dbu:.3f}, {box.bottom / to_dbu:.3f}) to "
                                                       f"({box.right / to_dbu:.3f}, {box.top / to_dbu:.3f}) um")
        print(f"{deck} deck, {label}: {sum(outside.values())} markers outside the judged parts of the windows and "
              f"{len(kit_own)} that the kit's macro makes alone, not judged"
              + "".join(f"\n      {rule}: {count}" for rule, count in sorted(outside.items())), flush=True)
        for rule in sorted(judged):
            places = sorted(judged[rule])
            item(f"{deck} deck {rule}, {label}", False, f"{len(places)} markers within {args.zone} um of the outline"
                 + "".join(f"\n      {place}" for place in places[:10]))
        item(f"{deck} deck, {label}", not judged,
             f"{sum(len(places) for places in judged.values())} markers within {args.zone} um of the outline, {len(judged)} rules")
finish()
