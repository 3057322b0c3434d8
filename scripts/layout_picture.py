import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="draw a routed level from its GDS")
parser.add_argument("--gds", required=True)
parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF files that give the sizes of empty macro cells")
parser.add_argument("--blockages", help="DEF whose placement blockages are outlined")
parser.add_argument("--cell-colour", default="f0a030", help="colour of the level's own cells, those of its blocks being blue")
parser.add_argument("--image", required=True)
parser.add_argument("--width", type=int, default=1200)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
outline = top.dbbox()
margin = 0.015 * max(outline.width(), outline.height())
frame = outline.enlarged(margin, margin)
height = round(arguments.width * frame.height() / frame.width())
micron_per_pixel = frame.width() / arguments.width

# layers of the kit's stream, and free numbers for the drawn marks
ACTIVE = (11, 0)
BOUNDARY = (235, 0)
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
MACRO_MARK = (1001, 0)
BLOCKAGE_MARK = (1002, 0)
PIN_MARK = (1003, 0)
SUPPLIES = {"VDD", "VSS"}

# macros
# The SRAM cells in the stream are empty, so each is drawn as a box of its LEF size.
sizes = {}
for lef in arguments.macro_lef:
    macro = None
    with open(lef) as library:
        for line in library:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))

macro_shapes = top.shapes(layout.layer(*MACRO_MARK))
instances = top.begin_instances_rec()
while not instances.at_end():
    name = instances.inst_cell().name
    if name in sizes:
        box = db.DBox(0, 0, *sizes[name])
        macro_shapes.insert(box.transformed(instances.dtrans() * instances.inst_dtrans()))
    instances.next()

# placement blockages
blockage_shapes = top.shapes(layout.layer(*BLOCKAGE_MARK))
if arguments.blockages:
    units = 1000.0
    inside = False
    statement = ""
    with open(arguments.blockages) as definition:
        for line in definition:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["BLOCKAGES"]:
                inside = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif inside:
                statement += line
                if ";" in line:
                    if statement.split()[:2] == ["-", "PLACEMENT"]:
                        for rectangle in re.findall(r"RECT\s*\(([^)]*)\)\s*\(([^)]*)\)", statement):
                            x1, y1, x2, y2 = [float(value) / units for value in " ".join(rectangle).split()]
                            blockage_shapes.insert(db.DBox(x1, y1, x2, y2))
                    statement = ""
    if blockage_shapes.is_empty():
        raise SystemExit(f"no placement blockage in {arguments.blockages}")

# signal pins
# Only pin shapes that carry their own label are taken, because a supply labels
# one of its straps alone. A pin is shorter than a pixel, so each is drawn
# as a tick across the edge that stays inside the outline.
pin_shapes = top.shapes(layout.layer(*PIN_MARK))
mark = 12 * micron_per_pixel
pin_count = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != PIN_DATATYPE:
        continue
    label_layer = layout.find_layer(info.layer, LABEL_DATATYPE)
    labels = []
    if label_layer is not None:
        labels = [(shape.dbbox().center(), shape.text_string) for shape in top.shapes(label_layer).each() if shape.is_text()]
    for shape in top.shapes(layer_index).each():
        box = shape.dbbox()
        names = {name for position, name in labels if box.contains(position)}
        if not names or names & SUPPLIES:
            continue
        centre = box.center()
        if box.height() >= box.width():
            half_width = max(box.width(), micron_per_pixel) / 2
            widened = db.DBox(centre.x - half_width, centre.y - mark, centre.x + half_width, centre.y + mark)
        else:
            half_height = max(box.height(), micron_per_pixel) / 2
            widened = db.DBox(centre.x - mark, centre.y - half_height, centre.x + mark, centre.y + half_height)
        pin_shapes.insert(widened & outline)
        pin_count += 1

view = lay.LayoutView()
for name, value in [("background-color", "#000000"), ("grid-visible", "false"), ("text-visible", "false"),
                    ("inst-visible", "false"), ("ghost-cells-visible", "false"), ("bitmap-oversampling", "2"),
                    ("drawing-workers", "3")]:
    view.set_config(name, value)
view.show_layout(layout, False)
view.clear_layers()


def show(layer, first_depth, last_depth, fill, border, dither, width):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer[0]}/{layer[1]}@1 #{first_depth}..{last_depth + 1}"
    properties.fill_color = int(fill, 16)
    properties.frame_color = int(border, 16)
    properties.dither_pattern = dither
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


# Cells are drawn by their active area, which leaves out the fill cells.
# The level's own cells lie one level down and the cells of its blocks two.
SOLID = 0
HOLLOW = 1
show(ACTIVE, 2, 20, "4a7fbf", "4a7fbf", SOLID, 1)
show(ACTIVE, 1, 1, arguments.cell_colour, arguments.cell_colour, SOLID, 1)
show(MACRO_MARK, 0, 0, "4f7f3f", "9fdf7f", SOLID, 2)
show(BOUNDARY, 0, 1, "9a9a9a", "9a9a9a", HOLLOW, 2)
show(PIN_MARK, 0, 0, "ffffff", "ffffff", SOLID, 1)
show(BLOCKAGE_MARK, 0, 0, "00e0ff", "00e0ff", HOLLOW, 4)

view.max_hier()
view.zoom_box(frame)
view.save_image_with_options(arguments.image, arguments.width, height, 0, 0, 0, frame, False)
print(f"{arguments.image}: {arguments.width} x {height} pixels, {macro_shapes.size()} macros, "
      f"{blockage_shapes.size()} placement blockages, {pin_count} signal pins")
