import argparse
import os
import re
import sys
import tomllib
from collections import Counter
from decimal import Decimal

from openroad import Design, Tech

MACRO = "sequencer_engine"
DESIGN = "sequencer_cluster"
ENGINE_COUNT = 8
SUPPLY_NETS = ("VDD", "VSS")
PAD_LAYER = "M9"
PAD_UM = 16

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
TECH_LEF = "asap7_tech_1x_201209.lef"
CELL_LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
CELL_LEFS += ["fakeram_256x64.lef", "fakeregfile_128x64.lef"]

results = Counter()


# report

def check(name, differences, summary):
    if differences:
        results["failed"] += 1
        results["differences"] += len(differences)
        for line in differences:
            print("FAIL %s: %s" % (name, line))
    else:
        results["passed"] += 1
        print("PASS %s: %s" % (name, summary))


def finish(title):
    count = results["differences"]
    print("%s: %d passed, %d failed, %d difference%s" % (title, results["passed"], results["failed"], count,
                                                       "" if count == 1 else "s"))
    sys.exit(1 if results["failed"] else 0)


def cannot_compare(text):
    print("FAIL cannot compare: %s" % text)
    sys.exit(2)


def same_file(first, second):
    return os.path.exists(first) and os.path.exists(second) and os.path.samefile(first, second)


def start(arguments, noun):
    print("base %s" % arguments.base)
    print("grade %s" % arguments.grade)
    if same_file(arguments.base, arguments.grade):
        print("note base and grade %s are the same file, so every check on them must pass" % noun)


# differences

def pair_up(base, grade, prefix=""):
    # multiset difference, each leftover of one side set against one of the other
    base_only = sorted((Counter(base) - Counter(grade)).elements())
    grade_only = sorted((Counter(grade) - Counter(base)).elements())
    lines = ["%sbase %s, grade %s" % (prefix, one, other) for one, other in zip(base_only, grade_only)]
    lines += ["%sonly in base: %s" % (prefix, one) for one in base_only[len(grade_only):]]
    return lines + ["%sonly in grade: %s" % (prefix, other) for other in grade_only[len(base_only):]]


def name_sets(base, grade, noun):
    lines = ["%s %s only in base" % (noun, name) for name in sorted(set(base) - set(grade))]
    return lines + ["%s %s only in grade" % (noun, name) for name in sorted(set(grade) - set(base))]


def check_value(name, base, grade):
    check(name, [] if base == grade else ["base %s, grade %s" % (base, grade)], base)


def differ(base, grade, prefix=""):
    return ["%s%s: base %s, grade %s" % (prefix, key, base[key], grade[key])
            for key in sorted(base) if key in grade and base[key] != grade[key]]


def tally(words):
    return ", ".join("%s %d" % item for item in sorted(Counter(words).items()))


def compare_pins(base, grade, attributes):
    check("pin names", name_sets(base, grade, "pin"), "%d in both" % len(base))
    found = {"attributes": [], "shapes": [], "placement": []}
    for name in sorted(set(base) & set(grade)):
        (first, first_ports), (second, second_ports) = base[name], grade[name]
        found["attributes"] += differ(first, second, "pin %s " % name)
        found["shapes"] += pair_up([shape for _, shape in first_ports], [shape for _, shape in second_ports],
                                   "pin %s: " % name)
        found["placement"] += pair_up([place for place, _ in first_ports], [place for place, _ in second_ports],
                                      "pin %s: " % name)
    ports = [port for _, pin_ports in base.values() for port in pin_ports]
    shapes = [text for _, shape in ports for text in shape.split("; ")]
    check("pin attributes", found["attributes"], "%s of %d pins agree" % (attributes, len(base)))
    check("pin shapes", found["shapes"], "%d shapes in %d ports agree (%s)" % (
        len(shapes), len(ports), tally(text.split()[0] for text in shapes)))
    return found["placement"], len(ports)


# database

def load(lefs, def_file=None):
    # the block lives only as long as its design, so both are handed back
    tech = Tech()
    design = None
    path = None
    try:
        for path in lefs:
            tech.readLef(path)
        if def_file:
            path = def_file
            design = Design(tech)
            design.readDef(def_file)
    except RuntimeError as error:
        cannot_compare("%s: %s" % (path, error))
    return tech, design


