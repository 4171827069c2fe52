# Outline and pin tables of the top

import re
import sys

from openroad import Design, Tech

if len(sys.argv) != 2:
    sys.exit("usage: openroad -python -exit flow/pin_table.py 6_final.odb")

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / dbu
height = die.dy() / dbu
print(f"pin_table: read {sys.argv[1]}, outline {width:.2f} x {height:.2f} um", file=sys.stderr)

# Interfaces in the order of the integration notes
INTERFACES = [
    ("``sensor0_*``", r"sensor0_.*"),
    ("``sensor1_*``", r"sensor1_.*"),
    ("``sensor2_*``", r"sensor2_.*"),
    ("``sensor3_*``", r"sensor3_.*"),
    ("``merged0_*``", r"merged0_.*"),
    ("``merged1_*``", r"merged1_.*"),
    ("``merged2_*``", r"merged2_.*"),
    ("``merged3_*``", r"merged3_.*"),
    ("``clk``", r"clk"),
    ("``rst_n``", r"rst_n"),
    ("``scan_en``", r"scan_en"),
    ("``test_mode``", r"test_mode"),
    ("``scan_in[55:0]``", r"scan_in\[\d+\]"),
    ("``scan_out[55:0]``", r"scan_out\[\d+\]"),
    ("``reg_clk``", r"reg_clk"),
    ("``reg_rst_n``", r"reg_rst_n"),
    ("``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``", r"reg_(req|we|addr\[\d+\]|wdata\[\d+\])"),
    ("``reg_ack``, ``reg_rdata``, ``reg_irq``", r"reg_(ack|rdata\[\d+\]|irq)"),
]


def edge_of(x, y):
    sides = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(sides, key=sides.get)


# Collect the signal pins
pins = []
for port in block.getBTerms():
    if port.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in port.getBPins() for box in pin.getBoxes()]
    if len(boxes) != 1:
        sys.exit(f"pin_table: {port.getName()} has {len(boxes)} pin shapes, expected one")
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    size = f"{box.getDX() / dbu:.2f} x {box.getDY() / dbu:.2f}"
    pins.append((port.getName(), x, y, edge_of(x, y), box.getTechLayer().getName(), size))
print(f"pin_table: {len(pins)} signal pins", file=sys.stderr)

# Place each pin in one interface
rows = []
taken = set()
for label, pattern in INTERFACES:
    members = [pin for pin in pins if re.fullmatch(pattern, pin[0])]
    if not members:
        sys.exit(f"pin_table: no pin matches {label}")
    taken.update(pin[0] for pin in members)
    edges = {pin[3] for pin in members}
    layers = {pin[4] for pin in members}
    if len(edges) != 1 or len(layers) != 1:
        sys.exit(f"pin_table: {label} spans edges {sorted(edges)} and layers {sorted(layers)}")
    edge = edges.pop()
    along = [pin[2] if edge in ("west", "east") else pin[1] for pin in members]
    axis = "y" if edge in ("west", "east") else "x"
    span = f"{axis} {min(along):,.2f}" if len(members) == 1 else f"{axis} {min(along):,.2f} to {max(along):,.2f}"
    rows.append((label, str(len(members)), edge, layers.pop(), span))
left = sorted(pin[0] for pin in pins if pin[0] not in taken)
if left:
    sys.exit(f"pin_table: {len(left)} pins in no interface, {left[:4]}")

# Report the closest pins on each edge and the pin sizes
for edge in ("west", "east", "south", "north"):
    members = sorted(pin[2] if edge in ("west", "east") else pin[1] for pin in pins if pin[3] == edge)
    sizes = sorted({pin[5] for pin in pins if pin[3] == edge})
    gap = min((b - a for a, b in zip(members, members[1:])), default=None)
    gap_text = f", closest {gap:.2f} um apart" if gap is not None else ""
    print(f"{edge}: {len(members)} pins{gap_text}, sizes {', '.join(sizes) or '-'} um")

# Print the block placements
print()
print(f"outline {width:,.2f} x {height:,.2f} um, {width * height:,.0f} um2")
for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
    master = inst.getMaster()
    if not master.isBlock():
        continue
    box = inst.getBBox()
    print(f"{inst.getName()} {master.getName()} ({box.xMin() / dbu:,.2f}, {box.yMin() / dbu:,.2f}) to "
          f"({box.xMax() / dbu:,.2f}, {box.yMax() / dbu:,.2f}) um, {inst.getOrient()}")

# Print the pin table
print()
widths = [max(len(row[column]) for row in rows + [("Interface", "Pins", "Edge", "Layer", "Range (um)")])
          for column in range(5)]
rule = " ".join("=" * size for size in widths)
print(rule)
print(" ".join(text.ljust(size) for text, size in zip(("Interface", "Pins", "Edge", "Layer", "Range (um)"), widths)).rstrip())
print(rule)
for row in rows:
    print(" ".join(text.ljust(size) for text, size in zip(row, widths)).rstrip())
print(rule)
