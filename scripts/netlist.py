"""Structural reader for the flow's gate-level Verilog netlists."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        """Bit names of a declared net or port, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def plain(token):
    return token[1:] if token.startswith("\\") else token


class Parser:
    def __init__(self, text):
        self.items = tokens(text)
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        token = self.items[self.position]
        if expected is not None and token != expected:
            raise ValueError("expected %s, found %s near token %d" % (expected, token, self.position))
        self.position += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def expression(self, module):
        """Connected bits, most significant first; None stands for an open or constant bit."""
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        self.take()
        if re.match(r"\d+'", token):
            width = int(token.split("'")[0])
            return [None] * width
        name = plain(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, high)]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(plain(self.take()))
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(plain(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                span = None
                if self.peek() == "[":
                    self.take()
                    high = int(self.take())
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    span = (high, low)
                while True:
                    name = plain(self.take())
                    if span:
                        module.ranges[name] = span
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.aliases += list(zip(target, source))
            else:
                instance = Instance(token, None)
                if self.peek() == "#":
                    self.take()
                    depth = 0
                    while True:
                        item = self.take()
                        depth += item == "("
                        depth -= item == ")"
                        if depth == 0:
                            break
                instance.name = plain(self.take())
                self.take("(")
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = plain(self.take())
                    self.take("(")
                    instance.pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append(instance)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found


def read(path):
    with open(path) as handle:
        return Parser(handle.read()).modules()