def name_of(item):
    return item.getName() if item else "none"


def um(value, units):
    return str(Decimal(value) / units)


def rect(box, units, x=0, y=0):
    return " ".join(um(value, units) for value in (box.xMin() - x, box.yMin() - y, box.xMax() - x, box.yMax() - y))


def shape(box, units, x=0, y=0):
    if box.isVia():
        via_x, via_y = box.getViaXY()
        via = name_of(box.getTechVia() or box.getBlockVia())
        text = "%s VIA %s %s" % (via, um(via_x - x, units), um(via_y - y, units))
    else:
        text = "%s RECT %s" % (box.getTechLayer().getName(), rect(box, units, x, y))
    return text + " mask %d" % box.getLayerMask() if box.getLayerMask() else text


def options(**values):
    # only what is set, as the DEF would state it
    return "".join(" " + label if value is True else " %s %s" % (label, value)
                   for label, value in values.items() if value)


def antenna(entries):
    return " ".join("%g%s" % (area, " " + layer.getName() if layer else "") for area, layer in entries) or "none"


# engine abstract

def read_engine(path):
    tech, _ = load([os.path.join(KIT_LEF, TECH_LEF), path])
    master = tech.getDB().findMaster(MACRO)
    if master is None or not master.getMTerms():
        cannot_compare("%s: no MACRO %s with pins" % (path, MACRO))
    units = tech.getDB().getTech().getDbUnitsPerMicron()

    # the database keeps no FOREIGN statement, so it is read from the text
    with open(path) as handle:
        foreign = re.findall(r"^\s*FOREIGN\s+(.*?)\s*;", handle.read(), re.M)
    symmetry = [axis for axis, held in (("X", master.getSymmetryX()), ("Y", master.getSymmetryY()),
                                        ("R90", master.getSymmetryR90())) if held]
    statements = {
        "class": master.getType(),
        "foreign": " / ".join(foreign) or "none",
        "origin": " ".join(um(value, units) for value in master.getOrigin()),
        "size": "%s by %s um" % (um(master.getWidth(), units), um(master.getHeight(), units)),
        "symmetry": " ".join(symmetry) or "none",
        "site": name_of(master.getSite()),
    }

    pins = {}
    for mterm in master.getMTerms():
        model = mterm.getDefaultAntennaModel() if mterm.hasDefaultAntennaModel() else None
        attributes = {
            "direction": mterm.getIoType(),
            "use": mterm.getSigType(),
            "shape": mterm.getShape(),
            "antenna diffusion area": antenna(mterm.getDiffArea()),
            "antenna gate area": antenna(model.getGateArea()) if model else "none",
        }
        ports = []
        for mpin in mterm.getMPins():
            shapes = [shape(box, units) for box in mpin.getGeometry()]
            for polygon in mpin.getPolygonGeometry():
                corners = " ".join("%s %s" % (um(point.x(), units), um(point.y(), units))
                                   for point in polygon.getPolygon().getPoints())
                shapes.append("%s POLYGON %s" % (polygon.getTechLayer().getName(), corners))
            ports.append(("", "; ".join(sorted(shapes))))
        pins[mterm.getName()] = (attributes, ports)
    obstructions = len(master.getObstructions()) + len(master.getPolygonObstructions())
    return statements, pins, obstructions


def compare_engine(arguments):
    start(arguments, "LEF")
    base_statements, base_pins, base_obstructions = read_engine(arguments.base)
    grade_statements, grade_pins, grade_obstructions = read_engine(arguments.grade)

    for key, value in base_statements.items():
        check_value(key, value, grade_statements[key])

    compare_pins(base_pins, grade_pins, "direction, use, shape and antenna areas")
    print("note obstructions (OBS) not compared: %d shapes in base, %d in grade" % (base_obstructions,
                                                                                    grade_obstructions))
    finish("engine drop-in")


# cluster layout

