#!/usr/bin/env bash
# GDS layer digest and mask comparison test

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
python=${PYTHON_EXE:-python3}
work=build/unit/gds_layers
passed=0
failed=0

# Run one case and judge its exit status, and for a failure the line that must explain it
run_case() {
  local name=$1 expected=$2 pattern=$3
  shift 3
  echo "=== $name: $*"
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  sed 's/^/    /' "$work/$name.log"
  if [ "$expected" = pass ] && [ $status -eq 0 ]; then
    echo "=== $name passed (exit status 0, as expected)"
    passed=$((passed + 1))
  elif [ "$expected" = fail ] && [ $status -ne 0 ] && grep -Eq -- "$pattern" "$work/$name.log"; then
    echo "=== $name passed (exit status $status and '$pattern', as expected)"
    passed=$((passed + 1))
  else
    echo "=== $name FAILED (exit status $status, expected $expected${pattern:+ with '$pattern'})"
    failed=$((failed + 1))
  fi
}

# Check that a comparison lists exactly these layer/datatype pairs as different
differs_exactly() {
  local log=$1
  shift
  local found
  found=$(awk '$NF ~ /allowed|ALLOWED/ && $1 ~ /^[0-9]+$/ { print $1 "/" $2 }' "$log" | sort | tr '\n' ' ')
  local wanted
  wanted=$(printf '%s\n' "$@" | sort | tr '\n' ' ')
  [ "$found" = "$wanted" ]
}

rm -rf "$work"
mkdir -p "$work"

# Write the layouts, each a variant of one library
echo "writing test layouts in $work"
if ! "$python" - "$work" <<'EOF'; then
import copy
import struct
import sys

work = sys.argv[1]


def real8(value):
    if value == 0:
        return bytes(8)
    sign = 0x80 if value < 0 else 0
    value = abs(value)
    exponent = 64
    while value >= 1:
        value /= 16
        exponent += 1
    while value < 1 / 16:
        value *= 16
        exponent -= 1
    return bytes([sign | exponent]) + int(value * 2**56).to_bytes(7, "big")


def record(kind, kind_type, data=b""):
    if len(data) % 2:
        data += b"\0"
    return struct.pack(">HBB", 4 + len(data), kind, kind_type) + data


def shorts(*values):
    return b"".join(struct.pack(">h", value) for value in values)


def longs(*values):
    return b"".join(struct.pack(">i", value) for value in values)


def points(path):
    return record(0x10, 3, longs(*[coordinate for point in path for coordinate in point]))


def transformation(mirror, angle, magnification):
    data = b""
    if mirror or angle or magnification != 1:
        data += record(0x1A, 1, struct.pack(">H", 0x8000 if mirror else 0))
        if magnification != 1:
            data += record(0x1B, 5, real8(magnification))
        if angle:
            data += record(0x1C, 5, real8(angle))
    return data


def element(item):
    kind = item[0]
    if kind == "boundary":
        _, layer, datatype, outline = item
        body = record(0x08, 0) + record(0x0D, 2, shorts(layer)) + record(0x0E, 2, shorts(datatype)) + points(outline + [outline[0]])
    elif kind == "box":
        _, layer, datatype, (left, bottom, right, top) = item
        corners = [(left, bottom), (left, top), (right, top), (right, bottom), (left, bottom)]
        body = record(0x2D, 0) + record(0x0D, 2, shorts(layer)) + record(0x2E, 2, shorts(datatype)) + points(corners)
    elif kind == "path":
        _, layer, datatype, width, path_type, path, begin, end = item
        body = record(0x09, 0) + record(0x0D, 2, shorts(layer)) + record(0x0E, 2, shorts(datatype))
        body += record(0x21, 2, shorts(path_type)) + record(0x0F, 3, longs(width))
        if path_type == 4:
            body += record(0x30, 3, longs(begin)) + record(0x31, 3, longs(end))
        body += points(path)
    elif kind == "text":
        _, layer, datatype, string, origin, mirror, angle, magnification = item
        body = record(0x0C, 0) + record(0x0D, 2, shorts(layer)) + record(0x16, 2, shorts(datatype))
        body += transformation(mirror, angle, magnification) + points([origin]) + record(0x19, 6, string.encode())
    elif kind == "sref":
        _, name, origin, mirror, angle = item
        body = record(0x0A, 0) + record(0x12, 6, name.encode()) + transformation(mirror, angle, 1) + points([origin])
    else:
        _, name, (x, y), columns, rows, column_pitch, row_pitch = item
        corners = [(x, y), (x + columns * column_pitch, y), (x, y + rows * row_pitch)]
        body = record(0x0B, 0) + record(0x12, 6, name.encode()) + record(0x13, 2, shorts(columns, rows)) + points(corners)
    return body + record(0x11, 0)


