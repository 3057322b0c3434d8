import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from layer_compare import layer_names  # noqa: E402

parser = argparse.ArgumentParser(prog="layer_compare_moved_cell.py",
                                 description="Copy a layout twice: once with one cell moved, once with an M2 shape added.")
parser.add_argument("base")
parser.add_argument("top")
parser.add_argument("folder")
parser.add_argument("--cell", default=r"^NAND2x", help="pattern of the kit cell to move")
parser.add_argument("--site-um", type=float, default=0.054, help="placement site width")
parser.add_argument("--layer-properties", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                    "platforms", "asap7", "KLayout", "asap7.lyp"))
arguments = parser.parse_args()
os.makedirs(arguments.folder, exist_ok=True)

# one placed kit cell, one site to the east
layout = db.Layout()
layout.read(arguments.base)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"{arguments.base} has no cell {arguments.top}")
moved = next((instance for instance in top.each_inst()
              if re.search(arguments.cell, layout.cell(instance.cell_index).name)), None)
if moved is None:
    sys.exit(f"{arguments.top} places no cell matching {arguments.cell}")
before = moved.dtrans.disp
moved.transform(db.DTrans(arguments.site_um, 0.0))
layout.write(os.path.join(arguments.folder, "moved_cell.gds"))
print(f"moved_cell.gds: {layout.cell(moved.cell_index).name} at {before} moved to {moved.dtrans.disp}")

# the base again, with one M2 strip added at the middle of the block
layout = db.Layout()
layout.read(arguments.base)
top = layout.cell(arguments.top)
m2 = next(key for key, name in layer_names(arguments.layer_properties).items() if name == "M2 drawing")
centre = top.dbbox().center()
strip = db.DBox(centre.x, centre.y, centre.x + 2.0, centre.y + 0.018)
top.shapes(layout.layer(*m2)).insert(strip)
layout.write(os.path.join(arguments.folder, "added_metal.gds"))
print(f"added_metal.gds: M2 strip {strip} on {m2[0]}/{m2[1]}")
