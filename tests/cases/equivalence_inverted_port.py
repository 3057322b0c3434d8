#!/usr/bin/env python3
"""Copy a netlist with the buffer that drives one output port turned into an inverter."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(prog="equivalence_inverted_port.py")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--port", default="out_valid")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    driver = re.compile(r"^(\s*)(BUF\w+)(\s+\S+\s*\((?:(?!\);).)*?\.Y\(" + re.escape(arguments.port) + r"\)\);)",
                        re.S | re.M)
    text, count = driver.subn(lambda found: found.group(1) + arguments.inverter + found.group(3), text, count=1)
    if count != 1:
        sys.exit("no buffer drives " + arguments.port)
    open(arguments.copy, "w").write(text)
    print("the buffer on %s is now %s" % (arguments.port, arguments.inverter))


if __name__ == "__main__":
    main()
