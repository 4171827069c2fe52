# Partition abstract

import re
import sys

lef_path, = sys.argv[1:]

# Open TopMetal1 over the partition outside its supply straps, which are its pins,
# so that the top can route the north partitions' nets over the south ones
text = open(lef_path).read()
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if obstruction is None:
    sys.exit(f"no obstruction block in {lef_path}")
layers = re.split(r"(?=^    LAYER )", obstruction.group(1), flags=re.M)
kept = [layer for layer in layers if not layer.startswith("    LAYER TopMetal1 ")]
if len(kept) == len(layers):
    sys.exit(f"no TopMetal1 obstruction in {lef_path}")

# Block Metal1 to Metal5 over the whole outline. write_abstract_lef ends them at the last placed shape, 6.9 um short
# of the north edge, and the density fill of the GDS alone reaches to within 1 um of the edge, so the top's wires in
# that strip came within 0.42 um of the partition's Metal3 fill (M3Fil.c).
size = re.search(r"^  SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
if size is None:
    sys.exit(f"no SIZE in {lef_path}")
outline = f"     RECT  0 0 {size.group(1)} {size.group(2)} ;\n"
for number, layer in enumerate(kept):
    name = re.match(r"    LAYER (\S+) ;\n", layer)
    if name is None:
        continue
    if not re.fullmatch(r"(     RECT  [-\d. ]+;\n)+", layer[name.end():]):
        sys.exit(f"{lef_path}: obstruction of {name.group(1)} is not a list of rectangles")
    kept[number] = name.group(0) + outline
text = text[: obstruction.start(1)] + "".join(kept) + text[obstruction.end(1) :]
if "LAYER TopMetal1" not in text:
    sys.exit(f"no TopMetal1 supply pins left in {lef_path}")
open(lef_path, "w").write(text)
print(f"{lef_path}: TopMetal1 obstruction removed, {len(kept) - 1} layers obstructed over the outline")