def read_cluster(path, engine_lef):
    tech, design = load([os.path.join(KIT_LEF, lef) for lef in [TECH_LEF] + CELL_LEFS] + [engine_lef], path)
    block = design.getBlock()
    if block is None or block.getName() != DESIGN or not block.getBTerms():
        cannot_compare("%s: no %s block with pins was read" % (path, DESIGN))
    units = block.getDbUnitsPerMicron()

    die = block.getDieAreaPolygon()
    corners = [(point.x(), point.y()) for point in die.getPoints()]
    if die.isRect():
        corners = [min(corners), max(corners)]
    layout = {"die": " ".join("( %s %s )" % (um(x, units), um(y, units)) for x, y in corners)}

    # a port's place is the lower left of its shapes, and its shapes are measured from there
    layout["pins"] = {}
    for bterm in block.getBTerms():
        attributes = {
            "net": name_of(bterm.getNet()),
            "special": bterm.isSpecial(),
            "direction": bterm.getIoType(),
            "use": bterm.getSigType(),
            "supply pin": name_of(bterm.getSupplyPin()),
            "ground pin": name_of(bterm.getGroundPin()),
        }
        ports = []
        for bpin in bterm.getBPins():
            boxes = bpin.getBoxes()
            x = min((box.xMin() for box in boxes), default=0)
            y = min((box.yMin() for box in boxes), default=0)
            place = "%s ( %s %s )" % (bpin.getPlacementStatus(), um(x, units), um(y, units))
            ports.append((place, "; ".join(sorted(shape(box, units, x, y) for box in boxes)) or "no shape"))
        layout["pins"][bterm.getName()] = (attributes, ports)

    layout["engines"] = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == MACRO:
            location = " ".join(um(value, units) for value in inst.getLocation())
            layout["engines"][inst.getName()] = "%s ( %s ) %s" % (inst.getPlacementStatus(), location, inst.getOrient())

    layout["blockages"] = []
    for blockage in block.getBlockages():
        layout["blockages"].append("placement %s%s" % (rect(blockage.getBBox(), units), options(
            soft=blockage.isSoft(), pushdown=blockage.isPushedDown(), partial=blockage.getMaxDensity(),
            component=blockage.getInstance() and blockage.getInstance().getName())))
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        layout["blockages"].append("layer %s %s%s" % (box.getTechLayer().getName(), rect(box, units), options(
            slots=obstruction.isSlotObstruction(), fills=obstruction.isFillObstruction(),
            pushdown=obstruction.isPushedDown(), exceptpgnet=obstruction.isExceptPGNetsObstruction(),
            spacing=obstruction.hasMinSpacing() and um(obstruction.getMinSpacing(), units),
            designrulewidth=obstruction.hasEffectiveWidth() and um(obstruction.getEffectiveWidth(), units),
            component=obstruction.getInstance() and obstruction.getInstance().getName())))

    # supply wiring on the bump layer
    layout["supply"] = {}
    layout["pads"] = 0
    for net_name in SUPPLY_NETS:
        net = block.findNet(net_name)
        if net is None or not net.isSpecial():
            continue
        boxes = [box for swire in net.getSWires() for box in swire.getWires()
                 if not box.isVia() and box.getTechLayer().getName() == PAD_LAYER]
        layout["supply"][net_name] = ["%s %s RECT %s" % (net_name, PAD_LAYER, rect(box, units)) for box in boxes]
        layout["pads"] += sum(min(box.getDX(), box.getDY()) == PAD_UM * units for box in boxes)
    return layout


def read_bumps(path):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        cannot_compare("%s: %s" % (path, error))
    power = table.get("power")
    sources = power.get("sources") if isinstance(power, dict) else None
    if not isinstance(sources, dict) or not sources:
        cannot_compare("%s: no [power] sources" % path)
    bumps = {}
    for net, entries in sources.items():
        if not isinstance(entries, list) or not entries or not all(
                isinstance(entry, list) and len(entry) == 3 and isinstance(entry[0], str)
                and all(type(value) in (int, float) for value in entry[1:]) for entry in entries):
            cannot_compare("%s: sources.%s is not a list of [layer, x, y]" % (path, net))
        bumps[net] = ["%s %s %s" % tuple(entry) for entry in entries]
    others = sorted(key for key in table if key != "power")
    return bumps, others + sorted("power." + key for key in power if key != "sources")


