"""Run the platform's DRC deck on the windows of a level that sign-off's drc draws left out.

Sign-off's drc check runs the deck on a draw of the die's windows of about
10 um (the die cut into equal columns and rows), each clipped with a small
halo. Further draws of the engine with other seeds were seen to add fewer and
fewer new windows, short of the 90% that the release asks for (the release
record, section DRC windows). This check stands in for the
windows that the draws given to it left out: it places each drawn window on
the grid, clips the level's stream to every other window with the same halo,
runs the deck on each clip, and keeps the markers whose centre lies in the
window itself. A marker counts as a stock block's when its rule is one that the
sign-off runs given showed and judged a stock block's, or when the deck finds
it at the same place with the kit's cells alone (the clip without the router's
wires and vias), since the cells' own layouts break some rules. Any other
marker fails the check.

  $PYTHON_EXE scripts/drc_windows.py --gds GDS --def DEF --macro-lef LEF ... \
      --deck DECK --signoff-drc RUN_DIR ... --out DIR [--jobs N] [--only-windows C,R ...]

A missing file, a deck that ends without its report, a drawn window that
can't be placed, or an unread marker fails the check.
"""

import argparse
import concurrent.futures
import glob
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

WINDOW = 10.0
HALO = 0.6


def fail(text):
    print("drc windows: error: " + text)
    sys.exit(1)


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        if not os.path.exists(path):
            fail("no LEF %s" % path)
        name = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    if not sizes:
        fail("no macro size in %s" % " ".join(lefs))
    return sizes


def read_def(path, sizes):
    if not os.path.exists(path):
        fail("no DEF %s" % path)
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail("%s: no units or die area" % path)
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())
    macros = []
    pattern = r"^\s*- (\S+) (%s) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;" % "|".join(map(re.escape, sizes))
    for found in re.finditer(pattern, text, re.M):
        name, master, x, y, orientation = found.groups()
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / scale, int(y) / scale
        macros.append((name, (x, y, x + width, y + height)))
    return die, macros


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grid(die):
    """The die cut into equal columns and rows of at most WINDOW um."""
    x0, y0, x1, y1 = die
    columns = int(math.ceil((x1 - x0) / WINDOW - 1e-9))
    rows = int(math.ceil((y1 - y0) / WINDOW - 1e-9))
    width, height = (x1 - x0) / columns, (y1 - y0) / rows
    windows = {}
    for column in range(columns):
        for row in range(rows):
            windows[(column, row)] = (x0 + column * width, y0 + row * height,
                                      x0 + (column + 1) * width, y0 + (row + 1) * height)
    return windows, width, height


# the via layers of the kit's stream, V1 to V8: a via touching a window is kept
# whole in its clip, and is small, so the vias' extent shows the window
VIA_LAYERS = ((21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0))


