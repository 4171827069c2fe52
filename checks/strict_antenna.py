#!/usr/bin/env python3
# Antenna ratios with the metal and gates inside macros

import argparse
import os
import re
import subprocess
import time
import xml.etree.ElementTree as ElementTree

from items import finish, item

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# The kit's deck credits a diode or driver on every layer once any metal joins it to the gate. These edits let
# diffusion over the deck's minimum diode area, a diode's or a driver's, count only from the layer that joins it,
# as the fabrication sequence does.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]


parser = argparse.ArgumentParser(description="Run the kit's antenna deck without its diode and driver credit on a GDS.")
parser.add_argument("gds", help="the filled GDS, with every macro's layout merged")
parser.add_argument("--topcell", required=True)
parser.add_argument("--work", required=True, help="folder for the edited deck, its log and its report")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=float, default=120, help="minutes")
args = parser.parse_args()
# The decks read a relative path from the layout's folder
args.work = os.path.abspath(args.work)
args.gds = os.path.abspath(args.gds)
os.makedirs(args.work, exist_ok=True)

# Edit a copy of the kit's deck
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
source = os.path.join(kit, "antenna.drc")
try:
    deck = open(source).read()
except OSError as error:
    item("deck", False, f"cannot read {source}: {error}")
    finish()
counts = []
for pattern, replacement in EDITS:
    deck, count = re.subn(pattern, replacement, deck)
    counts.append(count)
deck, count = re.subn(r"(?m)^ *script_dir = .*$", f"script_dir = '{kit}'", deck)
counts.append(count)
deck_path = os.path.join(args.work, "strict_antenna.drc")
with open(deck_path, "w") as handle:
    handle.write(deck)
if not item("deck", all(counts), f"{source} edited at {counts} places into {deck_path}"):
    finish()

# Run it
if not item("layout", os.path.isfile(args.gds) and os.path.getsize(args.gds) > 0, args.gds):
    finish()
report_path = os.path.join(args.work, "antenna.lyrdb")
log_path = os.path.join(args.work, "klayout.log")
if os.path.exists(report_path):
    os.remove(report_path)
command = ["klayout", "-b", "-r", deck_path, "-rd", f"input={args.gds}", "-rd", f"topcell={args.topcell}",
           "-rd", f"report={report_path}", "-rd", f"threads={args.threads}", "-rd", f"log={log_path}"]
print("running " + " ".join(command), flush=True)
started = time.time()
try:
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout * 60)
    output = result.stdout
    status = result.returncode
except subprocess.TimeoutExpired:
    output = ""
    status = "time-out"
with open(os.path.join(args.work, "klayout.out"), "w") as handle:
    handle.write(output)
minutes = (time.time() - started) / 60
if not item("run", status == 0 and os.path.isfile(report_path), f"exit status {status} after {minutes:.1f} minutes"):
    print(output[-3000:])
    finish()

# Read the report
try:
    root = ElementTree.parse(report_path).getroot()
except ElementTree.ParseError as error:
    item("report", False, f"{report_path} cannot be parsed: {error}")
    finish()
listed = root.find("categories")
categories = {category.findtext("name").strip("'"): category.findtext("description") or ""
              for category in (listed.findall("category") if listed is not None else [])}
expected = [f"Ant.{rule}_{metal}" for rule in ("b", "e") for metal in METALS]
missing = [name for name in expected if name not in categories]
if not item("report", not missing, f"{len(categories)} rules in {report_path}" + (f", missing {', '.join(missing)}" if missing else "")):
    finish()

# Judge each marker
markers = {}
for entry in root.iter("item"):
    category = (entry.findtext("category") or "").strip("'")
    values = [value.text or "" for value in entry.iter("value")]
    ratios = [value for value in values if value.startswith("[#") and not re.search(r"float: 0$", value)]
    shapes = [value for value in values if not value.startswith("[#")]
    markers.setdefault(category, []).append(shapes + ratios)
for category in sorted(categories):
    found = markers.get(category, [])
    detail = f"{len(found)} markers, {categories[category]}"
    for values in found[:10]:
        detail += "\n      " + "; ".join(value[:200] for value in values)
    item(category, not found, detail)
finish()
