#!/usr/bin/env python3
"""Bad revision B GDS: a copy of a level's GDS with base-layer changes."""
import sys

import klayout.db as db

# site width in um and the cells changed
SITE_WIDTH = 0.054
MOVED_CELL = "NAND2x1_ASAP7_75t_R"
RESIZED_CELL = "INVx1_ASAP7_75t_R"
RESIZED_TO = "INVx2_ASAP7_75t_R"

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{source}: no cell {top_name}")
for name in (MOVED_CELL, RESIZED_CELL, RESIZED_TO):
    if layout.cell(name) is None:
        sys.exit(f"{source}: no cell {name}")

# lowest instance name of each cell, for a repeatable pick
chosen = {}
for inst in top.each_inst():
    name = inst.property(1)
    if inst.cell.name in (MOVED_CELL, RESIZED_CELL) and name is not None:
        if inst.cell.name not in chosen or name < chosen[inst.cell.name][0]:
            chosen[inst.cell.name] = (name, inst)
if len(chosen) < 2:
    sys.exit(f"{source}: no named instance of {MOVED_CELL} or {RESIZED_CELL} in {top_name}")

name, inst = chosen[MOVED_CELL]
step = round(SITE_WIDTH / layout.dbu)
inst.transform(db.Trans(step, 0))
print(f"moved {name} ({MOVED_CELL}) east by one site, {SITE_WIDTH} um")

name, inst = chosen[RESIZED_CELL]
inst.cell_index = layout.cell(RESIZED_TO).cell_index()
print(f"resized {name} from {RESIZED_CELL} to {RESIZED_TO}")

layout.write(target)
