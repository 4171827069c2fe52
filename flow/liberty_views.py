# Supply pins, library names and pin limits of the timing views

import re
import sys
from pathlib import Path

VOLTAGES = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
SUPPLIES = {"VDD": "primary_power", "VSS": "primary_ground"}


def fail(path, message):
    sys.exit(f"liberty views: {path}: {message}")


def finish(path):
    stem = path.name.removesuffix(".lib")
    corner = stem.rsplit("_", 1)[-1]
    if corner not in VOLTAGES:
        fail(path, f"no corner in the name '{stem}'")
    text = path.read_text()
    if "pg_pin(" in text or "voltage_map" in text:
        fail(path, "already has supply pins")

    # Name the library after the view, so that a session reading several meets no clash of names
    text, count = re.subn(r"^library \(\w+\)", f"library ({stem})", text, count=1, flags=re.M)
    if count != 1:
        fail(path, "no library statement")

    # Give the corner's supply voltages
    text, count = re.subn(r"^(  nom_voltage +: [0-9.]+;\n)",
                          rf"\1  voltage_map (VDD, {VOLTAGES[corner]:.2f});\n  voltage_map (VSS, 0.00);\n",
                          text, count=1, flags=re.M)
    if count != 1:
        fail(path, "no nom_voltage line")

    # Turn the supply pins into supply pin groups. A view written from a netlist without supply ports has none, and
    # gets the groups at the head of its cell.
    plain = {name: rf'^(\s*)pin\("{name}"\) \{{\n\s*direction : input;\n\s*capacitance : [0-9.]+;\n\s*\}}\n' for name in SUPPLIES}
    found = [len(re.findall(pattern, text, flags=re.M)) for pattern in plain.values()]
    if found == [1, 1]:
        for name, kind in SUPPLIES.items():
            text = re.sub(plain[name], rf'\1pg_pin("{name}") {{\n\1  voltage_name : {name};\n\1  pg_type : {kind};\n\1}}\n',
                          text, flags=re.M)
    elif found == [0, 0] and not re.search(r'pin\("(VDD|VSS)"\)', text):
        groups = "".join(f'    pg_pin("{name}") {{\n      voltage_name : {name};\n      pg_type : {kind};\n    }}\n'
                         for name, kind in SUPPLIES.items())
        text, count = re.subn(r'^(  cell \("\w+"\) \{\n)', rf"\1{groups}", text, count=1, flags=re.M)
        if count != 1:
            fail(path, "no cell statement")
    else:
        fail(path, f"{found[0]} and {found[1]} plain pin groups for VDD and VSS, expected one each or none")

    # Read the latest input edges that the level's parent holds, where the view has them
    limits = {}
    limits_path = path.with_suffix(".transitions")
    if limits_path.exists():
        for number, line in enumerate(limits_path.read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 2 or not re.fullmatch(r"[0-9.]+", fields[1]):
                fail(limits_path, f"line {number} unparsed: '{line}'")
            limits[fields[0]] = fields[1]

    # Relate every signal pin to the supplies, and limit the transition at inputs
    def relate(match):
        indent, name, direction = match.group(1), match.group(2), match.group(3)
        lines = [f'{indent}pin("{name}") {{', f"{indent}  direction : {direction};",
                 f'{indent}  related_power_pin : "VDD";', f'{indent}  related_ground_pin : "VSS";']
        if name in limits:
            if direction != "input":
                fail(path, f"a transition limit on the {direction} pin {name}")
            lines.append(f"{indent}  max_transition : {limits.pop(name)};")
        return "\n".join(lines) + "\n"

    text, count = re.subn(r'^(\s*)pin\("([^"]+)"\) \{\n\s*direction : (\w+);\n', relate, text, flags=re.M)
    if count == 0:
        fail(path, "no signal pins")
    if limits:
        fail(path, f"{len(limits)} limited ports without a pin group, {sorted(limits)[:4]}")
    if re.search(r'^\s*pin\("[^"]+"\) \{\n(?!\s*direction)', text, flags=re.M):
        fail(path, "a pin group without a direction first")

    path.write_text(text)
    print(f"liberty views: {path}: {stem}, {count} signal pins related to VDD and VSS"
          + (f", {len(re.findall('max_transition', text))} input transition limits" if limits_path.exists() else ""))


if len(sys.argv) < 2:
    sys.exit("usage: liberty_views.py LIB...")
for argument in sys.argv[1:]:
    finish(Path(argument))