def locate(path, windows, width, height):
    """The grid window of a drawn window's clip: the one whose box with the halo
    holds at least 80% of the extent of the clip's vias, and twice as much of it
    as any other."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    extent = db.DBox()
    for layer, datatype in VIA_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            extent += region.bbox().to_dtype(layout.dbu)
    if extent.empty():
        fail("%s: no via places the window" % path)
    scores = []
    for key, window in windows.items():
        common = db.DBox(window[0] - HALO, window[1] - HALO, window[2] + HALO, window[3] + HALO) & extent
        if not common.empty():
            scores.append((common.area() / max(extent.area(), 1e-9), key))
    scores.sort(reverse=True)
    if not scores or scores[0][0] < 0.8 or (len(scores) > 1 and scores[1][0] > 0.5 * scores[0][0]):
        fail("%s: its vias' extent %s lies in no single window" % (path, extent))
    return scores[0][1]


def categories(report):
    rules = {}
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    for item in (items.findall("item") if items is not None else []):
        rule = (item.findtext("category") or "").strip().strip("'")
        if not rule:
            fail("%s: a marker without a rule" % report)
        rules.setdefault(rule, []).append(item)
    return rules


def centre_of(item, report):
    for value in item.iter("value"):
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
        if len(numbers) >= 4:
            xs, ys = numbers[0::2], numbers[1::2]
            return ((min(xs) + max(xs)) / 2.0, (min(ys) + max(ys)) / 2.0)
    fail("%s: a marker without a place" % report)


def clip(gds, boxes, folder, suffix="", kit_cells=None):
    """Each window of the stream with its halo; with kit_cells, only instances of
    cells whose names match it, without the top cell's own shapes."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail("%s: %d top cells" % (gds, len(tops)))
    top = tops[0]
    if kit_cells is not None:
        # in the top and in each hardened block: no wires, no vias, the kit's cells kept
        for cell in list(layout.each_cell()):
            if re.search(kit_cells, cell.name) or cell.is_leaf():
                continue
            for index in layout.layer_indexes():
                cell.shapes(index).clear()
            for instance in list(cell.each_inst()):
                child = layout.cell(instance.cell_index)
                if child.is_leaf() and not re.search(kit_cells, child.name):
                    instance.delete()
    files = {}
    for key, box in boxes.items():
        index = layout.clip(top.cell_index(), db.DBox(box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO))
        target = db.Layout()
        target.dbu = layout.dbu
        target.create_cell(top.name).copy_tree(layout.cell(index))
        path = os.path.join(folder, "window_%d_%d%s.gds" % (key + (suffix,)))
        target.write(path)
        files[key] = path
    return files


def inside(report, box):
    """Markers of a report whose centre lies in box, as (rule, rounded extent of the marker)."""
    found = []
    for rule, items in categories(report).items():
        for item in items:
            centre = centre_of(item, report)
            if box[0] <= centre[0] < box[2] and box[1] <= centre[1] < box[3]:
                found.append((rule, extent_of(item)))
    return found


def extent_of(item):
    for value in item.iter("value"):
        numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
        if len(numbers) >= 4:
            xs, ys = numbers[0::2], numbers[1::2]
            return tuple(round(number, 3) for number in (min(xs), min(ys), max(xs), max(ys)))
    return None


def deck_all(deck, files, jobs):
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        reports = dict(zip(files, pool.map(lambda key: run_deck(deck, files[key]), files)))
    for key, report in reports.items():
        if report is None:
            fail("the deck ended without a report on window %d,%d (see %s)" % (key + (files[key].replace(".gds", ".log"),)))
    return reports


