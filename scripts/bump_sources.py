#!/usr/bin/env python3
"""Print the supply feed points under the cluster's bumps as TOML lines for [power] of signoff/sequencer_cluster.bumps.toml."""

import argparse
import re

# sign-off reads the drop at each bump as several points on the straps under its pad, not one
POINT_STEP = 4.0


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("width", type=float, help="die width, um")
    parser.add_argument("height", type=float, help="die height, um")
    parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad side, um")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--def", dest="def_file", help="take the straps from this DEF's special nets")
    parser.add_argument("--bumps", help="take the bumps from this table (net, x, y, pad), as the grid stage writes it")
    parser.add_argument("--strap-pitch", type=float, default=10.0, help="pitch of each rail's straps, um")
    parser.add_argument("--strap-offset", type=float, nargs=2, default=[0.0, 5.0], metavar=("VDD", "VSS"))
    return parser.parse_args()


def bump_centres(width, height, pitch, pad, shift):
    centres = []
    y = pitch / 2 + shift
    while y + pad / 2 <= height:
        x = pitch / 2 + shift
        while x + pad / 2 <= width:
            centres.append((x, y))
            x += pitch
        y += pitch
    return centres


def table_bumps(path, net):
    """(x, y, pad) of each bump of a net in the grid stage's table."""
    bumps = []
    with open(path) as table:
        header = table.readline().split()
        for line in table:
            row = dict(zip(header, line.split()))
            if row.get("net") == net:
                bumps.append((float(row["x"]), float(row["y"]), float(row["pad"])))
    return bumps


def modelled_straps(height, pitch, offset, width):
    straps = []
    x = offset
    while x <= width:
        straps.append((x, 0.0, height))
        x += pitch
    return straps


def def_straps(path, net, layer):
    """Vertical strap segments (x, y_low, y_high) of a net on a layer, in um."""
    text = open(path).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    start = re.search(r"^\s*-\s+%s\b" % re.escape(net), section, re.M)
    if not start:
        raise SystemExit("no special net %s in %s" % (net, path))
    body = section[start.end():section.index(";", start.end())]
    straps = []
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+\d+[^(]*\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\*|-?\d+)\s+(\*|-?\d+)", body):
        name, x1, y1, x2, y2 = match.groups()
        if name != layer:
            continue
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        if x1 != x2:
            continue
        low, high = sorted((int(y1), int(y2)))
        straps.append((int(x1) / scale, low / scale, high / scale))
    return straps


def points_under(centre, pad, straps):
    x, y = centre
    half = pad / 2
    points = []
    for strap_x, low, high in straps:
        if abs(strap_x - x) > half:
            continue
        offset = -half + POINT_STEP / 2
        while offset < half:
            if low <= y + offset <= high:
                points.append((strap_x, y + offset))
            offset += POINT_STEP
    return points


def main():
    arguments = parse_arguments()
    rails = (("VDD", 0.0), ("VSS", arguments.pitch / 2))
    for index, (net, shift) in enumerate(rails):
        if arguments.def_file:
            straps = def_straps(arguments.def_file, net, arguments.layer)
        else:
            straps = modelled_straps(arguments.height, arguments.strap_pitch, arguments.strap_offset[index], arguments.width)
        if arguments.bumps:
            bumps = table_bumps(arguments.bumps, net)
        else:
            bumps = [(x, y, arguments.pad) for x, y in
                     bump_centres(arguments.width, arguments.height, arguments.pitch, arguments.pad, shift)]
        lines = []
        for x, y, pad in bumps:
            centre = (x, y)
            points = points_under(centre, pad, straps)
            if not points:
                raise SystemExit("no %s strap under the bump at %.1f %.1f" % (net, centre[0], centre[1]))
            lines += ['  ["%s", %.3f, %.3f],' % (arguments.layer, px, py) for px, py in points]
        print("sources.%s = [" % net)
        print("\n".join(lines))
        print("]")


if __name__ == "__main__":
    main()
