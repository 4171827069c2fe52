# Antenna areas of an abstract

import argparse
import math
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Add each signal pin's gate and diffusion areas to a level's abstract")
parser.add_argument("database", help="the level's final database")
parser.add_argument("lef", help="the level's abstract, as write_abstract_lef and its post-processing left it")
parser.add_argument("output", nargs="?", help="the annotated abstract, by default the input edited in place")
parser.add_argument("--partition", action="append", default=[],
                    help="an annotated abstract of a partition placed in the level, whose antenna areas it carries")
args = parser.parse_args()
output_path = args.output or args.lef

PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "POLYGON", "PATH", "VIA", "END", "CLASS",
                  "WIDTH", "MUSTJOIN", "NETEXPR", "TAPERRULE", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}


def fail(message):
    print(f"FAIL  lef_antenna: {message}", flush=True)
    sys.exit(1)


def read_abstract(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    lines = open(path).read().split("\n")
    macros = [(number, match.group(1)) for number, line in enumerate(lines)
              if (match := re.fullmatch(r"MACRO\s+(\S+)\s*", line))]
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, one expected")
    start, macro = macros[0]
    ends = [number for number, line in enumerate(lines) if re.fullmatch(rf"END\s+{re.escape(macro)}\s*", line)]
    if len(ends) != 1 or ends[0] < start:
        fail(f"{path}: no end of macro {macro}")

    # Collect each pin's lines, its use and any antenna statements already there
    pins = {}
    pin = None
    for number in range(start + 1, ends[0]):
        fields = lines[number].split()
        if not fields:
            continue
        if pin is None:
            if fields[0] == "PIN" and len(fields) == 2:
                if fields[1] in pins:
                    fail(f"{path} line {number + 1}: pin {fields[1]} given twice")
                pin = {"name": fields[1], "start": number, "use": "SIGNAL", "direction": None, "antenna": {}}
            continue
        if fields == ["END", pin["name"]]:
            pin["end"] = number
            pins[pin["name"]] = pin
            pin = None
        elif fields[0] == "PIN":
            fail(f"{path} line {number + 1}: pin {fields[1]} opens inside pin {pin['name']}")
        elif fields[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            if not re.fullmatch(r"\d+(\.\d*)?", fields[1] if len(fields) > 2 else ""):
                fail(f"{path} line {number + 1}: unparsed area in pin {pin['name']}: {lines[number].strip()}")
            pin["antenna"].setdefault(fields[0], []).append(float(fields[1]))
        elif fields[0].startswith("ANTENNA"):
            pin["antenna"].setdefault(fields[0], [])
        elif fields[0] == "USE":
            pin["use"] = fields[1]
        elif fields[0] == "DIRECTION":
            pin["direction"] = fields[1]
        elif fields[0] not in PIN_STATEMENTS and not re.fullmatch(r"-?[\d.]+", fields[0]):
            fail(f"{path} line {number + 1}: unparsed statement in pin {pin['name']}: {lines[number].strip()}")
    if pin is not None:
        fail(f"{path}: pin {pin['name']} has no END")
    if not pins:
        fail(f"{path}: macro {macro} has no pins")
    return macro, lines, pins


def largest(entries):
    return max((area for area, layer in entries), default=0.0)


def lef_value(value):
    return f"{value:.5f}".rstrip("0").rstrip(".")


# Read the level's database and its abstract
database = odb.dbDatabase.create()
odb.read_db(database, args.database)
if database.getChip() is None:
    fail(f"cannot read {args.database}")
block = database.getChip().getBlock()
level = block.getName()
macro, lines, pins = read_abstract(args.lef)
if macro != level:
    fail(f"{args.lef} describes {macro}, the database {level}")
signal_pins = sorted(name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND"))
annotated = [name for name in signal_pins if pins[name]["antenna"]]
if annotated:
    fail(f"{args.lef} already carries antenna statements on {len(annotated)} pins, {', '.join(annotated[:4])}")
print(f"lef_antenna: {level}, {len(signal_pins)} signal pins in {args.lef}", flush=True)

# Check the abstract has every signal port of the level
ports = sorted(bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
if ports != signal_pins:
    missing = sorted(set(ports) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(ports))
    fail(f"{args.lef} differs from the database's ports, not there: {missing[:4]}, extra: {extra[:4]}")

# Take a partition's pin areas from its annotated abstract, since the level's database holds the plain one
partition_areas = {}
for path in args.partition:
    name, _, partition_pins = read_abstract(path)
    master = database.findMaster(name)
    if master is None:
        fail(f"{path} describes {name}, which {args.database} does not hold")
    mterms = sorted(mterm.getName() for mterm in master.getMTerms())
    if mterms != sorted(partition_pins):
        fail(f"{path} has other pins than {name} in {args.database}")
    partition_areas[name] = {}
    for pin, entry in partition_pins.items():
        antenna = entry["antenna"]
        partition_areas[name][pin] = (max(antenna.get("ANTENNAGATEAREA", [0.0])),
                                      max(antenna.get("ANTENNADIFFAREA", [0.0])))
    annotated = sum(1 for gate, diffusion in partition_areas[name].values() if gate or diffusion)
    print(f"lef_antenna: {name} from {path}, {annotated} of {len(partition_pins)} pins with antenna areas", flush=True)

# Find the macros without any antenna area, whose pins this script cannot count
for master in {inst.getMaster() for inst in block.getInsts()}:
    if not master.isBlock() or master.getName() in partition_areas:
        continue
    if not any(mterm.getDiffArea() or (mterm.hasDefaultAntennaModel() and mterm.getDefaultAntennaModel().getGateArea())
               for mterm in master.getMTerms()):
        fail(f"macro {master.getName()} has no antenna areas; give its annotated abstract with --partition")


def pin_areas(iterm):
    mterm = iterm.getMTerm()
    master = mterm.getMaster().getName()
    if master in partition_areas:
        return partition_areas[master][mterm.getName()]
    gate = largest(mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel() else 0.0
    return gate, largest(mterm.getDiffArea())


# Sum the gate and diffusion areas on each pin's net. The checker takes each pin's largest entry over layers and
# counts gate area on any pin, so a partition output's own gates inside the partition count too.
areas = {}
for name in signal_pins:
    bterm = block.findBTerm(name)
    net = bterm.getNet() if bterm else None
    if net is None:
        fail(f"pin {name} has no net in {args.database}")
    gate = diffusion = 0.0
    for iterm in net.getITerms():
        pin_gate, pin_diffusion = pin_areas(iterm)
        gate += pin_gate
        diffusion += pin_diffusion
    areas[name] = (gate, diffusion)
bare = [name for name, (gate, diffusion) in areas.items() if not gate and not diffusion]
print(f"lef_antenna: {sum(1 for gate, _ in areas.values() if gate)} pins with gate area, "
      f"{sum(1 for _, diffusion in areas.values() if diffusion)} with diffusion area, "
      f"{len(bare)} with neither{': ' + ', '.join(bare) if bare else ''}", flush=True)

# Write the areas at the end of each pin, without a layer, which the checker does not read
for name in sorted(signal_pins, key=lambda pin: pins[pin]["end"], reverse=True):
    gate, diffusion = areas[name]
    statements = []
    if diffusion:
        statements.append(f"    ANTENNADIFFAREA {lef_value(diffusion)} ;")
    if gate:
        statements += ["    ANTENNAMODEL OXIDE1 ;", f"      ANTENNAGATEAREA {lef_value(gate)} ;"]
    end = pins[name]["end"]
    lines[end:end] = statements
with open(output_path, "w") as file:
    file.write("\n".join(lines))
print(f"lef_antenna: wrote {output_path}", flush=True)

# Read the new abstract back into a session of its own and compare each pin's areas
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
tech_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")
check = odb.dbDatabase.create()
odb.read_lef(check, tech_lef)
library = odb.read_lef(check, output_path)
master = library.findMaster(level) if library else None
if master is None:
    fail(f"read_lef found no macro {level} in {output_path}")
read_back = sorted(mterm.getName() for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
if read_back != signal_pins:
    fail(f"{output_path} read back with {len(read_back)} signal pins against {len(signal_pins)}")
wrong = []
for name in signal_pins:
    mterm = master.findMTerm(name)
    gate = largest(mterm.getDefaultAntennaModel().getGateArea()) if mterm.hasDefaultAntennaModel() else 0.0
    diffusion = largest(mterm.getDiffArea())
    if not all(math.isclose(found, wanted, abs_tol=1e-5) for found, wanted in zip((gate, diffusion), areas[name])):
        wrong.append(f"{name} gate {gate} diffusion {diffusion}, written {areas[name]}")
if wrong:
    fail(f"{len(wrong)} pins read back with other areas than written, {'; '.join(wrong[:3])}")
gate_total = sum(gate for gate, _ in areas.values())
diffusion_total = sum(diffusion for _, diffusion in areas.values())
print(f"PASS  {os.path.basename(output_path)}: read back, {len(read_back)} signal pins, gate area {gate_total:.2f} um2 "
      f"and diffusion area {diffusion_total:.2f} um2 in all, as written")
