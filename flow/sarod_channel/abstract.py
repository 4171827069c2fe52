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
text = text[: obstruction.start(1)] + "".join(kept) + text[obstruction.end(1) :]
if "LAYER TopMetal1" not in text:
    sys.exit(f"no TopMetal1 supply pins left in {lef_path}")
open(lef_path, "w").write(text)
print(f"{lef_path}: TopMetal1 obstruction removed, {len(kept) - 1} layers still obstructed")
