import argparse
import os
import re
import sys

HOLD = "hold_case"


def sections(lines):
    bounds = {}
    for index, line in enumerate(lines):
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS") and words[-1] == ";":
            bounds[words[0]] = [index, None]
        elif len(words) == 2 and words[0] == "END" and words[1] in bounds:
            bounds[words[1]][1] = index
    for name in ("COMPONENTS", "NETS"):
        if name not in bounds or bounds[name][1] is None:
            sys.exit("the DEF has no whole %s section" % name)
    return bounds


def nets(lines, bounds):
    # first and last line of each net, placed or routed
    found = []
    first = None
    for index in range(bounds["NETS"][0] + 1, bounds["NETS"][1]):
        if lines[index].lstrip().startswith("- "):
            first = index
        if first is not None and lines[index].rstrip().endswith(";"):
            found.append((first, index))
            first = None
    return found


def count_one_more(lines, index):
    words = lines[index].split()
    lines[index] = "%s %d ;\n" % (words[0], int(words[1]) + 1)


def with_hold(lines, master):
    bounds = sections(lines)
    lines = list(lines)
    masters = {}
    for line in lines[bounds["COMPONENTS"][0] + 1:bounds["COMPONENTS"][1]]:
        words = line.split()
        if words and words[0] == "-":
            masters[words[1]] = words[2]

    # a scan link from a flop QN to the next SI, both on the net's first line
    for first, last in nets(lines, bounds):
        driver = re.search(r"\( (\S+) QN \)", lines[first])
        sink = re.search(r"\( (\S+) SI \)", lines[first])
        if driver and sink and masters.get(driver.group(1), "").startswith("SDFH"):
            break
    else:
        sys.exit("the DEF has no net from a scan flop QN to an SI")

    lines[first] = lines[first].replace(sink.group(0), "( %s A )" % HOLD)
    lines.insert(last + 1, "    - %s_net ( %s Y ) %s + USE SIGNAL ;\n" % (HOLD, HOLD, sink.group(0)))
    lines.insert(bounds["COMPONENTS"][1], "    - %s %s + SOURCE TIMING ;\n" % (HOLD, master))
    bounds = sections(lines)
    count_one_more(lines, bounds["COMPONENTS"][0])
    count_one_more(lines, bounds["NETS"][0])
    return lines, sink.group(1)


def main():
    parser = argparse.ArgumentParser(prog="hold_buffers_bad_def.py")
    parser.add_argument("def_file")
    parser.add_argument("folder")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)

    with open(arguments.def_file) as handle:
        original = handle.readlines()
    good, flop = with_hold(original, "BUFx2_ASAP7_75t_R")
    bounds = sections(good)
    statements = [net for net in nets(good, bounds) if HOLD not in good[net[0]]]
    if len(statements) < 300:
        sys.exit("the DEF has too few nets")
    copies = {}

    # name: text, exit status, pattern its output must hold
    start, end = bounds["COMPONENTS"]
    holds = sum(1 for line in good[start:end] if re.match(r"\s*- hold", line))
    if holds == 1:
        copies["hold_good"] = (good, 0, r"^scan link +1$")
    else:
        copies["hold_good"] = (good, 0, "^hold buffers of [^ ]+: %d$" % holds)

    middle = statements[len(statements) // 2][0]
    copies["hold_truncated_nets"] = (good[:middle], 1, "NETS section has no END")

    first, last = statements[100]
    copies["hold_dropped_net"] = (good[:first] + good[last + 1:], 1, "NETS declares [0-9]+ entries but holds [0-9]+")

    cut = list(good)
    first = next(first for first, _ in statements[200:] if " ) (" in good[first])
    cut[first] = cut[first][:cut[first].rindex(" ) (") + 4] + "\n"
    copies["hold_cut_line"] = (cut, 1, "broken connection")

    copies["hold_inverter_master"] = (with_hold(original, "INVx1_ASAP7_75t_R")[0], 1,
                                      "hold buffer %s has master INVx1_ASAP7_75t_R, which is not a known buffer" % HOLD)

    start, end = bounds["COMPONENTS"]
    copies["hold_no_components"] = (good[:start] + good[end + 1:], 1, "no COMPONENTS section")
    copies["hold_zero_components"] = (good[:start] + ["COMPONENTS 0 ;\n"] + good[end:], 1, "no components")

    start, end = bounds["NETS"]
    copies["hold_no_nets"] = (good[:start] + good[end + 1:], 1, "no NETS section")

    with open(os.path.join(arguments.folder, "cases.txt"), "w") as listing:
        for name, (lines, status, pattern) in copies.items():
            with open(os.path.join(arguments.folder, name + ".def"), "w") as handle:
                handle.writelines(lines)
            listing.write("%s %d %s\n" % (name, status, pattern))
    print("%s: %d copies of %s, the hold buffer %s before %s/SI" % (arguments.folder, len(copies),
                                                                   arguments.def_file, HOLD, flop))


if __name__ == "__main__":
    main()
