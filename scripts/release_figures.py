"""Gather the figures of a release record from sign-off runs and routed layouts.

python3 scripts/release_figures.py runs RUN_DIR ...
python3 scripts/release_figures.py ports RUN_DIR
python3 scripts/release_figures.py windows DRC_RUN_DIR ...
python3 scripts/release_figures.py hold DEF ... --lef FILE ...
python3 scripts/release_figures.py gating NETLIST ...
"""

import argparse
import glob
import json
import os
import re
import sys


def fail(text):
    print("error: " + text)
    sys.exit(1)


def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.exists(path):
        fail("no report in %s" % run)
    with open(path) as source:
        return json.load(source)


def summary(arguments):
    names = ("setup_slack_ns", "hold_slack_ns", "power_mw", "ir_drop_pct", "placed_cells", "cell_area_um2",
             "die_width_um", "die_height_um", "mutants_percent", "control_mutants_percent", "lines_percent",
             "branches_percent", "drc_violations", "router_violations", "clock_skew_ns", "clock_slew_ps",
             "clock_arrival_clk_func_SS_ns", "clock_arrival_clk_func_TT_ns", "clock_arrival_clk_func_FF_ns",
             "clock_arrival_hclk_func_SS_ns", "clock_arrival_hclk_func_TT_ns", "clock_arrival_hclk_func_FF_ns",
             "all_levels_cells", "utilisation_pct")
    for run in arguments.paths:
        report = read_report(run)
        failed = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]
        seconds = max(check.get("seconds", 0.0) for check in report["checks"].values())
        print("%s: %s, release %s, failed %s, longest check %.0f s" % (report["name"], report["verdict"],
              report["release"], ",".join(failed) or "none", seconds))
        for name in names:
            figure = report["figures"].get(name)
            if figure is not None:
                print("  %s %s" % (name, figure["value"] if isinstance(figure, dict) else figure))


# port paths by edge, from the timer's table of the slow corner in func
EDGES = (("west", r"^in_"), ("east", r"^out_"), ("north, AHB", r"^ahb_"), ("north, scan", r"^scan_"))


def edge_of(name, level):
    if "/" in name or name in ("rst_n", "hresetn"):
        return None
    if level == "sequencer_engine":
        return "south"
    for edge, pattern in EDGES:
        if re.match(pattern, name):
            return edge
    fail("port %s on no edge" % name)


def ports(arguments):
    for run in arguments.paths:
        level = read_report(run)["top"]
        table = os.path.join(run, "timing", "func", "SS", "sta.tsv")
        if not os.path.exists(table):
            fail("no timing table at %s" % table)
        worst = {}
        rows = 0
        with open(table) as source:
            for line in source:
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) < 7:
                    fail("unparsed slack row: %s" % line.strip())
                rows += 1
                kind, slack, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
                edge = edge_of(endpoint, level) or edge_of(startpoint, level)
                if edge is None:
                    continue
                check = "hold" if "hold" in kind else "setup"
                direction = "out" if edge_of(endpoint, level) else "in"
                key = (edge, direction, check)
                worst[key] = min(worst.get(key, slack), slack)
        if rows == 0:
            fail("no slack rows in %s" % table)
        for key in sorted(worst):
            print("%s %s %s: %+.1f ps" % (key + (1000.0 * worst[key],)))
        for report_name, check in (("setup.rpt", "setup"), ("hold.rpt", "hold")):
            path = os.path.join(run, "timing", "func", "SS", report_name)
            slacks = clock_group_slacks(path)
            for clock in sorted(slacks):
                print("%s, path group %s: %+.1f ps" % (check, clock, 1000.0 * slacks[clock]))


def clock_group_slacks(path):
    if not os.path.exists(path):
        fail("no path report at %s" % path)
    slacks = {}
    group = None
    with open(path) as source:
        for line in source:
            found = re.match(r"Path Group: (.+)", line)
            if found:
                group = found.group(1).strip()
            found = re.search(r"^\s*(-?[0-9.]+)\s+slack", line)
            if found:
                if group is None:
                    fail("a slack with no path group in %s" % path)
                slacks[group] = min(slacks.get(group, float(found.group(1))), float(found.group(1)))
                group = None
    if not slacks:
        fail("no paths in %s" % path)
    return slacks


