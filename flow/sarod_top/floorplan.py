# Top floorplan

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

PARTITION = "sarod_channel"
STATS_MEMORY = "RM_IHPSG13_1P_256x32_c2_bm_bist"
STATS_GAP = 20.0
CLOCK_WINDOW = 20.0
STATS_SPAN = float(os.environ["TOP_STATS_SPAN"])
REGISTER_WIDTH = float(os.environ["TOP_REGISTER_WIDTH"])
PIN_FOOT = 300.0
PIN_SPAN_MARGIN = 20.0
CORNER_CLEARANCE = 20.0
CHANNEL_END = 60.0
TRUNK_STRIP_OFFSET = 28.0
TRUNK_RISE_STAGES = 4
TRUNK_HOLE = 16.0

results = os.environ["RESULTS_DIR"]
halo_x, halo_y = (float(value) for value in os.environ["MACRO_PLACE_HALO"].split())
margin = float(os.environ["PARTITION_MARGIN"])
column_channel, row_channel = (float(value) for value in os.environ["PARTITION_CHANNEL"].split())
strip = float(os.environ["SOUTH_STRIP"])
partition_halo = float(os.environ["PARTITION_HALO"])

tech = Tech()
design = Design(tech)
design.readDb(f"{results}/2_1_floorplan.odb")
block = design.getBlock()
to_dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
core_y0 = core.yMin() / to_dbu
die_x1 = die.xMax() / to_dbu


# Run one tool command, stopping on its error
def command(text, summary=None):
    print(summary or text)
    if design.evalTclString("catch {%s} result" % text) != "0":
        sys.exit(f"failed: {design.evalTclString('set result')}")


# Find the partitions and the statistics SRAMs by master
channels = {}
memories = []
for inst in block.getInsts():
    if inst.getMaster().getName() == PARTITION:
        match = re.fullmatch(r"u_channel(\d)", inst.getName())
        if match is None:
            sys.exit(f"cannot tell which partition {inst.getName()} is")
        channels[int(match.group(1))] = inst
    elif inst.getMaster().getName() == STATS_MEMORY:
        memories.append(inst)
if sorted(channels) != [0, 1, 2, 3] or len(memories) != 2:
    sys.exit(f"expected u_channel0 to u_channel3 and two {STATS_MEMORY}, found {sorted(channels)} and {len(memories)}")
width = channels[0].getMaster().getWidth() / to_dbu
height = channels[0].getMaster().getHeight() / to_dbu

# Place the partitions as a 2x2 array, all R0, u_channel0 at the northwest
west_x = margin
east_x = margin + width + column_channel
south_y = strip
north_y = strip + height + row_channel
corners = {0: (west_x, north_y), 1: (east_x, north_y), 2: (west_x, south_y), 3: (east_x, south_y)}
place = "place_macro -macro_name {%s} -location {%.3f %.3f} -orientation %s"
for index, (x, y) in corners.items():
    command(place % (channels[index].getName(), x, y, "R0"))

# Place the statistics SRAMs side by side in the south strip below the central channel, pins facing north
memory_width = memories[0].getMaster().getWidth() / to_dbu
memories.sort(key=lambda inst: inst.getName())
middle = west_x + width + column_channel / 2
command(place % (memories[0].getName(), middle - STATS_GAP / 2 - memory_width, core_y0, "MX"))
command(place % (memories[1].getName(), middle + STATS_GAP / 2, core_y0, "MX"))

# Keep the top's cells out of a halo around each SRAM and a narrower one around each partition,
# which leaves rows for repeaters in the channels
def keep_out(inst, x, y):
    odb.dbBox_create(inst, int(x * to_dbu), int(y * to_dbu), int(x * to_dbu), int(y * to_dbu))
    print(f"halo of {x} x {y} um around {inst.getName()}")


for inst in channels.values():
    keep_out(inst, partition_halo, partition_halo)
for inst in memories:
    keep_out(inst, halo_x, halo_y)

# Keep the global placer's logic out of the channels between the partitions, which carry the crossing nets,
# the clock trunk and repeaters. The blockages are soft, so that legalization can still put buffers there.
def soft_blockage(x0, y0, x1, y1):
    blockage = odb.dbBlockage_create(block, int(x0 * to_dbu), int(y0 * to_dbu), int(x1 * to_dbu), int(y1 * to_dbu))
    blockage.setSoft()
    print(f"soft placement blockage ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um")


soft_blockage(west_x + width, north_y, east_x, north_y + height)
soft_blockage(west_x, south_y + height, east_x + width, north_y)