def write(name, structures, date, order=None):
    stamp = shorts(*date, *date)
    data = record(0x00, 2, shorts(600)) + record(0x01, 2, stamp) + record(0x02, 6, b"sarod") + record(0x03, 5, real8(1e-3) + real8(1e-9))
    for structure in order or list(structures):
        data += record(0x05, 2, stamp) + record(0x06, 6, structure.encode())
        data += b"".join(element(item) for item in structures[structure])
        data += record(0x07, 0)
    data += record(0x04, 0)
    with open(f"{work}/{name}.gds", "wb") as stream:
        stream.write(data)


def rectangle(left, bottom, right, top):
    return [(left, bottom), (left, top), (right, top), (right, bottom)]


# Build the library: a cell, two via structures, an empty one, a block and the top
base = {
    "inv": [
        ("boundary", 1, 0, rectangle(100, 200, 900, 600)),
        ("boundary", 5, 0, rectangle(400, 0, 530, 1200)),
        ("box", 6, 0, (200, 350, 360, 510)),
        ("box", 6, 0, (600, 350, 760, 510)),
        ("boundary", 8, 0, rectangle(150, 300, 410, 560)),
        ("boundary", 8, 2, rectangle(150, 300, 410, 560)),
        ("text", 8, 25, "A", (280, 430), False, 0, 1),
        ("boundary", 189, 4, rectangle(0, 0, 1000, 1200)),
    ],
    "VIA_Via1": [("box", 8, 0, (-100, -100, 100, 100)), ("box", 19, 0, (-95, -95, 95, 95)), ("box", 10, 0, (-100, -100, 100, 100))],
    "VIA_Via2": [("box", 10, 0, (-100, -100, 100, 100)), ("box", 29, 0, (-95, -95, 95, 95)), ("box", 30, 0, (-100, -100, 100, 100))],
    "spare_marker": [],
    "block": [
        ("sref", "inv", (0, 0), False, 0),
        ("sref", "inv", (3000, 0), True, 90),
        ("aref", "inv", (0, 5000), 3, 2, 1000, 1200),
        ("sref", "VIA_Via1", (280, 430), False, 0),
        ("sref", "VIA_Via1", (1280, 430), False, 0),
        ("sref", "VIA_Via2", (1280, 2430), False, 0),
        ("sref", "spare_marker", (0, 9000), False, 0),
        ("path", 10, 0, 200, 2, [(280, 430), (280, 2430), (1280, 2430)], 0, 0),
        ("path", 10, 0, 200, 4, [(1280, 430), (1280, 1430)], 50, 80),
        ("boundary", 10, 22, rectangle(5000, 5000, 6000, 6000)),
        ("boundary", 10, 2, rectangle(1180, 2330, 1380, 2530)),
        ("text", 10, 25, "irq", (1280, 2430), False, 0, 1),
        ("path", 30, 0, 200, 0, [(1280, 2430), (6280, 2430)], 0, 0),
        ("box", 49, 0, (6180, 2330, 6380, 2530)),
        ("boundary", 50, 0, rectangle(6080, 2230, 6480, 8630)),
        ("box", 66, 0, (6180, 8330, 6380, 8530)),
        ("boundary", 67, 0, rectangle(2000, 8230, 6480, 8630)),
        ("boundary", 8, 22, rectangle(7000, 1000, 8000, 2000)),
        ("boundary", 8, 22, rectangle(7000, 3000, 8000, 4000)),
        ("boundary", 1, 22, rectangle(7000, 6000, 7500, 6500)),
        ("boundary", 5, 22, rectangle(6900, 6200, 7600, 6300)),
    ],
    "sarod_top": [
        ("sref", "block", (10000, 10000), False, 0),
        ("sref", "block", (50000, 30000), False, 180),
        ("box", 125, 0, (12000, 18000, 12900, 18900)),
        ("boundary", 126, 0, rectangle(11000, 17000, 40000, 20000)),
        ("box", 133, 0, (30000, 17500, 32000, 19500)),
        ("boundary", 134, 0, rectangle(28000, 15000, 60000, 25000)),
        ("boundary", 134, 2, rectangle(28000, 15000, 60000, 25000)),
        ("text", 134, 25, "VDD", (44000, 20000), False, 0, 1),
        ("boundary", 9, 0, rectangle(30000, 16000, 58000, 24000)),
        ("boundary", 8, 22, rectangle(2000, 2000, 3000, 3000)),
        ("box", 189, 4, (0, 0, 70000, 40000)),
    ],
}
date = (2025, 3, 1, 10, 0, 0)


def variant(name, change):
    structures = copy.deepcopy(base)
    change(structures)
    write(name, structures, date)


