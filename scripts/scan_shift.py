#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write the inputs of the shift simulation."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
# cells that a chain may pass through, with their input, output and inversion
THROUGH = (
    (re.compile(r"^(BUF|HB)"), "A", "Y", 0),
    (re.compile(r"^INV"), "A", "Y", 1),
    (re.compile(r"^DLL"), "D", "Q", 0),
)


class Chains:
    """Connections of one module that a chain can use."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = {}
        self.outputs = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for index, net in enumerate(bits):
                    if net is None:
                        continue
                    name = self.pin_bit(instance, pin, len(bits), index)
                    self.loads.setdefault(net, []).append((instance, name))
        for target, source in module.aliases:
            if target is not None and source is not None:
                self.outputs.setdefault(source, []).append(target)
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in module.bits(port):
                    self.outputs.setdefault(bit, []).append(bit)

    def pin_bit(self, instance, pin, width, index):
        if width == 1 and instance.cell not in self.blocks:
            return pin
        block = self.blocks.get(instance.cell)
        if block is not None:
            return block.module.bits(pin)[index]
        return "%s[%d]" % (pin, width - 1 - index)

    def next_links(self, net):
        """Every way a chain can continue from a net: (kind, object, inversions)."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in self.outputs.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions))
            for instance, pin in self.loads.get(current, []):
                if SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, inversions))
                    continue
                if instance.cell in self.blocks and pin.startswith("scan_in["):
                    found.append(("block", (instance, pin), inversions))
                    continue
                for pattern, input_pin, output_pin, inverts in THROUGH:
                    if pattern.match(instance.cell) and pin == input_pin:
                        output = instance.pins.get(output_pin, [None])[0]
                        if output is not None:
                            pending.append((output, inversions + inverts))
        return found

    def trace(self, index):
        """(scan flops, inversions, fault or None) from scan_in[index] to scan_out[index]."""
        net = "scan_in[%d]" % index
        flops = 0
        inversions = 0
        blocks = []
        visited = set()
        while True:
            links = self.next_links(net)
            if len(links) != 1:
                where = "after %d flops" % flops
                return flops, inversions, blocks, "%d ways on from %s %s" % (len(links), net, where)
            kind, target, extra = links[0]
            inversions += extra
            if kind == "port":
                if target != "scan_out[%d]" % index:
                    return flops, inversions, blocks, "ends at %s" % target
                return flops, inversions, blocks, None
            if kind == "flop":
                if target.name in visited:
                    return flops, inversions, blocks, "loops at %s" % target.name
                visited.add(target.name)
                flops += 1
                inversions += 1
                net = target.pins.get("QN", [None])[0]
            else:
                instance, pin = target
                link = int(re.search(r"\[(\d+)\]", pin).group(1))
                block = self.blocks[instance.cell]
                length, block_inversions = block.lengths[link]
                if length < 0:
                    return flops, inversions, blocks, "passes the broken chain %d of %s" % (link, instance.name)
                flops += length
                inversions += block_inversions
                blocks.append("%s chain %d" % (instance.name, link))
                bits = instance.pins.get("scan_out", [])
                position = block.module.bits("scan_out").index("scan_out[%d]" % link)
                net = bits[position] if position < len(bits) else None
            if net is None:
                return flops, inversions, blocks, "chain output open after %d flops" % flops


def chain_count(module):
    high, low = module.ranges.get("scan_in", (0, 0))
    return abs(high - low) + 1


def scan_flops(module):
    """Scan flops that must be on a chain: every working one, and a spare that a change has put to use."""
    read = set()
    for instance in module.instances:
        for pin, bits in instance.pins.items():
            if pin not in ("QN", "Q", "Y"):
                read.update(net for net in bits if net is not None)
    used = lambda instance: any(net in read for net in instance.pins.get("QN", []) if net is not None)
    return [instance for instance in module.instances
            if SCAN_FLOP.match(instance.cell) and (not instance.name.startswith("spare_") or used(instance))]


def trace_level(module, blocks):
    chains = Chains(module, blocks)
    return chains, [chains.trace(index) for index in range(chain_count(module))]


def parse_arguments():
    parser = argparse.ArgumentParser(prog="scan_shift.py")
    parser.add_argument("netlist", help="netlist of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block it instantiates")
    parser.add_argument("--work", required=True, help="folder for the expected figures")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)

    # engine chains first, then the level that places them
    blocks = {}
    for path in arguments.block:
        modules = netlist.read(path)
        for module in modules.values():
            chains, results = trace_level(module, {})
            chains.lengths = []
            for flops, inversions, _, fault in results:
                if fault:
                    print("block %s: chain %d %s" % (module.name, len(chains.lengths), fault))
                chains.lengths.append((flops if not fault else -1, inversions))
            chains.flops = len(scan_flops(module))
            blocks[module.name] = chains
    modules = netlist.read(arguments.netlist)
    top = [module for name, module in modules.items() if name not in blocks][-1]

    total = len(scan_flops(top))
    for instance in top.instances:
        if instance.cell in blocks:
            total += blocks[instance.cell].flops
    lengths = []
    inversions = []
    for index, (flops, inverted, passed, fault) in enumerate(trace_level(top, blocks)[1]):
        if fault:
            print("chain %d: structure %s" % (index, fault))
            lengths.append(-1)
        else:
            print("chain %d: %d flops, %d inversions%s" % (index, flops, inverted,
                                                          ", through " + ", ".join(passed) if passed else ""))
            lengths.append(flops)
        inversions.append(inverted % 2)
    print("%d scan flops at this level and below, %d on traced chains" % (total, sum(v for v in lengths if v > 0)))

    # expected figures for the bench
    known = [length for length in lengths if length >= 0]
    cycles = 2 * (max(known) if known else total // max(1, len(lengths))) + 64
    with open(os.path.join(arguments.work, "scan_expected.svh"), "w") as handle:
        handle.write("localparam int CHAINS = %d;\n" % len(lengths))
        handle.write("localparam int CYCLES = %d;\n" % cycles)
        handle.write("localparam int SCAN_FLOPS = %d;\n" % total)
        handle.write("localparam int EXPECTED_LENGTH [CHAINS] = '{%s};\n" % ", ".join(str(v) for v in lengths))
        handle.write("localparam bit EXPECTED_INVERSION [CHAINS] = '{%s};\n" % ", ".join(str(v) for v in inversions))

    with open(os.path.join(arguments.work, "scan_defines.f"), "w") as handle:
        handle.write("+incdir+%s\n" % os.path.abspath(arguments.work))
        handle.write("+define+SCAN_TOP=%s\n" % top.name)
        if "hclk" in top.directions:
            handle.write("+define+SCAN_HCLK\n")


if __name__ == "__main__":
    main()