# Block the central channel between the south partitions entirely, so that no repeater pulls the north partitions'
# nets into it and they cross the south partitions on TopMetal1. Leave a hole for each buffer of the clock trunk's rise.
bottom = south_y + CHANNEL_END
top = south_y + height - CHANNEL_END
strip_track = south_y - TRUNK_STRIP_OFFSET
row_track = south_y + height + row_channel / 2
holes = [strip_track + k * (row_track - strip_track) / TRUNK_RISE_STAGES for k in range(1, TRUNK_RISE_STAGES)]
edges = [bottom] + [y for hole in holes for y in (hole - TRUNK_HOLE / 2, hole + TRUNK_HOLE / 2)] + [top]
for low, high in zip(edges[0::2], edges[1::2]):
    blockage = odb.dbBlockage_create(block, int((west_x + width) * to_dbu), int(low * to_dbu), int(east_x * to_dbu), int(high * to_dbu))
    print(f"placement blockage ({west_x + width:.1f}, {low:.1f}) to ({east_x:.1f}, {high:.1f}) um")
soft_blockage(west_x + width, south_y, east_x, bottom)
soft_blockage(west_x + width, top, east_x, south_y + height)

# Place the register pins under the strip west of the statistics SRAMs and the test pins east of them, so that the
# register port and file gather at their pins beside the statistics. Soft blockages that bounded the top's logic to
# this part of the strip made the global placer diverge once timing repair had added its buffers (T29).
memory_x0 = middle - STATS_GAP / 2 - memory_width
memory_x1 = middle + STATS_GAP / 2 + memory_width
register_x1 = memory_x0 - STATS_SPAN
register_x0 = register_x1 - REGISTER_WIDTH
test_x1 = memory_x1 + STATS_SPAN

# Sort the signal ports into groups by name
groups = {f"sensor{index}": [f"sensor{index}_*"] for index in range(4)}
groups.update({f"merged{index}": [f"merged{index}_*"] for index in range(4)})
groups["clock"] = ["clk"]
groups["register"] = ["reg_*"]
groups["test"] = ["scan_*", "test_mode", "rst_n"]
ports = {group: [] for group in groups}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    group = next((group for group, patterns in groups.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
    if group is None:
        sys.exit(f"port {name} has no side in the floorplan")
    ports[group].append(name)
for group, names in ports.items():
    if not names:
        sys.exit(f"no port matches the {group} group {groups[group]}")
    print(f"{group:8s} {len(names):4d} ports")


def constrain(names, region):
    pins = " ".join("{%s}" % name for name in names)
    command(
        f"set_io_pin_constraint -pin_names {{{pins}}} -region {region}",
        f"set_io_pin_constraint ({len(names)} pins from {names[0]}) -region {region}",
    )


# Sensor pins west and merged pins east, each at the height of its partition. Where a partition's own pins face the
# edge, the die's pins stand in front of them. Where the nets must pass another partition, the die's pins stand at the
# foot of the partition's height, beside the strip or the row channel through which the nets run, so that they do not
# climb the margin first: spread over the partition's height, the east partitions' sensor nets overflowed Metal4 in
# the west margin (T30).
def pin_span(inst, prefixes):
    ys = [(iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2 / to_dbu
          for iterm in inst.getITerms() if iterm.getMTerm().getName().startswith(prefixes)]
    half = max((max(ys) - min(ys)) / 2 + PIN_SPAN_MARGIN, PIN_FOOT / 2)
    middle = (min(ys) + max(ys)) / 2
    return middle - half, middle + half


for index, (x, y) in corners.items():
    east = x > west_x
    sensor = (y, y + PIN_FOOT) if east else pin_span(channels[index], ("long_", "short_"))
    merged = pin_span(channels[index], ("out_",)) if east else (y, y + PIN_FOOT)
    constrain(ports[f"sensor{index}"], f"left:{sensor[0]:.2f}-{sensor[1]:.2f}")
    constrain(ports[f"merged{index}"], f"right:{merged[0]:.2f}-{merged[1]:.2f}")

# Clock at the southwest corner, then the register and test pin windows
constrain(ports["clock"], f"bottom:{CORNER_CLEARANCE:.2f}-{CORNER_CLEARANCE + CLOCK_WINDOW:.2f}")
constrain(ports["register"], f"bottom:{register_x0:.2f}-{register_x1:.2f}")
constrain(ports["test"], f"bottom:{register_x1:.2f}-{test_x1:.2f}")

design.writeDb(f"{results}/2_2_floorplan_macro.odb")
print(f"wrote {results}/2_2_floorplan_macro.odb")
