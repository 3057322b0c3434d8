"""Hold a placed or routed DEF and the flow's settings to the floorplan and scan targets.

openroad -python -exit scripts/check_floorplan.py LEVEL DEF [--lef FILE ...] [--config FILE] [--engine-chain N]
"""

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

ENGINE = {
    "utilization_pct": 53.0,
    "utilization_margin_pct": 3.0,
    "placed_growth": 1.2,
    "aspect": 1.7,
    "aspect_margin": 0.05,
    "pin_layers": {"M3", "M5"},
    "clock_offset_pct": 5.0,
    "chains": 8,
    "top_layer": "M6",
}

CLUSTER = {
    "engines": 8,
    "channel_um": 12.0,
    "keepout_um": (25.0, 35.0),
    "centre_pins": ("clk", "hclk", "rst_n", "hresetn"),
    "centre_pin_offset_um": 20.0,
    "chains": 17,
    "core_chains": 16,
    "engines_per_chain": 4,
    "top_layer": "M7",
}

SCAN_MASTERS = re.compile(r"^SDF")
FLOP_MASTERS = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
# cells a chain may pass through besides scan flops: buffers, inverters, delay cells and lockup latches
THROUGH_MASTERS = re.compile(r"^(BUF|INV|HB|DLL)")
SUPPLY_USES = ("POWER", "GROUND")

results = []


def report(name, passed, text):
    results.append(passed)
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, text))


def parse_arguments():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("level", choices=("sequencer_engine", "sequencer_cluster"))
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, after the kit's")
    parser.add_argument("--config", help="the flow's make settings for this level")
    parser.add_argument("--engine-chain", type=int, default=0, help="flops in each engine chain, for cluster lengths")
    return parser.parse_args(sys.argv[1:])


def kit_lefs():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef"]
    names += ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
    names += ["fakeram_256x64.lef", "fakeram7_128x64.lef", "fakeregfile_128x64.lef"]
    return [os.path.join(folder, name) for name in names]


def load(arguments):
    tech = Tech()
    for path in kit_lefs() + arguments.lef:
        tech.readLef(path)
    design = Design(tech)
    design.readDef(arguments.def_file)
    return tech, design


