import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream the routed top, then put the hardened blocks' own layouts in their places.")
parser.add_argument("--def", dest="def_file", required=True, help="routed design")
parser.add_argument("--output", dest="gds_file", required=True)
parser.add_argument("--blocks", nargs="+", required=True, metavar="NAME=GDS", help="hardened blocks and their layouts")
parser.add_argument("--stream", required=True, help="the shared stream script, which must leave the blocks empty")
arguments, rest = parser.parse_known_args()
blocks = dict(entry.split("=", 1) for entry in arguments.blocks)

# the top with the kit's cells, each block left as an empty abstract
folder = os.path.dirname(os.path.abspath(arguments.gds_file))
with tempfile.TemporaryDirectory(dir=folder) as scratch:
    top_gds = os.path.join(scratch, "top.gds")
    subprocess.run([sys.executable, arguments.stream, "--def", arguments.def_file, "--output", top_gds, *rest], check=True)
    layout = db.Layout()
    layout.read(top_gds)
    top_name = layout.top_cell().name


def signature(layout, cell):
    shapes = sorted((layout.get_info(index).to_s(), cell.shapes(index).size())
                    for index in layout.layer_indexes() if cell.shapes(index).size())
    return cell.bbox().to_s(), tuple(shapes), cell.child_instances()


for name, path in blocks.items():
    abstract = layout.cell(name)
    if abstract is None:
        sys.exit(f"the top places no {name}")
    block = db.Layout()
    block.read(path)
    if block.cell(name) is None:
        sys.exit(f"{path} has no cell {name}")

    # Cells that both layouts hold by one name, the kit's cells and most vias,
    # are shared where their drawings agree; the block's others take its name.
    renamed = 0
    for cell in block.each_cell():
        own = layout.cell(cell.name)
        if cell.name != name and own is not None and signature(layout, own) != signature(block, cell):
            cell.name = f"{cell.name}_{name}"
            renamed += 1

    # the block's layout comes in beside its abstract, which its instances then leave
    abstract.name = f"{name}_abstract"
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    with tempfile.TemporaryDirectory(dir=folder) as scratch:
        block_gds = os.path.join(scratch, "block.gds")
        block.write(block_gds)
        layout.read(block_gds, options)
    drawn = layout.cell(name)
    placed = 0
    for parent in list(abstract.each_parent_cell()):
        for instance in list(layout.cell(parent).each_inst()):
            if instance.cell_index == abstract.cell_index():
                instance.cell_index = drawn.cell_index()
                placed += 1
    layout.delete_cell(abstract.cell_index())
    print(f"{name}: {placed} instances take {path}, {renamed} of its cells renamed")

# cells of the blocks' files that nothing places
top = layout.cell(top_name)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()
options = db.SaveLayoutOptions()
options.format = "GDS2"
layout.write(arguments.gds_file, options)
print(f"{arguments.gds_file}: top {top.name}, {layout.cells()} cells")
