import argparse
import fnmatch
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True, help="routed design")
parser.add_argument("--output", dest="gds_file", required=True)
parser.add_argument("--technology", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell and macro LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
parser.add_argument("--empty", nargs="*", default=[], help="cells that may have no layout (glob patterns)")
arguments = parser.parse_args()

# routed design, cells as LEF abstracts
technology = db.Technology()
technology.load(arguments.technology)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.dbu = technology.dbu
layout.read(arguments.def_file, options)
top = layout.top_cell()

# The abstracts of the LEF macros are emptied and the cells' layouts are read
# into them by name. Via cells stay as the DEF made them.
macros = set()
for path in arguments.lef:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
used = {cell.name: cell.cell_index() for cell in layout.each_cell() if cell.name in macros}
for index in used.values():
    layout.cell(index).clear()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in arguments.gds:
    layout.read(path, merge)

# library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

missing = [name for name, index in used.items() if layout.cell(index).is_empty()]
allowed = [name for name in missing if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.empty)]
if len(missing) > len(allowed):
    sys.exit(f"no layout for {', '.join(sorted(set(missing) - set(allowed)))}")
if allowed:
    print(f"left empty, with no layout in the kit: {', '.join(sorted(allowed))}")

save = db.SaveLayoutOptions()
save.format = "GDS2"
layout.write(arguments.gds_file, save)
print(f"{arguments.gds_file}: top {top.name}, {len(used)} cells, {layout.dbu} um per unit")