def replace(structure, index, item):
    return lambda structures: structures[structure].__setitem__(index, item)


write("base", base, date)

# Reverse the elements and the structures, with other dates
reordered = {name: list(reversed(items)) for name, items in base.items()}
write("reordered", reordered, (2026, 1, 2, 3, 4, 5), order=list(reversed(list(base))))

# Change Metal2 and Via2 shapes, a Metal2 fill shape, a pin and a text
def metal(structures):
    block = structures["block"]
    block[7] = ("path", 10, 0, 240, 2, [(280, 430), (280, 2430), (1280, 2430)], 0, 0)
    block[9] = ("boundary", 10, 22, rectangle(5000, 5200, 6000, 6200))
    block[10] = ("boundary", 10, 2, rectangle(1180, 2330, 1380, 2630))
    block[11] = ("text", 10, 25, "irq_en", (1280, 2430), False, 0, 1)
    block.append(("box", 29, 0, (2180, 2330, 2380, 2530)))


variant("metal", metal)

# Move one via and add another, as routing does
def wiring(structures):
    structures["block"][4] = ("sref", "VIA_Via1", (1280, 630), False, 0)
    structures["block"].append(("sref", "VIA_Via2", (4280, 2430), False, 0))


variant("wiring", wiring)

# Change front-end, passivation and hierarchy
variant("activ", replace("inv", 0, ("boundary", 1, 0, rectangle(100, 200, 900, 620))))
variant("passiv", replace("sarod_top", 8, ("boundary", 9, 0, rectangle(30000, 16000, 58000, 24200))))
variant("hierarchy", replace("block", 6, ("sref", "spare_marker", (0, 9200), False, 0)))

# Change one shape of each kind
variant("boundary", replace("sarod_top", 3, ("boundary", 126, 0, rectangle(11000, 17000, 40000, 20100))))
variant("box", replace("inv", 3, ("box", 6, 0, (600, 350, 760, 520))))
variant("path_width", replace("block", 12, ("path", 30, 0, 210, 0, [(1280, 2430), (6280, 2430)], 0, 0)))
variant("path_ends", replace("block", 8, ("path", 10, 0, 200, 4, [(1280, 430), (1280, 1430)], 50, 90)))
variant("path_type", replace("block", 12, ("path", 30, 0, 200, 2, [(1280, 2430), (6280, 2430)], 0, 0)))
variant("text_string", replace("sarod_top", 7, ("text", 134, 25, "VSS", (44000, 20000), False, 0, 1)))
variant("text_transformation", replace("inv", 6, ("text", 8, 25, "A", (280, 430), True, 90, 1)))
variant("array", replace("block", 2, ("aref", "inv", (0, 5000), 3, 2, 1000, 1300)))
print("wrote", len(base), "structures in each of 16 layouts")
EOF
  echo "writing the test layouts failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# Digest the base twice, once in another element and structure order with other dates
run_case digest_base pass "" "$python" flow/gds_layers.py digest "$work/base.gds" "$work/base_layers.txt"
run_case digest_reordered pass "" "$python" flow/gds_layers.py digest "$work/reordered.gds" "$work/reordered_layers.txt"
echo "=== digest_order: the base and reordered digests hold the same lines"
if cmp -s "$work/base.gds" "$work/reordered.gds"; then
  echo "=== digest_order FAILED (the two layouts are the same file)"
  failed=$((failed + 1))
elif diff <(grep -v '^#' "$work/base_layers.txt") <(grep -v '^#' "$work/reordered_layers.txt"); then
  echo "=== digest_order passed"
  passed=$((passed + 1))
else
  echo "=== digest_order FAILED"
  failed=$((failed + 1))
fi
run_case compare_reordered pass "" "$python" flow/gds_layers.py compare "$work/base.gds" "$work/reordered.gds"

# Allow the changes that a metal-only ECO makes
run_case compare_metal pass "" "$python" flow/gds_layers.py compare "$work/base.gds" "$work/metal.gds" --allow Metal2 Via2
run_case compare_wiring pass "" "$python" flow/gds_layers.py compare "$work/base.gds" "$work/wiring.gds" \
  --allow Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
run_case compare_wiring_narrow fail "19 +0 +Via1 .*DIFFERS, NOT ALLOWED" \
  "$python" flow/gds_layers.py compare "$work/base.gds" "$work/wiring.gds" --allow Metal2 Via2

# Refuse front-end, passivation and hierarchy changes
run_case compare_activ fail "^ +1 +0 +Activ .*DIFFERS, NOT ALLOWED" \
  "$python" flow/gds_layers.py compare "$work/base.gds" "$work/activ.gds" --allow Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
run_case compare_passiv fail "^ +9 +0 +Passiv .*DIFFERS, NOT ALLOWED" \
  "$python" flow/gds_layers.py compare "$work/base.gds" "$work/passiv.gds" --allow Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
