"""Hold a placed or routed DEF to the threshold-mix and spare-cell targets of its level.

openroad -python -exit scripts/check_cells.py DEF [--lef FILE ...]
"""

import argparse
import math
import os
import re
import sys

from openroad import Design, Tech

SLVT_LIMIT_PCT = 28.0
SPARE_SHARE_PCT = 2.0
SPARE_REACH_UM = 25.0

FLOP_MASTERS = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
PHYSICAL_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
TIE_MASTERS = re.compile(r"^TIE")
SPARE_NAME = re.compile(r"^spare_(.+?)_(tie|[a-z]+\d[a-z0-9]*_\d+)$")
SUPPLY_USES = ("POWER", "GROUND")

results = []


def report(name, passed, text):
    results.append(passed)
    print("%s %s: %s" % ("PASS" if passed else "FAIL", name, text))


def kit_lefs():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef"]
    names += ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("R", "L", "SL")]
    names += ["fakeram_256x64.lef", "fakeram7_128x64.lef", "fakeregfile_128x64.lef"]
    return [os.path.join(folder, name) for name in names]


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def centre(block, instance):
    box = instance.getBBox()
    return microns(block, (box.xMin() + box.xMax()) / 2), microns(block, (box.yMin() + box.yMax()) / 2)


def area(block, instance):
    master = instance.getMaster()
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def standard_cells(block):
    """Cells with a function: macros, blocks, taps, fill and decaps are left out."""
    cells = []
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock() or not master.isCore() or PHYSICAL_MASTERS.match(master.getName()):
            continue
        cells.append(instance)
    return cells


def check_threshold_mix(cells):
    slvt = [instance for instance in cells if instance.getMaster().getName().endswith("_SL")]
    share = 100.0 * len(slvt) / max(1, len(cells))
    report("slvt_share", share <= SLVT_LIMIT_PCT,
           "%d of %d cells SLVT, %.1f%% (at most %.0f%%)" % (len(slvt), len(cells), share, SLVT_LIMIT_PCT))


def is_flop(instance):
    return bool(FLOP_MASTERS.match(instance.getMaster().getName()))


def output_read(instance):
    """The flop's Q or QN drives a net with a load."""
    for iterm in instance.getITerms():
        net = iterm.getNet()
        if iterm.getMTerm().getName() not in ("Q", "QN") or net is None:
            continue
        if any(other.isInputSignal() for other in net.getITerms()) \
                or any(port.getIoType() == "OUTPUT" for port in net.getBTerms()):
            return True
    return False


def spare_groups(block, cells):
    """Spare cells by group, less the spare flops that a change has put to use."""
    groups = {}
    used = []
    for instance in cells:
        match = SPARE_NAME.match(instance.getName())
        if not match:
            continue
        if is_flop(instance) and output_read(instance):
            used.append(instance)
        else:
            groups.setdefault(match.group(1), []).append(instance)
    return groups, used


def member_ids(groups):
    return set(instance.getId() for members in groups.values() for instance in members)


def check_spare_area(block, cells, groups):
    spares = member_ids(groups)
    spare = sum(area(block, instance) for instance in cells if instance.getId() in spares)
    logic = sum(area(block, instance) for instance in cells if instance.getId() not in spares)
    share = 100.0 * spare / max(logic, 1e-9)
    report("spare_area", share >= SPARE_SHARE_PCT,
           "%d groups, %.1f um2 of spares over %.1f um2 of other cells, %.2f%% (at least %.0f%%)"
           % (len(groups), spare, logic, share, SPARE_SHARE_PCT))


def check_spare_reach(block, cells, groups):
    centres = []
    for members in groups.values():
        points = [centre(block, instance) for instance in members]
        centres.append((sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)))
    spares = member_ids(groups)
    flops = [instance for instance in cells if is_flop(instance) and instance.getId() not in spares]
    farthest = 0.0
    worst = None
    outside = 0
    for flop in flops:
        x, y = centre(block, flop)
        nearest = min((math.hypot(x - gx, y - gy) for gx, gy in centres), default=float("inf"))
        if nearest > SPARE_REACH_UM:
            outside += 1
        if nearest > farthest:
            farthest, worst = nearest, flop
    text = "%d flops, farthest %.1f um from a group centre (at most %.0f um)" % (len(flops), farthest, SPARE_REACH_UM)
    if outside:
        text += "; %d flops beyond, such as %s" % (outside, worst.getName())
    report("spare_reach", bool(flops) and outside == 0, text)


def tied(iterm):
    """The pin's net is a supply or is driven by a tie cell alone."""
    net = iterm.getNet()
    if net is None:
        return False
    if net.getSigType() in SUPPLY_USES:
        return True
    drivers = [other for other in net.getITerms() if other.isOutputSignal()]
    return bool(drivers) and all(TIE_MASTERS.match(other.getInst().getMaster().getName()) for other in drivers) \
        and not net.getBTerms()


def is_clock_pin(iterm):
    return iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName() == "CLK"


def check_spare_flops(block, groups):
    spares = member_ids(groups)
    flops = [instance for members in groups.values() for instance in members if is_flop(instance)]
    off_clock = []
    loose = []
    for flop in flops:
        for iterm in flop.getITerms():
            if iterm.getSigType() in SUPPLY_USES or not iterm.isInputSignal():
                continue
            if is_clock_pin(iterm):
                net = iterm.getNet()
                # a leaf clocks at least one working flop beside the spares
                leaf = net is not None and any(
                    other.getInst().getId() not in spares and is_flop(other.getInst()) and is_clock_pin(other)
                    for other in net.getITerms())
                if not leaf:
                    off_clock.append("%s/%s" % (flop.getName(), iterm.getMTerm().getName()))
            elif not tied(iterm):
                loose.append("%s/%s" % (flop.getName(), iterm.getMTerm().getName()))
    if not flops:
        report("spare_clock", False, "no spare flops")
        report("spare_inputs", False, "no spare flops")
        return
    report("spare_clock", not off_clock,
           "%d spare flops, each on a clock net that clocks working flops" % len(flops) if not off_clock
           else "%d spare flops off the clock leaves: %s" % (len(off_clock), ", ".join(off_clock[:4])))
    report("spare_inputs", not loose,
           "every data, enable and scan input of the spare flops is tied" if not loose
           else "%d spare flop inputs not tied: %s" % (len(loose), ", ".join(loose[:4])))


def main():
    parser = argparse.ArgumentParser(prog="check_cells.py")
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, after the kit's")
    arguments = parser.parse_args(sys.argv[1:])

    tech = Tech()
    for path in kit_lefs() + arguments.lef:
        tech.readLef(path)
    design = Design(tech)
    design.readDef(arguments.def_file)
    block = design.getBlock()

    cells = standard_cells(block)
    groups, used = spare_groups(block, cells)
    print("%s: %d standard cells, %d spare groups, used spare flops: %s"
          % (block.getName(), len(cells), len(groups), ", ".join(instance.getName() for instance in used) or "none"))
    check_threshold_mix(cells)
    check_spare_area(block, cells, groups)
    check_spare_reach(block, cells, groups)
    check_spare_flops(block, groups)
    failed = results.count(False)
    print("%d passed, %d failed" % (results.count(True), failed))
    sys.exit(1 if failed else 0)


main()
