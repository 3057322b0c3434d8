import argparse
import json
import re
import sys
from collections import Counter

BUFFER_MASTERS = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
FLOP_MASTERS = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
CLOCK_GATE_MASTERS = re.compile(r"^ICG")
KIT_MASTERS = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KIT_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
NET_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE",
                "SHIELDNET", "VPIN", "SUBNET", "XTALK", "PATTERN", "ESTCAP", "ORIGINAL", "FREQUENCY", "FIXEDBUMP"}
SECTIONS = ("COMPONENTS", "PINS", "NETS")
PORT = "PIN"
REGISTER_START = ("register", "")
RANKED_REGISTERS = 8

SCAN_LINK = "scan link"
INPUT_PORT = "input port"
REGISTER = "register to register"
OUTPUT_PORT = "output port"
OTHER = "logic, SRAM pin or scan enable"
CLASSES = [SCAN_LINK, INPUT_PORT, REGISTER, OUTPUT_PORT, OTHER]


class DefError(Exception):
    pass


class Design:
    def __init__(self):
        self.name = None
        self.masters = {}
        self.directions = {}
        self.net_names = []
        self.nets = []


def read_def(path):
    design = Design()
    declared = {}
    section = None
    statement = None
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise DefError(error.strerror)

    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue

            # section bounds
            if section is None:
                words = text.split()
                if words[0] == "DESIGN" and len(words) > 1:
                    design.name = words[1]
                elif words[0] in SECTIONS:
                    if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                        raise DefError("line %d: bad section header: %s" % (number, text[:80]))
                    if words[0] in declared:
                        raise DefError("line %d: second %s section" % (number, words[0]))
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] in SECTIONS:
                    raise DefError("line %d: END %s without its section" % (number, words[1]))
                continue
            if text == "END " + section:
                if statement is not None:
                    raise DefError("line %d: %s ends inside a statement" % (number, section))
                section = None
                continue

            if section == "COMPONENTS":
                statement = read_component(design, statement, text, number)
            elif section == "PINS":
                statement = read_pin(design, statement, text, number)
            else:
                statement = read_net(design, statement, text, number)

    if section is not None:
        raise DefError("%s section has no END" % section)
    found = {"COMPONENTS": len(design.masters), "PINS": len(design.directions), "NETS": len(design.nets)}
    for section in SECTIONS:
        if section not in declared:
            raise DefError("no %s section" % section)
        if found[section] != declared[section]:
            raise DefError("%s declares %d entries but holds %d" % (section, declared[section], found[section]))
    if not design.masters:
        raise DefError("no components")
    return design


def read_component(design, statement, text, number):
    words = text.split()
    if statement is None:
        if words[0] != "-" or len(words) < 3 or words[2] in ("+", ";"):
            raise DefError("line %d: not a component: %s" % (number, text[:80]))
        if words[1] in design.masters:
            raise DefError("line %d: component %s placed twice" % (number, words[1]))
        design.masters[words[1]] = words[2]
        statement = words[1]
        rest = words[3:]
    elif words[0] == "+":
        rest = words
    else:
        raise DefError("line %d: not a component property: %s" % (number, text[:80]))
    if rest and rest[0] not in ("+", ";"):
        raise DefError("line %d: not understood in COMPONENTS: %s" % (number, text[:80]))
    return None if words[-1] == ";" else statement


def read_pin(design, statement, text, number):
    words = text.split()
    if statement is None:
        if words[0] != "-" or len(words) < 2:
            raise DefError("line %d: not a pin: %s" % (number, text[:80]))
        statement = words[1]
        design.directions[statement] = None
    elif words[0] != "+":
        raise DefError("line %d: not a pin property: %s" % (number, text[:80]))
    for index, word in enumerate(words[:-1]):
        if word == "DIRECTION":
            design.directions[statement] = words[index + 1]
    return None if words[-1] == ";" else statement


