#!/usr/bin/env python3
# Supply tap currents

import argparse
import csv
import json
import math
import re
import sys

TOLERANCE = 0.05

parser = argparse.ArgumentParser(description="Sum the current that leaves each supply tap in a sign-off IR run.")
parser.add_argument("out", nargs="?", default="build/signoff/sarod_top", help="sign-off output folder of the level")
parser.add_argument("--rails", default="VDD VSS")
args = parser.parse_args()


def fail(message):
    print(f"FAIL  {message}", flush=True)
    print("0 passed, 1 failed")
    sys.exit(1)


# Read the level's power and supply voltage
report_path = f"{args.out}/report.json"
print(f"reading {report_path}", flush=True)
try:
    with open(report_path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"report cannot be read: {error}")
power = report.get("figures", {}).get("power_mw")
if not isinstance(power, (int, float)) or not math.isfinite(power):
    fail(f"report has no power figure (power_mw {power})")
print(f"run of {report.get('name')}, signoff {report.get('version')}, verdict {report.get('verdict')}, {power:.2f} mW")

rows = []
passed = 0
failed = 0
for rail in args.rails.split():
    # Take the tap boxes and the voltage from the IR check's own script
    script_path = f"{args.out}/ir/{rail}.tcl"
    print(f"reading {script_path}", flush=True)
    try:
        with open(script_path) as handle:
            script = handle.read()
    except OSError as error:
        fail(f"{rail} script cannot be read: {error}")
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"$', script, re.MULTILINE)
    sources = re.search(r"^set ::so::sources (.*)$", script, re.MULTILINE)
    if not volts or not sources:
        fail(f"{rail} script has no voltage or source line")
    boxes = [tuple(int(value) / 1000 for value in box)
             for box in re.findall(r'\[list "\w+" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', sources.group(1))]
    if not boxes or len(boxes) != len(re.findall(r'\[list "\w+" \[list', sources.group(1))):
        fail(f"{rail} source line not read: {sources.group(1)[:120]}")
    volts = float(volts.group(1))

    # Sum the current of each branch that leaves a tap box
    current_path = f"{args.out}/ir/{rail}.current.csv"
    print(f"reading {current_path}", flush=True)
    currents = [0.0] * len(boxes)
    try:
        with open(current_path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader)
            if header[:7] != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                              "Node1 Y location", "Current"]:
                fail(f"{current_path} has an unknown header: {header}")
            for line, fields in enumerate(reader, start=2):
                try:
                    x0, y0, x1, y1, amps = (float(fields[index]) for index in (1, 2, 4, 5, 6))
                except (ValueError, IndexError):
                    fail(f"{current_path} line {line} not read: {fields}")
                for index, (left, bottom, right, top) in enumerate(boxes):
                    inside0 = left <= x0 <= right and bottom <= y0 <= top
                    inside1 = left <= x1 <= right and bottom <= y1 <= top
                    if inside0 != inside1:
                        currents[index] += abs(amps)
    except OSError as error:
        fail(f"{rail} currents cannot be read: {error}")

    # Compare the rail's sum with the level's power
    expected = power / 1000 / volts
    total = sum(currents)
    for (left, bottom, right, top), amps in zip(boxes, currents):
        rows.append((rail, (left + right) / 2, (bottom + top) / 2, amps))
    ok = all(amps > 0 for amps in currents) and abs(total - expected) <= TOLERANCE * expected
    print(f"{'PASS' if ok else 'FAIL'}  {rail}: {len(boxes)} taps carry {total * 1000:.1f} mA, "
          f"{power:.2f} mW at {volts} V gives {expected * 1000:.1f} mA", flush=True)
    passed += ok
    failed += not ok

# Print the table for the integration notes
print(f"{'rail':6} {'tap centre (um)':24} {'current (mA)':>12}")
for rail, x, y, amps in rows:
    print(f"{rail:6} ({x:,.2f}, {y:,.2f}){'':{max(0, 22 - len(f'({x:,.2f}, {y:,.2f})'))}} {amps * 1000:12.1f}")
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