def read_settings(path):
    settings = {}
    if not path:
        return settings
    pattern = re.compile(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split("#")[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else 0


def is_macro(instance):
    return instance.getMaster().isBlock()


def counted_cell(instance):
    master = instance.getMaster()
    if master.isBlock():
        return True
    if master.isFiller() or master.getName().startswith(("DECAP", "FILLER")):
        return False
    return master.isCore()


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in SUPPLY_USES]


def bterm_boxes(block, bterm):
    boxes = []
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            boxes.append((box.getTechLayer().getName(), box_um(block, box)))
    return boxes


def pin_side(die, box, tolerance=1.0):
    if box[1] <= die[1] + tolerance:
        return "south"
    if box[3] >= die[3] - tolerance:
        return "north"
    if box[0] <= die[0] + tolerance:
        return "west"
    if box[2] >= die[2] - tolerance:
        return "east"
    return "inside"


def macro_pin_side(block, instance):
    """Edge of the placed macro that holds its signal pins."""
    outline = box_um(block, instance.getBBox())
    boxes = []
    for iterm in instance.getITerms():
        if iterm.getSigType() in SUPPLY_USES:
            continue
        box = iterm.getBBox()
        if box.dx() or box.dy():
            boxes.append(box_um(block, box))
    if not boxes:
        return None, outline
    pins = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    gaps = {
        "west": pins[0] - outline[0],
        "east": outline[2] - pins[2],
        "south": pins[1] - outline[1],
        "north": outline[3] - pins[3],
    }
    return min(gaps, key=gaps.get), outline


def faces(side, outline, centre):
    middle = ((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2)
    return {
        "west": centre[0] < middle[0],
        "east": centre[0] > middle[0],
        "south": centre[1] < middle[1],
        "north": centre[1] > middle[1],
    }[side]


def check_macro_orientation(block, centre):
    wrong = []
    macros = [instance for instance in block.getInsts() if is_macro(instance)]
    for instance in macros:
        side, outline = macro_pin_side(block, instance)
        if side is None or not faces(side, outline, centre):
            wrong.append("%s (%s, pins %s)" % (instance.getName(), instance.getOrient(), side))
    report("macro_orientation", not wrong and bool(macros),
           "%d macros, pin edges facing the centre" % len(macros) if not wrong else "pins face away: " + ", ".join(wrong))


def signal_wire_layers(block):
    """{layer name: [boxes in um]} of every signal net's wires."""
    found = {}
    for net in block.getNets():
        if net.getSigType() in SUPPLY_USES or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    continue
                found.setdefault(shape.getTechLayer().getName(), []).append(
                    (microns(block, shape.xMin()), microns(block, shape.yMin()),
                     microns(block, shape.xMax()), microns(block, shape.yMax())))
    return found


def check_layers(block, wires, settings, top_layer):
    limit = layer_number(top_layer)
    high = sorted(name for name in wires if layer_number(name) > limit)
    pins_high = sorted({layer for bterm in signal_bterms(block) for layer, _ in bterm_boxes(block, bterm)
                        if layer_number(layer) > limit})
    routed = sum(len(boxes) for boxes in wires.values())
    report("routing_layers", not high and not pins_high,
           "%d wire segments, none above %s" % (routed, top_layer) if not (high or pins_high)
           else "signal wires or pins above %s on %s" % (top_layer, ", ".join(sorted(set(high + pins_high)))))
    if "MAX_ROUTING_LAYER" in settings:
        setting = settings["MAX_ROUTING_LAYER"]
        report("flow_top_layer", layer_number(setting) <= limit and layer_number(setting) > 0,
               "MAX_ROUTING_LAYER = %s, at most %s" % (setting, top_layer))


def follow(iterm_net, visited):
    """Loads that continue a chain from a net: scan inputs of flops, block pins and output ports."""
    targets = []
    pending = [iterm_net]
    while pending:
        net = pending.pop()
        if net is None or net.getId() in visited:
            continue
        visited.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                targets.append(("port", bterm.getName()))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            instance = iterm.getInst()
            master = instance.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if instance.getMaster().isBlock():
                if pin.startswith("scan_in"):
                    targets.append(("block", iterm))
            elif SCAN_MASTERS.match(master) and pin == "SI":
                targets.append(("flop", instance))
            elif THROUGH_MASTERS.match(master) and pin in ("A", "D"):
                for output in instance.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return targets


def flop_output(instance):
    for iterm in instance.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def trace_chain(block, index):
    """(flops of this level, blocks passed, end port or a fault) from scan_in[index]."""
    start = block.findBTerm("scan_in[%d]" % index)
    if start is None or start.getNet() is None:
        return [], [], "no scan_in[%d]" % index
    flops, blocks = [], []
    visited = set()
    net = start.getNet()
    while True:
        targets = follow(net, visited)
        if len(targets) != 1:
            return flops, blocks, "%d loads continue the chain after %d flops" % (len(targets), len(flops))
        kind, target = targets[0]
        if kind == "port":
            return flops, blocks, target
        if kind == "flop":
            flops.append(target)
            net = flop_output(target)
            continue
        instance = target.getInst()
        name = target.getMTerm().getName()
        match = re.match(r"scan_in\[(\d+)\]$", name)
        if not match:
            return flops, blocks, "chain enters %s/%s" % (instance.getName(), name)
        out = instance.findITerm("scan_out[%s]" % match.group(1))
        blocks.append(instance)
        net = out.getNet() if out else None


def check_chains(block, expected):
    chains = []
    faults = []
    for index in range(expected):
        flops, blocks, end = trace_chain(block, index)
        if end != "scan_out[%d]" % index:
            faults.append("chain %d: %s" % (index, end))
        chains.append((flops, blocks))
    extra = [bterm.getName() for bterm in block.getBTerms() if re.match(r"scan_in\[(\d+)\]$", bterm.getName())
             and int(re.match(r"scan_in\[(\d+)\]$", bterm.getName()).group(1)) >= expected]
    report("scan_chains", not faults and not extra,
           "%d chains, scan_in[i] to scan_out[i]" % expected if not (faults or extra)
           else "; ".join(faults + ["unexpected %s" % name for name in extra]))

    on_chain = {flop.getId() for flops, _ in chains for flop in flops}
    loose = [instance.getName() for instance in block.getInsts()
             if FLOP_MASTERS.match(instance.getMaster().getName()) and instance.getId() not in on_chain
             and not instance.getName().startswith("spare")]
    plain = [name for name in loose if not SCAN_MASTERS.match(block.findInst(name).getMaster().getName())]
    report("scan_flops", not loose,
           "every flop is on a chain" if not loose
           else "%d flops on no chain (%d not scan flops), such as %s" % (len(loose), len(plain), ", ".join(loose[:3])))
    return chains


def test_enable_source(net):
    """The port that drives a clock gate's test enable through buffers and pairs of inverters."""
    seen = set()
    inverted = False
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return None if inverted else bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        master = driver.getInst().getMaster().getName() if driver is not None else ""
        if not master.startswith(("BUF", "HB", "INV")):
            return None
        inverted ^= master.startswith("INV")
        net = next((iterm.getNet() for iterm in driver.getInst().getITerms() if iterm.isInputSignal()), None)
    return None


def check_clock_gates(block):
    gates = [instance for instance in block.getInsts() if instance.getMaster().getName().startswith("ICG")]
    wrong = []
    for gate in gates:
        enable = gate.findITerm("SE")
        if enable is None or test_enable_source(enable.getNet()) != "scan_en":
            wrong.append(gate.getName())
    report("clock_gate_test_enables", not wrong,
           "%d clock gates, each test enable driven from scan_en" % len(gates) if not wrong
           else "%d of %d clock gates with the test enable off scan_en: %s" % (len(wrong), len(gates),
                                                                             ", ".join(wrong[:5])))


def check_lengths(name, lengths):
    if not lengths:
        return
    spread = max(lengths) - min(lengths)
    allowed = max(1, max(lengths) // 50)
    report(name, spread <= allowed,
           "lengths %d to %d, spread %d (at most %d)" % (min(lengths), max(lengths), spread, allowed))


def check_engine(block, wires, settings):
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    used = sum((lambda b: (b[2] - b[0]) * (b[3] - b[1]))(box_um(block, instance.getBBox()))
               for instance in block.getInsts() if counted_cell(instance))
    utilization = 100.0 * used / core_area
    target = ENGINE["utilization_pct"]
    margin = ENGINE["utilization_margin_pct"]
    routed = bool(wires)
    low = target - margin if routed else target / ENGINE["placed_growth"] - margin
    high = target + margin
    report("utilization", low <= utilization <= high,
           "%.1f%% of a %.0f um2 core, %s, within %.1f to %.1f%%"
           % (utilization, core_area, "routed" if routed else "placed", low, high))

    aspect = (core[3] - core[1]) / (core[2] - core[0])
    report("aspect_ratio", abs(aspect - ENGINE["aspect"]) <= ENGINE["aspect_margin"],
           "core %.1f x %.1f um, height over width %.3f (target %.2f)" % (core[2] - core[0], core[3] - core[1],
                                                                         aspect, ENGINE["aspect"]))

    wrong = []
    for bterm in signal_bterms(block):
        for layer, box in bterm_boxes(block, bterm):
            if pin_side(die, box) != "south" or layer not in ENGINE["pin_layers"]:
                wrong.append("%s (%s, %s)" % (bterm.getName(), pin_side(die, box), layer))
    report("pin_sides", not wrong, "every signal pin on the south edge on M3 or M5" if not wrong
           else "%d pins off the south edge or its layers: %s" % (len(wrong), ", ".join(wrong[:5])))

    clock = block.findBTerm("clk")
    boxes = bterm_boxes(block, clock) if clock else []
    if boxes:
        middle = (boxes[0][1][0] + boxes[0][1][2]) / 2
        offset = 100.0 * abs(middle - (die[0] + die[2]) / 2) / (die[2] - die[0])
        report("clock_pin", offset <= ENGINE["clock_offset_pct"],
               "clk at x = %.2f um, %.1f%% of the width from the middle" % (middle, offset))
    else:
        report("clock_pin", False, "no placed clk pin")

    check_macro_orientation(block, centre)
    check_clock_gates(block)
    chains = check_chains(block, ENGINE["chains"])
    check_lengths("chain_lengths", [len(flops) for flops, _ in chains])
    check_layers(block, wires, settings, ENGINE["top_layer"])


def check_cluster(block, wires, settings, engine_chain):
    die = box_um(block, block.getDieArea())
    centre = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)

    engines = [instance for instance in block.getInsts() if instance.getMaster().getName() == "sequencer_engine"]
    outlines = {instance.getName(): box_um(block, instance.getBBox()) for instance in engines}
    north = sorted((o for o in outlines.values() if (o[1] + o[3]) / 2 > centre[1]), key=lambda o: o[0])
    south = sorted((o for o in outlines.values() if (o[1] + o[3]) / 2 <= centre[1]), key=lambda o: o[0])
    report("engines", len(engines) == CLUSTER["engines"] and len(north) == len(south),
           "%d engines, %d in the north row and %d in the south" % (len(engines), len(north), len(south)))

    channels = []
    for row in (north, south):
        channels += [right[0] - left[2] for left, right in zip(row, row[1:])]
    bad = [width for width in channels if width < 0 or width > CLUSTER["channel_um"]]
    report("channels", bool(channels) and not bad,
           "channels %s um, at most %.0f" % (", ".join("%.1f" % width for width in channels), CLUSTER["channel_um"]))

    spine = (die[0], max(o[3] for o in south) if south else centre[1], die[2],
             min(o[1] for o in north) if north else centre[1])
    print("note spine: y %.1f to %.1f um, %.1f um tall" % (spine[1], spine[3], spine[3] - spine[1]))

    width, height = CLUSTER["keepout_um"]
    keepouts = []
    for blockage in block.getBlockages():
        box = box_um(block, blockage.getBBox())
        if abs((box[2] - box[0]) - width) <= 0.5 and abs((box[3] - box[1]) - height) <= 0.5:
            keepouts.append(box)
    if len(keepouts) != 1:
        report("keepout", False, "%d placement blockages of %.0f x %.0f um, not one" % (len(keepouts), width, height))
    else:
        box = keepouts[0]
        inside = box[1] >= spine[1] and box[3] <= spine[3] and box[2] <= centre[0]
        report("keepout", inside, "%.1f to %.1f by %.1f to %.1f um, %s" % (
            box[0], box[2], box[1], box[3], "in the spine west of the centre" if inside else "not in the spine west of the centre"))
        cells = [instance.getName() for instance in block.getInsts()
                 if overlaps(box_um(block, instance.getBBox()), box)]
        report("keepout_cells", not cells, "no cell inside" if not cells
               else "%d cells inside, such as %s" % (len(cells), ", ".join(cells[:3])))
        low_wires = sorted({layer for layer, shapes in wires.items() if layer_number(layer) < 5
                            for shape in shapes if overlaps(shape, box)})
        report("keepout_wires", not low_wires, "no signal wire below M5 over it" if not low_wires
               else "signal wires over it on " + ", ".join(low_wires))

    wrong = []
    for bterm in signal_bterms(block):
        name = bterm.getName()
        for layer, box in bterm_boxes(block, bterm):
            side = pin_side(die, box)
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            if name.startswith("in_"):
                good = side == "west" and spine[1] <= middle[1] <= spine[3]
            elif name.startswith("out_"):
                good = side == "east" and spine[1] <= middle[1] <= spine[3]
            else:
                good = side == "north"
                if name in CLUSTER["centre_pins"]:
                    good = good and abs(middle[0] - centre[0]) <= CLUSTER["centre_pin_offset_um"]
            if not good:
                wrong.append("%s (%s)" % (name, side))
    report("pin_sides", not wrong, "ingress west and egress east in the spine, the rest north" if not wrong
           else "%d pins misplaced: %s" % (len(wrong), ", ".join(wrong[:5])))

    check_macro_orientation(block, centre)
    check_clock_gates(block)

    chains = check_chains(block, CLUSTER["chains"])
    rows = {name: "north" if (o[1] + o[3]) / 2 > centre[1] else "south" for name, o in outlines.items()}
    faults = []
    for index, (flops, blocks) in enumerate(chains):
        names = [instance.getName() for instance in blocks]
        if index < CLUSTER["core_chains"]:
            if len(names) != CLUSTER["engines_per_chain"] or len({rows.get(name) for name in names}) != 1:
                faults.append("chain %d passes %s" % (index, ", ".join(names) or "no engine"))
        elif names:
            faults.append("chain %d on hclk passes %s" % (index, ", ".join(names)))
    report("chain_engines", not faults, "each core chain passes the four engines of one row" if not faults
           else "; ".join(faults))
    check_lengths("chain_lengths", [len(flops) + engine_chain * len(blocks)
                                    for flops, blocks in chains[:CLUSTER["core_chains"]]])
    check_layers(block, wires, settings, CLUSTER["top_layer"])


def main():
    arguments = parse_arguments()
    settings = read_settings(arguments.config)
    # the block lives only as long as its design
    tech, design = load(arguments)
    block = design.getBlock()
    wires = signal_wire_layers(block)
    if arguments.level == "sequencer_engine":
        check_engine(block, wires, settings)
    else:
        check_cluster(block, wires, settings, arguments.engine_chain)
    failed = results.count(False)
    print("%d passed, %d failed" % (results.count(True), failed))
    sys.exit(1 if failed else 0)


main()
