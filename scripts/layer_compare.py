import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor

import klayout.db as db

TEXT_PROPERTY = 1
loaded = {}


def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source", ""))
        if source:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", "") or "")
            names[(int(source.group(1)), int(source.group(2)))] = label.strip()
    return names


def is_metal(name):
    # metals and vias from M1 and V1 up, with their pins and labels
    number = re.fullmatch(r"[MV](\d+)", name.split(" ")[0]) if name else None
    return number is not None and int(number.group(1)) >= 1


def multiplicity(layout, top):
    placed = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in placed:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            placed[child] = placed.get(child, 0) + placed[index] * instance.size()
    return placed


def load(paths, top_name):
    try:
        for side, path in zip(("base", "revised"), paths):
            layout = db.Layout()
            layout.read(path)
            top = layout.cell(top_name)
            if top is None:
                raise RuntimeError(f"{path} has no cell {top_name}")
            loaded[side] = (layout, top, multiplicity(layout, top))
        if loaded["base"][0].dbu != loaded["revised"][0].dbu:
            raise RuntimeError("the two layouts have different database units")
        present = {}
        for side in ("base", "revised"):
            layout = loaded[side][0]
            present[side] = {(info.layer, info.datatype) for info in map(layout.get_info, layout.layer_indexes())}
        loaded["present"] = present
        loaded["keys"] = sorted(present["base"] | present["revised"])

        # an absent layer is created empty, to keep both regions deep
        for side in ("base", "revised"):
            for key in loaded["keys"]:
                loaded[side][0].layer(*key)
        store = db.DeepShapeStore()
        store.threads = 1
        loaded["store"] = store
    except Exception as error:
        loaded["error"] = str(error)


def layer_keys():
    if "error" in loaded:
        raise RuntimeError(loaded["error"])
    return loaded["keys"], loaded["present"], loaded["base"][0].dbu


def count_shapes(side, key):
    layout, _, placed = loaded[side]
    index = layout.find_layer(*key)
    shapes = 0
    texts = 0
    for cell, copies in placed.items():
        cell_shapes = layout.cell(cell).shapes(index)
        if cell_shapes.is_empty():
            continue
        shapes += cell_shapes.size() * copies
        texts += sum(1 for _ in cell_shapes.each(db.Shapes.STexts)) * copies
    return shapes, texts


def compare(key):
    if "error" in loaded:
        raise RuntimeError(loaded["error"])
    store = loaded["store"]
    counts = [count_shapes(side, key) for side in ("base", "revised")]
    shapes = [loaded[side][1].begin_shapes_rec(loaded[side][0].find_layer(*key)) for side in ("base", "revised")]

    difference = db.Region(shapes[0], store) ^ db.Region(shapes[1], store)
    polygons = difference.count()
    area = difference.area()

    # texts become small boxes that carry their string, so a moved or renamed text shows
    texts = 0
    if counts[0][1] or counts[1][1]:
        base, revised = (db.Texts(side, store).polygons(1, TEXT_PROPERTY) for side in shapes)
        same = db.PropertyConstraint.SamePropertiesConstraint
        texts = base.not_(revised, same).count() + revised.not_(base, same).count()
    return key, counts[0][0], counts[1][0], polygons, area, texts


def main():
    parser = argparse.ArgumentParser(prog="layer_compare.py",
                                     description="Compare two layouts by an XOR of each layer. Layers below M1 must agree.")
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("top")
    parser.add_argument("--layer-properties", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms", "asap7", "KLayout", "asap7.lyp"), help="the platform's layer map")
    parser.add_argument("--threads", type=int, default=4, help="worker processes, each holding both layouts")
    parser.add_argument("--report")
    arguments = parser.parse_args()

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    def write_report():
        if arguments.report:
            with open(arguments.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")

    started = time.time()
    say(f"base {arguments.base}")
    say(f"revised {arguments.revised}")
    say(f"top {arguments.top}")
    try:
        for path in (arguments.base, arguments.revised, arguments.layer_properties):
            if not os.path.isfile(path):
                raise RuntimeError(f"{path} does not exist")
        names = layer_names(arguments.layer_properties)
        if not any(is_metal(name) for name in names.values()):
            raise RuntimeError(f"{arguments.layer_properties} names no metal layer")

        # a worker that dies, for example of memory, stops the run instead of hanging it
        paths = (arguments.base, arguments.revised)
        with ProcessPoolExecutor(arguments.threads, initializer=load, initargs=(paths, arguments.top)) as pool:
            keys, present, dbu = pool.submit(layer_keys).result()
            rows = sorted(pool.map(compare, keys))
    except Exception as error:
        say(f"FAIL: cannot compare: {error}")
        write_report()
        return 2

    say("")
    say(f"{'layer':<8} {'name':<18} {'class':<7} {'shapes':>10} {'shapes':>10} {'xor area':>12} {'xor':>9} {'text':>7}")
    say(f"{'':<8} {'':<18} {'':<7} {'base':>10} {'revised':>10} {'um2':>12} {'polygons':>9} {'changes':>7}")
    frozen_changes = []
    metal_changes = []
    dbu_squared = dbu ** 2
    for key, base_shapes, revised_shapes, polygons, area, texts in rows:
        name = names.get(key, "")
        frozen = not is_metal(name)
        label = f"{key[0]}/{key[1]}"
        note = ""
        if key not in present["base"]:
            note = " only in revised"
        elif key not in present["revised"]:
            note = " only in base"
        changed = polygons or texts or base_shapes != revised_shapes or note
        if changed:
            (frozen_changes if frozen else metal_changes).append(f"{label} {name or '(unnamed)'}")
        say(f"{label:<8} {name or '(unnamed)':<18} {'frozen' if frozen else 'metal':<7} {base_shapes:>10} "
            f"{revised_shapes:>10} {area * dbu_squared:>12.4f} {polygons:>9} {texts:>7}{note}")

    say("")
    say(f"{len(rows)} layers compared in {time.time() - started:.0f} s")
    say(f"metal layers changed: {', '.join(metal_changes) or 'none'}")
    say(f"layers below M1 changed: {', '.join(frozen_changes) or 'none'}")
    say("FAIL" if frozen_changes else "PASS")
    write_report()
    return 1 if frozen_changes else 0


if __name__ == "__main__":
    sys.exit(main())