def read_net(design, statement, text, number):
    # the statement is the list of connections while they last, then "routing"
    words = text.split()
    index = 0
    if words[0] == "-":
        if statement is not None or len(words) < 2:
            raise DefError("line %d: net starts inside another: %s" % (number, text[:80]))
        statement = []
        design.net_names.append(words[1])
        design.nets.append(statement)
        index = 2
    elif statement is None:
        raise DefError("line %d: not a net: %s" % (number, text[:80]))
    elif words[0] == "NEW" and statement == "routing":
        return None if words[-1] == ";" else statement
    elif words[0] not in ("+", "(", ";"):
        raise DefError("line %d: not understood in NETS: %s" % (number, text[:80]))

    while index < len(words):
        word = words[index]
        if word == ";":
            if index != len(words) - 1:
                raise DefError("line %d: text after the end of a net: %s" % (number, text[:80]))
            return None
        if word == "+":
            if index + 1 == len(words) or words[index + 1] not in NET_KEYWORDS:
                raise DefError("line %d: unknown net property: %s" % (number, text[:80]))
            return None if words[-1] == ";" else "routing"
        if statement == "routing" or word != "(":
            raise DefError("line %d: not a connection: %s" % (number, text[:80]))
        end = index + 3
        if end + 1 < len(words) and words[end] == "+" and words[end + 1] == "SYNTHESIZED":
            end += 2
        if end >= len(words) or words[end] != ")":
            raise DefError("line %d: broken connection: %s" % (number, text[:80]))
        statement.append((words[index + 1], words[index + 2]))
        index = end + 1
    return statement


def plain(name):
    return name.replace("\\", "")


def bus(port):
    return re.sub(r"\[\d+\]$", "", plain(port))


def register_name(instance):
    # synthesis appends the flop type ($_DFF_P_ and the like) to the register name
    return re.sub(r"\[\d+\]", "", re.sub(r"\$.*$", "", plain(instance)))


class Netlist:
    def __init__(self, design):
        self.design = design
        self.masters = design.masters
        self.nets = design.nets
        self.net_of = {}
        self.pins_of = {}
        for net, connections in enumerate(self.nets):
            for instance, pin in connections:
                if instance != PORT:
                    if instance not in self.masters:
                        raise DefError("net %s reaches %s, which is not a component"
                                       % (design.net_names[net], instance))
                    self.pins_of.setdefault(instance, []).append(pin)
                elif pin not in design.directions:
                    raise DefError("net %s reaches port %s, which is not in PINS" % (design.net_names[net], pin))
                self.net_of[(instance, pin)] = net
        self.drivers = {}
        self.starts = {}

    def is_kit(self, instance):
        return KIT_MASTERS.search(self.masters[instance]) is not None

    def is_buffer(self, instance):
        return instance != PORT and BUFFER_MASTERS.match(self.masters[instance]) is not None

    def is_flop(self, instance):
        return instance != PORT and FLOP_MASTERS.match(self.masters[instance]) is not None

    def pin_net(self, instance, pin):
        net = self.net_of.get((instance, pin))
        if net is None:
            raise DefError("%s/%s is not connected" % (plain(instance), pin))
        return net

    def driver(self, net):
        if net in self.drivers:
            return self.drivers[net]
        connections = self.nets[net]
        drivers = [(instance, pin) for instance, pin in connections
                   if (self.design.directions[pin] == "INPUT" if instance == PORT
                       else self.is_kit(instance) and pin in KIT_OUTPUTS)]
        if not drivers:
            # macro pin directions are not in the DEF, so a lone macro pin drives
            drivers = [connection for connection in connections
                       if connection[0] != PORT and not self.is_kit(connection[0])]
        if len(drivers) != 1:
            raise DefError("net %s has %d drivers" % (plain(self.design.net_names[net]), len(drivers)))
        self.drivers[net] = drivers[0]
        return drivers[0]

    def start_points(self, net):
        # launch points of the fan-in cone: registers, macro outputs and input ports
        waiting = [net]
        open_nets = set()
        while waiting:
            current = waiting[-1]
            if current in self.starts:
                waiting.pop()
                continue
            instance, pin = self.driver(current)
            if instance == PORT:
                self.starts[current] = frozenset([("port", bus(pin))])
            elif self.is_flop(instance) or not self.is_kit(instance):
                self.starts[current] = frozenset([REGISTER_START])
            else:
                inputs = [self.net_of[(instance, name)] for name in self.pins_of[instance] if name not in KIT_OUTPUTS]
                pending = [source for source in inputs if source not in self.starts]
                if pending and current not in open_nets:
                    if open_nets.intersection(pending):
                        raise DefError("combinational loop through %s" % plain(instance))
                    open_nets.add(current)
                    waiting.extend(pending)
                    continue
                if pending:
                    raise DefError("combinational loop through %s" % plain(instance))
                open_nets.discard(current)
                self.starts[current] = frozenset().union(*[self.starts[source] for source in inputs])
            waiting.pop()
        return self.starts[net]

    def endpoints(self, instance):
        found = []
        seen = set()
        waiting = [instance]
        while waiting:
            buffer = waiting.pop()
            if buffer in seen:
                raise DefError("buffer loop through %s" % plain(buffer))
            seen.add(buffer)
            for connection in self.nets[self.pin_net(buffer, "Y")]:
                if connection == (buffer, "Y"):
                    continue
                if self.is_buffer(connection[0]) and connection[1] == "A":
                    waiting.append(connection[0])
                else:
                    found.append(connection)
        if not found:
            raise DefError("hold buffer %s drives nothing" % plain(instance))
        return found

    def classify(self, endpoint, starts):
        instance, pin = endpoint
        ports = sorted(name for kind, name in starts if kind == "port")
        if instance == PORT:
            return OUTPUT_PORT, bus(pin)
        if self.is_flop(instance) and pin == "SI":
            return SCAN_LINK, "from a register" if REGISTER_START in starts else "from " + "+".join(ports)
        if self.is_flop(instance) and pin == "D":
            if REGISTER_START in starts:
                return REGISTER, register_name(instance)
            if ports:
                return INPUT_PORT, "+".join(ports)
            return OTHER, "register data from a constant"
        if self.is_flop(instance):
            return OTHER, "scan enable" if pin == "SE" else "register pin " + pin
        if not self.is_kit(instance):
            return OTHER, "%s pin" % self.masters[instance]
        if CLOCK_GATE_MASTERS.match(self.masters[instance]):
            return OTHER, "clock gate " + pin
        return OTHER, "logic gate"


