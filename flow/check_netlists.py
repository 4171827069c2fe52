# Supply-pin netlist check

import collections
import os
import re
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python -exit flow/check_netlists.py 6_final.odb LEVEL.pg.v")
database_path, netlist_path = sys.argv[1:]


def fail(message):
    print(f"FAIL  {os.path.basename(netlist_path)}: {message}", flush=True)
    sys.exit(1)


# Find the database, the netlist and the kit's cell netlist
for path in (database_path, netlist_path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
cdl_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl")
if not os.path.isfile(cdl_path):
    fail(f"the kit's cell netlist {cdl_path} is missing")

# Count the devices of each subcircuit in the kit's cell netlist, and the subcircuits that it calls
devices = {}
calls = {}
subcircuit = None
cdl_statements = []
for number, line in enumerate(open(cdl_path), 1):
    fields = line.split()
    if not fields or fields[0].startswith("*"):
        continue
    if fields[0].startswith("+") and cdl_statements:
        cdl_statements[-1][1].extend(field for field in (fields[0][1:], *fields[1:]) if field)
    else:
        cdl_statements.append((number, fields))
for number, fields in cdl_statements:
    word = fields[0].upper()
    if word == ".SUBCKT" and subcircuit is None:
        subcircuit = fields[1]
        devices[subcircuit] = 0
        calls[subcircuit] = []
    elif word == ".ENDS" and subcircuit is not None:
        subcircuit = None
    elif subcircuit is not None and word[0] in "MDRCQ":
        devices[subcircuit] += 1
    elif subcircuit is not None and word[0] == "X":
        calls[subcircuit].append([field for field in fields if "=" not in field][-1])
    else:
        fail(f"unparsed line {number} of {cdl_path}: {' '.join(fields)}")
if subcircuit is not None or not devices:
    fail(f"{cdl_path} has no whole subcircuit")


def holds_devices(name):
    if name not in devices:
        fail(f"subcircuit {name} is called but not defined in {cdl_path}")
    return devices[name] > 0 or any(holds_devices(callee) for callee in calls[name])


# Count the database's instances by master, less the masters that hold no devices
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
if database.getChip() is None:
    fail(f"cannot read {database_path}")
block = database.getChip().getBlock()
level = block.getName()
in_database = collections.Counter(inst.getMaster().getName() for inst in block.getInsts())
empty = sorted(name for name in in_database if name in devices and not holds_devices(name))
for name in sorted(in_database):
    master = database.findMaster(name)
    if name not in devices and not master.isBlock():
        fail(f"{name} is neither in {cdl_path} nor a macro")
expected = collections.Counter({name: count for name, count in in_database.items() if name not in empty})
print(f"check_netlists: {level} in {database_path}, {sum(in_database.values())} instances of "
      f"{len(in_database)} masters, {sum(expected.values())} without the device-free {', '.join(empty)}", flush=True)

# Read the netlist statement by statement, with escaped names kept whole
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][\w]+|\d+|[()\[\]{},.:;=])", re.S)
statements = []
tokens = []
start = 1
line = 1
text = open(netlist_path).read()
position = 0
while position < len(text):
    match = TOKEN.match(text, position)
    if match is None:
        fail(f"unparsed text at line {line}: {text[position:position + 40].splitlines()[0]!r}")
    token = match.group(1)
    if token is not None:
        if not tokens:
            start = line
        tokens.append(token)
        if token in (";", "endmodule"):
            statements.append((start, tokens))
            tokens = []
    line += match.group(0).count("\n")
    position = match.end()
if tokens:
    fail(f"unterminated statement at line {start}: {' '.join(tokens[:6])}")

# Count the instances of the level's module by master
in_netlist = collections.Counter()
module = None
for start, tokens in statements:
    first = tokens[0]
    if first == "module":
        if module is not None or tokens[1] != level:
            fail(f"module {tokens[1]} at line {start}, only {level} expected")
        module = tokens[1]
    elif module is None:
        fail(f"statement outside a module at line {start}: {' '.join(tokens[:6])}")
    elif first == "endmodule":
        module = ""
    elif first in ("input", "output", "inout", "wire", "supply0", "supply1", "assign"):
        continue
    elif len(tokens) > 3 and re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", tokens[1]) and tokens[2] == "(" and tokens[-2] == ")":
        in_netlist[first] += 1
    else:
        fail(f"unparsed statement at line {start}: {' '.join(tokens[:6])}")
if module != "":
    fail(f"no whole module {level}")
print(f"check_netlists: {netlist_path}, {sum(in_netlist.values())} instances of {len(in_netlist)} masters", flush=True)

# Compare the two tables by master
differences = [(name, in_netlist[name], expected[name]) for name in sorted(set(in_netlist) | set(expected))
               if in_netlist[name] != expected[name]]
if differences:
    print(f"{'Master':40s} {'Netlist':>8s} {'Database':>8s}")
    for name, netlist_count, database_count in differences:
        print(f"{name:40s} {netlist_count:8d} {database_count:8d}")
    noun = "master" if len(differences) == 1 else "masters"
    fail(f"the counts of {len(differences)} {noun} differ from the database's less its device-free masters")
print(f"PASS  {os.path.basename(netlist_path)}: {sum(in_netlist.values())} instances of {len(in_netlist)} masters, "
      f"as in the database less {sum(in_database[name] for name in empty)} device-free instances")