def run_deck(deck, path):
    report = path.replace(".gds", ".lyrdb")
    if os.path.exists(report):
        os.remove(report)
    with open(path.replace(".gds", ".log"), "w") as output:
        status = subprocess.run(["klayout", "-b", "-r", deck, "-rd", "in_gds=" + path, "-rd", "report_file=" + report],
                                stdout=output, stderr=subprocess.STDOUT).returncode
    return report if status == 0 and os.path.exists(report) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", nargs="+", required=True)
    parser.add_argument("--deck", required=True)
    parser.add_argument("--signoff-drc", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--kit-cells", default=r"_ASAP7_75t_[RLS]+$|^fake", help="names of the kit's cells")
    parser.add_argument("--skip-inside-macros", action="store_true",
                        help="leave out windows wholly inside a macro (at a top, a hardened block checked on its own)")
    parser.add_argument("--only-windows", nargs="*", help="column,row of the windows to run, for a short try")
    arguments = parser.parse_args()
    for path in (arguments.gds, arguments.deck):
        if not os.path.exists(path):
            fail("no file %s" % path)
    os.makedirs(arguments.out, exist_ok=True)

    die, macros = read_def(arguments.def_file, macro_sizes(arguments.macro_lef))
    windows, width, height = grid(die)
    touching = {key for key, box in windows.items() if any(overlaps(box, macro) for _, macro in macros)}
    print("drc windows: die %.3f x %.3f um in %d windows of %.3f x %.3f um, %d of them overlap one of %d macros" % (
          die[2] - die[0], die[3] - die[1], len(windows), width, height, len(touching), len(macros)))

    drawn = set()
    stock = set()
    for run in arguments.signoff_drc:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        reports = sorted(glob.glob(os.path.join(run, "drc", "window*.lyrdb")))
        if not files or len(reports) != len(files):
            fail("%s: %d drawn windows and %d reports" % (run, len(files), len(reports)))
        mine = {locate(path, windows, width, height) for path in files}
        if len(mine) != len(files):
            fail("%s: %d drawn windows fall on %d places of the grid" % (run, len(files), len(mine)))
        for report in reports:
            stock |= set(categories(report))
        print("sign-off draw %s: %d windows, %d not drawn before, %d overlap a macro" % (
              run, len(files), len(mine - drawn), len(mine & touching)))
        drawn |= mine
    print("sign-off's draws together: %d of %d windows (%.1f%%), %d of the %d that overlap a macro" % (
          len(drawn), len(windows), 100.0 * len(drawn) / len(windows), len(drawn & touching), len(touching)))
    print("rules that those draws showed, all judged a stock block's by sign-off: %s" % (" ".join(sorted(stock)) or "none"))

    chosen = {key: box for key, box in windows.items() if key not in drawn}
    if arguments.skip_inside_macros:
        inside_macro = {key for key, box in chosen.items()
                        if any(m[0] <= box[0] and box[2] <= m[2] and m[1] <= box[1] and box[3] <= m[3] for _, m in macros)}
        chosen = {key: box for key, box in chosen.items() if key not in inside_macro}
        print("drc windows: %d windows that lie wholly inside a macro left out" % len(inside_macro))
    if arguments.only_windows is not None:
        wanted = {tuple(int(part) for part in text.split(",")) for text in arguments.only_windows}
        chosen = {key: box for key, box in chosen.items() if key in wanted}
        print("drc windows: a short try on %d windows" % len(chosen))
    files = clip(arguments.gds, chosen, arguments.out)
    reports = deck_all(arguments.deck, files, arguments.jobs)
    found = {key: inside(reports[key], chosen[key]) for key in reports}

    # windows with markers of rules that the draws did not show, again with the kit's cells alone
    doubtful = {key: chosen[key] for key in found if any(rule not in stock for rule, _ in found[key])}
    cells_only = {}
    if doubtful:
        print("drc windows: %d windows with markers of other rules, run again with the kit's cells alone" % len(doubtful))
        alone = clip(arguments.gds, doubtful, arguments.out, "_cells", arguments.kit_cells)
        for key, report in deck_all(arguments.deck, alone, arguments.jobs).items():
            cells_only[key] = set(inside(report, chosen[key]))

    totals = {}
    beyond_totals = {}
    lines = []
    for key in sorted(found):
        counts = {}
        beyond = {}
        for rule, extent in found[key]:
            counts[rule] = counts.get(rule, 0) + 1
            totals[rule] = totals.get(rule, 0) + 1
            if rule not in stock and (rule, extent) not in cells_only.get(key, set()):
                beyond[rule] = beyond.get(rule, 0) + 1
                beyond_totals[rule] = beyond_totals.get(rule, 0) + 1
        lines.append("window %d,%d (%.3f %.3f %.3f %.3f)%s: %d markers%s, beyond a stock block's: %s" % (
                     key + chosen[key] + (", overlaps a macro" if key in touching else "", sum(counts.values()),
                     ", also with the cells alone" if key in cells_only else "",
                     ", ".join("%s %d" % item for item in sorted(beyond.items())) or "none")))
    with open(os.path.join(arguments.out, "windows.rpt"), "w") as output:
        output.write("\n".join(lines) + "\n")
    covered = len(drawn) + len(chosen)
    print("deck run on %d windows (%d overlap a macro); with the draws, %d of %d windows (%.1f%%)" % (
          len(chosen), len(set(chosen) & touching), covered, len(windows), 100.0 * covered / len(windows)))
    print("markers in those windows: %d in %d rules; beyond a stock block's: %s" % (
          sum(totals.values()), len(totals), ", ".join("%s %d" % item for item in sorted(beyond_totals.items())) or "none"))
    if beyond_totals:
        print("drc windows: FAIL")
        sys.exit(1)
    print("drc windows: pass")


if __name__ == "__main__":
    main()