def count(netlist):
    holds = sorted(name for name in netlist.masters if name.startswith("hold"))
    tally = {name: Counter() for name in CLASSES}
    fanout = 0
    for hold in holds:
        if not netlist.is_buffer(hold):
            raise DefError("hold buffer %s has master %s, which is not a known buffer"
                           % (plain(hold), netlist.masters[hold]))

        starts = netlist.start_points(netlist.pin_net(hold, "A"))
        ends = netlist.endpoints(hold)

        # several endpoints: the class that comes first in the table
        choices = sorted((CLASSES.index(name), label) for name, label in
                         (netlist.classify(end, starts) for end in ends))
        if len(ends) > 1:
            fanout += 1
        tally[CLASSES[choices[0][0]]][choices[0][1]] += 1
    return len(holds), tally, fanout


def write_table(design, total, tally, fanout):
    print("hold buffers of %s: %d" % (design, total))
    print()
    print("%-36s %7s" % ("class", "count"))
    for name in CLASSES:
        print("%-36s %7d" % (name, sum(tally[name].values())))
        ranked = tally[name].most_common()
        if name == REGISTER and len(ranked) > RANKED_REGISTERS + 1:
            rest = ranked[RANKED_REGISTERS:]
            ranked = ranked[:RANKED_REGISTERS]
            label = "%d other registers, at most %d each" % (len(rest), rest[0][1])
            ranked.append((label, sum(number for _, number in rest)))
        for label, number in ranked:
            print("  %-34s %7d" % (label, number))
    print("%-36s %7d" % ("total", total))
    print()
    print("A register's D input counts as register to register when its fan-in cone holds a register")
    print("or macro output, and as input port when the cone holds input ports only.")
    print("%d hold buffers sit on chains with more than one endpoint. Each counts once, under the" % fanout)
    print("first class in the table that one of its endpoints reaches.")


def main():
    parser = argparse.ArgumentParser(prog="hold_buffers.py")
    parser.add_argument("def_file")
    parser.add_argument("--json", action="store_true")
    arguments = parser.parse_args()

    try:
        design = read_def(arguments.def_file)
        total, tally, fanout = count(Netlist(design))
    except DefError as error:
        print("hold_buffers.py: %s: %s" % (arguments.def_file, error), file=sys.stderr)
        sys.exit(1)

    if arguments.json:
        classes = {name: {"count": sum(tally[name].values()), "breakdown": dict(tally[name].most_common())}
                   for name in CLASSES}
        json.dump({"design": design.name, "total": total, "fanout": fanout, "classes": classes}, sys.stdout, indent=2)
        print()
    else:
        write_table(design.name, total, tally, fanout)


if __name__ == "__main__":
    main()