every_layer="Activ GatPoly Cont Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4 TopVia1 TopMetal1 TopVia2 TopMetal2 Passiv prBoundary"
run_case compare_hierarchy fail "^hierarchy .*DIFFERS" \
  "$python" flow/gds_layers.py compare "$work/base.gds" "$work/hierarchy.gds" --allow $every_layer
run_case compare_unknown_name fail "Metal9 is not in the kit" \
  "$python" flow/gds_layers.py compare "$work/base.gds" "$work/metal.gds" --allow Metal9

# Check that each kind of change shows on its own layer alone
for change in metal:10/0,10/2,10/22,10/25,29/0 wiring:8/0,10/0,19/0,29/0,30/0 activ:1/0 passiv:9/0 boundary:126/0 box:6/0 \
    path_width:30/0 path_ends:10/0 path_type:30/0 text_string:134/25 text_transformation:8/25 array:1/0,5/0,6/0,8/0,8/2,8/25,189/4; do
  variant=${change%%:*}
  layers=${change#*:}
  log=$work/layers_$variant.log
  echo "=== layers_$variant: $python flow/gds_layers.py compare $work/base.gds $work/$variant.gds, expecting ${layers//,/ } to differ"
  "$python" flow/gds_layers.py compare "$work/base.gds" "$work/$variant.gds" > "$log" 2>&1
  status=$?
  if [ $status -eq 1 ] && differs_exactly "$log" ${layers//,/ }; then
    echo "=== layers_$variant passed"
    passed=$((passed + 1))
  else
    sed 's/^/    /' "$log"
    echo "=== layers_$variant FAILED (exit status $status)"
    failed=$((failed + 1))
  fi
done

# Run the make targets on the test layouts
targets=(ECO_BASE_LAYERS="$work/committed_layers.txt" ECO_REBUILT_LAYERS="$work/rebuilt_layers.txt" ECO_MASKS_REPORT="$work/masks.txt")
run_case make_base_digest pass "" make --no-print-directory eco-base-digest "${targets[@]}" ECO_BASE_GDS="$work/base.gds"
run_case make_base_check pass "" make --no-print-directory eco-base-check "${targets[@]}" ECO_BASE_GDS="$work/reordered.gds"
run_case make_base_check_changed fail "^ +10 +0 +Metal2 .*DIFFERS, NOT ALLOWED" \
  make --no-print-directory eco-base-check "${targets[@]}" ECO_BASE_GDS="$work/metal.gds"
run_case make_base_check_missing fail "committed_missing.txt not found" \
  make --no-print-directory eco-base-check "${targets[@]}" ECO_BASE_GDS="$work/base.gds" ECO_BASE_LAYERS="$work/committed_missing.txt"
sed 's/^\(10 *0 .*\)[0-9a-f]$/\1/' "$work/committed_layers.txt" > "$work/committed_truncated.txt"
run_case make_base_check_unparsable fail "cannot parse" \
  make --no-print-directory eco-base-check "${targets[@]}" ECO_BASE_GDS="$work/base.gds" ECO_BASE_LAYERS="$work/committed_truncated.txt"
run_case make_base_check_no_gds fail "absent.gds not found" \
  make --no-print-directory eco-base-check "${targets[@]}" ECO_BASE_GDS="$work/absent.gds"
run_case make_masks pass "" make --no-print-directory eco-masks "${targets[@]}" ECO_BASE_GDS="$work/base.gds" ECO_FILLED_GDS="$work/wiring.gds"
echo "=== make_masks_report: $work/masks.txt ends with the comparison's verdict"
if [ "$(tail -1 "$work/masks.txt" 2>/dev/null)" = "$(tail -1 "$work/make_masks.log")" ] && grep -q "^[0-9]* passed, 0 failed$" "$work/masks.txt"; then
  echo "=== make_masks_report passed"
  passed=$((passed + 1))
else
  echo "=== make_masks_report FAILED"
  failed=$((failed + 1))
fi
run_case make_masks_passiv fail "^ +9 +0 +Passiv .*DIFFERS, NOT ALLOWED" \
  make --no-print-directory eco-masks "${targets[@]}" ECO_BASE_GDS="$work/base.gds" ECO_FILLED_GDS="$work/passiv.gds"
run_case make_masks_no_gds fail "absent.gds not found" \
  make --no-print-directory eco-masks "${targets[@]}" ECO_BASE_GDS="$work/base.gds" ECO_FILLED_GDS="$work/absent.gds"

echo "$passed passed, $failed failed"
if [ $failed -eq 0 ]; then
  echo "gds_layers test PASS"
  exit 0
fi
echo "gds_layers test FAIL"
exit 1