def windows(arguments):
    import klayout.db as db

    def signature(path):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cells()[0]
        die = top.dbbox()
        box = db.DBox()
        shapes = 0
        for index in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            extent = region.bbox().to_dtype(layout.dbu)
            if extent.width() > 0.9 * die.width() or extent.height() > 0.9 * die.height():
                continue
            box += extent
            shapes += region.count()
        return (round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3), shapes)

    seen = set()
    total = None
    lower_bound = False
    for run in arguments.paths:
        report = read_report(run)
        notes = report["checks"]["drc"].get("notes", [])
        counts = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in notes]
        counts = [found for found in counts if found]
        if not counts or report["checks"]["drc"]["status"] != "pass":
            fail("%s: no passing drc check with a window count" % run)
        total = int(counts[0].group(2))
        files = glob.glob(os.path.join(run, "drc", "window*.gds"))
        if len(files) != int(counts[0].group(1)):
            fail("%s: %d window files for %s windows" % (run, len(files), counts[0].group(1)))
        # Windows whose clipped layout has the same extent and shape count (those
        # that hold only the power grid, for example) cannot be told apart, so
        # each such group counts once and the union is a lower bound.
        mine = {signature(path) for path in files}
        alike = len(files) - len(mine)
        added = len(mine - seen)
        seen |= mine
        figures = report["checks"]["drc"]["figures"]
        print("%s: %d windows, %d not drawn before, %d not told apart, drc_violations %s, stock markers %s" % (
              run, len(files), added, alike, figures["drc_violations"]["value"], figures["drc_stock_markers"]["value"]))
        lower_bound = lower_bound or alike > 0
    print("windows covered: %s%d of %d (%.1f%%)" % ("at least " if lower_bound else "", len(seen), total,
          100.0 * len(seen) / total))


def hold(arguments):
    sizes = {}
    for lef in arguments.lef:
        macro = None
        with open(lef) as source:
            for line in source:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    macro = found.group(1)
                found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if found and macro:
                    sizes[macro] = float(found.group(1)) * float(found.group(2))
    for path in arguments.paths:
        count = 0
        area = 0.0
        inside = False
        with open(path) as source:
            for line in source:
                if line.startswith("COMPONENTS"):
                    inside = True
                    continue
                if line.startswith("END COMPONENTS"):
                    break
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
                if found and found.group(1).startswith("hold"):
                    if found.group(2) not in sizes:
                        fail("no size for %s" % found.group(2))
                    count += 1
                    area += sizes[found.group(2)]
        if not inside:
            fail("no components in %s" % path)
        print("%s: %d hold buffers, %.1f um2" % (path, count, area))


def gating(arguments):
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)$")
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    for path in arguments.paths:
        cells = []
        with open(path) as source:
            text = source.read()
        for statement in text.split(";"):
            lines = statement.strip().splitlines()
            if not lines:
                continue
            found = instance.match(" ".join(line.strip() for line in lines))
            if not found or found.group(1) in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            pins = {name: net.strip() for name, net in connection.findall(found.group(3))}
            cells.append((found.group(1), found.group(2), pins))
        loads = {}
        by_name = {name: pins for master, name, pins in cells}
        for master, name, pins in cells:
            for pin, net in pins.items():
                loads.setdefault(net, []).append((master, name, pin))
        flops = [cell for cell in cells if re.match(r"^(SDF|DFF|ASYNC_DFF)", cell[0])]
        gates = [cell for cell in cells if cell[0].startswith("ICG")]
        if not flops or not gates:
            fail("%s: %d flops and %d clock gates" % (path, len(flops), len(gates)))
        gated = set()
        for master, name, pins in gates:
            pending = [pins["GCLK"]]
            while pending:
                net = pending.pop()
                for load_master, load_name, pin in loads.get(net, []):
                    if re.match(r"^(SDF|DFF|ASYNC_DFF)", load_master) and pin == "CLK":
                        gated.add(load_name)
                    elif re.match(r"^(BUF|INV|HB)", load_master) and pin == "A":
                        output = by_name[load_name].get("Y")
                        if output:
                            pending.append(output)
        print("%s: %d clock gates, %d of %d flops behind one (%.1f%%)" % (path, len(gates), len(gated), len(flops),
              100.0 * len(gated) / len(flops)))


parser = argparse.ArgumentParser(prog="release_figures.py")
parser.add_argument("kind", choices=("runs", "ports", "windows", "hold", "gating"))
parser.add_argument("paths", nargs="+")
parser.add_argument("--lef", action="append", default=[])
arguments = parser.parse_args()
{"runs": summary, "ports": ports, "windows": windows, "hold": hold, "gating": gating}[arguments.kind](arguments)