def compare_cluster(arguments):
    start(arguments, "DEF")
    base_bumps, base_others = read_bumps(arguments.bumps_base)
    grade_bumps, grade_others = read_bumps(arguments.bumps_grade)
    base = read_cluster(arguments.base, arguments.lef_base)
    grade = read_cluster(arguments.grade, arguments.lef_grade)

    check_value("die area", base["die"], grade["die"])

    placements, ports = compare_pins(base["pins"], grade["pins"], "net, direction, use and supply")
    check("pin placement", placements, "status and location of %d ports agree" % ports)

    counts = ["%s places %d %s, not %d" % (label, len(side["engines"]), MACRO, ENGINE_COUNT)
              for label, side in (("base", base), ("grade", grade)) if len(side["engines"]) != ENGINE_COUNT]
    check("engine count", counts, "%d %s in each" % (ENGINE_COUNT, MACRO))
    check("engine names", name_sets(base["engines"], grade["engines"], "instance"), ", ".join(sorted(base["engines"])))
    statuses = tally(place.split()[0] for place in base["engines"].values())
    check("engine placement", differ(base["engines"], grade["engines"]),
          "status, location and orientation agree (%s)" % statuses)

    # keep-out
    problems = pair_up(base["blockages"], grade["blockages"])
    if not base["blockages"]:
        problems.insert(0, "base holds no blockage, so the keep-out is missing")
    kinds = tally(blockage.split()[0] for blockage in base["blockages"])
    check("blockages", problems, "%d agree (%s)" % (len(base["blockages"]), kinds))

    # bumps
    if same_file(arguments.bumps_base, arguments.bumps_grade):
        print("note bumps: --bumps-base and --bumps-grade name the same file %s, so the feed points agree "
              "by construction" % arguments.bumps_base)
    check("bump nets", name_sets(base_bumps, grade_bumps, "net"), ", ".join(sorted(base_bumps)))
    for net in sorted(set(base_bumps) & set(grade_bumps)):
        check("bump sources %s" % net, pair_up(base_bumps[net], grade_bumps[net]), "%d feed points (%s)" % (
            len(base_bumps[net]), tally(point.split()[0] for point in base_bumps[net])))
    for label, others in (("base", base_others), ("grade", grade_others)):
        if others:
            print("note bumps: %s file entries not compared: %s" % (label, ", ".join(others)))

    missing = ["no special net %s in %s" % (net, label) for label, side in (("base", base), ("grade", grade))
               for net in SUPPLY_NETS if net not in side["supply"]]
    shapes = sum(len(boxes) for boxes in base["supply"].values())
    check("bump pads", missing or [line for net in SUPPLY_NETS
                                   for line in pair_up(base["supply"][net], grade["supply"][net])],
          "%d %s shapes of %s agree, %d of them %d um pads" % (shapes, PAD_LAYER, " and ".join(SUPPLY_NETS),
                                                                base["pads"], PAD_UM))
    if not missing and not base["pads"] and not grade["pads"]:
        print("note bump pads: no %d um pad is drawn on %s, so the bumps rest on the TOML files" % (PAD_UM, PAD_LAYER))
    finish("cluster drop-in")


def main():
    parser = argparse.ArgumentParser(prog="dropin_compare.py")
    commands = parser.add_subparsers(dest="command", required=True)
    engine = commands.add_parser("engine")
    engine.add_argument("base")
    engine.add_argument("grade")
    cluster = commands.add_parser("cluster")
    cluster.add_argument("base")
    cluster.add_argument("grade")
    cluster.add_argument("--lef-base", required=True, help="engine abstract that the base DEF places")
    cluster.add_argument("--lef-grade", required=True)
    cluster.add_argument("--bumps-base", required=True)
    cluster.add_argument("--bumps-grade", required=True)
    arguments = parser.parse_args(sys.argv[1:])
    if arguments.command == "engine":
        compare_engine(arguments)
    else:
        compare_cluster(arguments)


main()
