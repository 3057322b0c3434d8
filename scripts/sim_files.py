#!/usr/bin/env python3
"""Write the simulator's file list for gate-level netlists, with the kit's cell models where they lie."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

KIT_MODELS = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
MACRO_MODELS = ("model/fakeram_256x64.v", "model/fakeram7_128x64.v", "model/fakeregfile_128x64.v")


def kit_ports(model_folder):
    """Ports and directions of every RVT cell model, by cell name without its flavour."""
    ports = {}
    for name in KIT_MODELS:
        with open(os.path.join(model_folder, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"module\s+(\w+)_R\s*(?:\(([^)]*)\))?\s*;(.*?)endmodule", text, re.S):
            directions = {}
            for kind, names in re.findall(r"\b(input|output)\s+([^;]+);", match.group(3)):
                for port in names.split(","):
                    directions[port.strip()] = kind
            ports[match.group(1)] = [(port.strip(), directions.get(port.strip(), "input"))
                                     for port in (match.group(2) or "").split(",") if port.strip()]
    return ports


# The kit models only the RVT flavour. The LVT and SLVT cells have the same function
# and pins, so each gets a module that wraps its RVT twin.
def flavour_wrappers(path, cells, ports):
    lines = []
    for cell in sorted(cells):
        match = re.match(r"(\w+)_(L|SL)$", cell)
        if not match or match.group(1) not in ports:
            continue
        pins = ports[match.group(1)]
        lines.append("module %s (%s);" % (cell, ", ".join(port for port, _ in pins)))
        for port, direction in pins:
            lines.append("  %s %s;" % (direction, port))
        lines.append("  %s_R inner (%s);" % (match.group(1), ", ".join(".%s(%s)" % (port, port) for port, _ in pins)))
        lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(prog="sim_files.py")
    parser.add_argument("netlists", nargs="+", help="netlists, hardened blocks first")
    parser.add_argument("--work", required=True, help="folder for the list and the wrappers")
    parser.add_argument("--bench", required=True, help="testbench")
    parser.add_argument("--root", default=".", help="the repository, for the macro models")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    model_folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    cells = set()
    for path in arguments.netlists:
        for module in netlist.read(path).values():
            cells |= {instance.cell for instance in module.instances}

    wrappers = os.path.abspath(os.path.join(arguments.work, "flavours.v"))
    flavour_wrappers(wrappers, cells, kit_ports(model_folder))
    files = [os.path.join(model_folder, name) for name in KIT_MODELS] + [wrappers]
    files += [os.path.join(os.path.abspath(arguments.root), name) for name in MACRO_MODELS]
    files += [os.path.abspath(path) for path in arguments.netlists + [arguments.bench]]
    with open(os.path.join(arguments.work, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")


if __name__ == "__main__":
    main()
