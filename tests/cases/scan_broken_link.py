#!/usr/bin/env python3
"""Copy a netlist with one scan link broken: a flop in the middle of a chain gets its scan input tied low."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist  # noqa: E402
from scan_shift import Chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(prog="scan_broken_link.py")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=400, help="flops from the chain's input")
    arguments = parser.parse_args()

    module = list(netlist.read(arguments.netlist).values())[-1]
    chains = Chains(module, {})
    net = "scan_in[%d]" % arguments.chain
    flop = None
    for _ in range(arguments.position):
        kind, flop, _ = chains.next_links(net)[0]
        net = flop.pins["QN"][0]

    # the instance's own scan input, whatever its net is called
    with open(arguments.netlist) as handle:
        text = handle.read()
    start = text.index(" %s " % ("\\" + flop.name if not re.match(r"^\w+$", flop.name) else flop.name))
    end = text.index(";", start)
    cell = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    with open(arguments.copy, "w") as handle:
        handle.write(text[:start] + cell + text[end:])
    print("%s: %s/SI tied low, flop %d of chain %d" % (arguments.copy, flop.name, arguments.position,
                                                     arguments.chain))


if __name__ == "__main__":
    main()
