import argparse
import re
import sys
from decimal import Decimal

# asap7 routing layers: the axis their tracks step along, and the pitch in um
TRACKS = {
    "M1": ("x", "0.036"),
    "M2": ("y", "0.036"),
    "M3": ("x", "0.036"),
    "M4": ("y", "0.048"),
    "M5": ("x", "0.048"),
    "M6": ("y", "0.064"),
    "M7": ("x", "0.064"),
}


def parse_arguments():
    parser = argparse.ArgumentParser(prog="dropin_moved_pin.py",
                                     description="Copy a view with one signal pin moved by one track of its layer.")
    views = parser.add_subparsers(dest="view", required=True)
    engine = views.add_parser("engine", help="move the first RECT of a pin in the engine LEF")
    engine.add_argument("output")
    engine.add_argument("--lef", default="build/sequencer_engine/handoff/sequencer_engine.lef")
    engine.add_argument("--pin", default="unload_valid")
    cluster = views.add_parser("cluster", help="move the PLACED location of a pin in the cluster DEF")
    cluster.add_argument("output")
    cluster.add_argument("--def", dest="def_file", default="build/sequencer_cluster/final.def")
    cluster.add_argument("--pin", default="in_valid")
    return parser.parse_args()


def track(layer):
    if layer not in TRACKS:
        sys.exit("no track pitch known for layer %s" % layer)
    axis, pitch = TRACKS[layer]
    return axis, Decimal(pitch)


def show(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def move_lef_pin(arguments):
    with open(arguments.lef) as handle:
        lines = handle.readlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.split() == ["PIN", arguments.pin])
    except StopIteration:
        sys.exit("%s has no pin %s" % (arguments.lef, arguments.pin))

    layer = None
    use = None
    index = start + 1
    while index < len(lines):
        words = lines[index].split()
        if words == ["END", arguments.pin]:
            index = len(lines)
        elif words[:1] == ["USE"]:
            use = words[1]
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and len(words) == 6 and layer is not None:
            break
        index += 1
    if index >= len(lines):
        sys.exit("pin %s has no RECT" % arguments.pin)
    if use != "SIGNAL":
        sys.exit("pin %s is not a signal pin" % arguments.pin)

    # one track along the layer, so the pin stays on its edge and on the grid
    axis, pitch = track(layer)
    values = [Decimal(word) for word in words[1:5]]
    before = " ".join(words[1:5])
    shifted = (0, 2) if axis == "x" else (1, 3)
    for position in shifted:
        values[position] += pitch
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    lines[index] = "%sRECT  %s ;\n" % (indent, " ".join(show(value) for value in values))
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print("%s: pin %s RECT on %s moved +%s um in %s, from %s to %s"
          % (arguments.output, arguments.pin, layer, show(pitch), axis, before, " ".join(show(value) for value in values)))


def move_def_pin(arguments):
    units = None
    section = None
    inside = False
    layer = None
    moved = None
    with open(arguments.def_file) as source, open(arguments.output, "w") as target:
        for line in source:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = Decimal(words[3])
            elif words[:1] == ["PINS"]:
                section = "PINS"
            elif words == ["END", "PINS"]:
                section = None
            elif section == "PINS" and moved is None:
                if words[:1] == ["-"]:
                    inside = words[1] == arguments.pin
                if inside and "USE" in words and words[words.index("USE") + 1] != "SIGNAL":
                    sys.exit("pin %s is not a signal pin" % arguments.pin)
                if inside and "LAYER" in words:
                    layer = words[words.index("LAYER") + 1]
                placement = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line) if inside else None
                if placement:
                    if units is None or layer is None:
                        sys.exit("pin %s is placed before its layer or the DEF units" % arguments.pin)
                    axis, pitch = track(layer)
                    x, y = int(placement.group(2)), int(placement.group(3))
                    step = int(pitch * units)
                    after = (x + step, y) if axis == "x" else (x, y + step)
                    line = line.replace(placement.group(0), "+ %s ( %d %d )" % (placement.group(1), *after))
                    moved = (placement.group(1), (x, y), after, layer, pitch, axis)
            target.write(line)
    if moved is None:
        sys.exit("%s places no pin %s" % (arguments.def_file, arguments.pin))
    status, before, after, layer, pitch, axis = moved
    print("%s: pin %s on %s %s at ( %d %d ) moved +%s um in %s to ( %d %d )"
          % (arguments.output, arguments.pin, layer, status, *before, show(pitch), axis, *after))


def main():
    arguments = parse_arguments()
    if arguments.view == "engine":
        move_lef_pin(arguments)
    else:
        move_def_pin(arguments)


if __name__ == "__main__":
    main()
