#!/usr/bin/env python3
# Bad layouts for the DRC and antenna checks

import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser(description="Write two small layouts that break the kit's rules, to see the checks fail.")
parser.add_argument("folder")
args = parser.parse_args()
os.makedirs(args.folder, exist_ok=True)

# A macro with Metal3 fill 1 um inside its west edge, and a top Metal3 wire 0.3 um from it (M3Fil.c)
layout = db.Layout()
layout.dbu = 0.001
macro = layout.create_cell("macro")
top = layout.create_cell("badtop")
macro.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 50, 50))
macro.shapes(layout.layer(30, 22)).insert(db.DBox(1.0, 20, 3.0, 24))
top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DVector(100, 100))))
top.shapes(layout.layer(30, 0)).insert(db.DBox(90, 120.0, 100.7, 120.2))
top.shapes(layout.layer(30, 0)).insert(db.DBox(100.5, 120.2, 100.7, 126))
path = os.path.join(args.folder, "edge_bad.gds")
layout.write(path)
print(f"wrote {path}: top cell badtop, macro 'macro', one M3Fil.c fault")

# A gate of 0.13 um2 whose poly carries a Metal1 plate of about 58 um2 and no diffusion (antenna ratio about 458)
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("anttop")
top.shapes(layout.layer(1, 0)).insert(db.DBox(0, 0, 1, 1))
top.shapes(layout.layer(5, 0)).insert(db.DBox(0.4, -0.5, 0.53, 2.0))
top.shapes(layout.layer(6, 0)).insert(db.DBox(0.375, 1.6, 0.535, 1.76))
top.shapes(layout.layer(8, 0)).insert(db.DBox(0.3, 1.5, 40, 3.0))
path = os.path.join(args.folder, "antenna_bad.gds")
layout.write(path)
print(f"wrote {path}: top cell anttop, one gate over the antenna ratio")
