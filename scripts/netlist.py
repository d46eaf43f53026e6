"""Reader of the flat structural Verilog that the layout tools write."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []

    def port_bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, bit) for bit in range(msb, lsb + step, step)]


class Tokens:
    def __init__(self, text):
        self.items = TOKEN.findall(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index] if index < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise ValueError("expected %s, found %s near token %d" % (expected, item, self.position))
        self.position += 1
        return item

    def name(self):
        item = self.take()
        name = item[1:] if item.startswith("\\") else item
        if self.peek() == "[" and self.peek(2) == "]":
            self.take("[")
            name += "[%s]" % self.take()
            self.take("]")
        return name

    def skip_to(self, item):
        while self.take() != item:
            pass


def expression(tokens):
    """The bits of a connection, most significant first, with None for a constant or an open end."""
    item = tokens.peek()
    if item == "{":
        tokens.take("{")
        bits = []
        while True:
            bits += expression(tokens)
            if tokens.take() == "}":
                return bits
    if item == ")":
        return [None]
    if re.match(r"\d", item):
        tokens.take()
        return [None]
    return [tokens.name()]


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = Tokens(text)
    modules = {}
    while tokens.peek() is not None:
        if tokens.take() != "module":
            continue
        module = Module(tokens.name())
        modules[module.name] = module
        tokens.skip_to(";")
        while tokens.peek() != "endmodule":
            word = tokens.peek()
            if word is None:
                raise ValueError("module %s has no endmodule" % module.name)
            if word in DECLARATIONS:
                tokens.take()
                width = None
                if tokens.peek() == "[":
                    tokens.take("[")
                    msb = int(tokens.take())
                    tokens.take(":")
                    lsb = int(tokens.take())
                    tokens.take("]")
                    width = (msb, lsb)
                while True:
                    name = tokens.name()
                    if word in ("input", "output", "inout"):
                        module.ports[name] = word
                    if width:
                        module.widths[name] = width
                    if tokens.take() == ";":
                        break
            elif word == "assign":
                tokens.take()
                left = expression(tokens)
                tokens.take("=")
                right = expression(tokens)
                tokens.take(";")
                module.aliases += list(zip(left, right))
            else:
                master = tokens.take()
                instance = tokens.name()
                tokens.take("(")
                pins = {}
                while tokens.peek() == ".":
                    tokens.take(".")
                    pin = tokens.take()
                    tokens.take("(")
                    pins[pin] = expression(tokens)
                    tokens.take(")")
                    if tokens.peek() == ",":
                        tokens.take(",")
                tokens.take(")")
                tokens.take(";")
                module.instances[instance] = (master, pins)
        tokens.take("endmodule")
    return modules


def connectivity(module, modules):
    """Net of every pin bit and the pins on every net, with assigned nets joined."""
    parent = {}

    def find(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in module.aliases:
        if left and right:
            parent[find(left)] = find(right)

    loads = {}
    pin_net = {}
    for instance, (master, pins) in module.instances.items():
        child = modules.get(master)
        for pin, bits in pins.items():
            names = child.port_bits(pin) if child else [pin]
            if child is None and len(bits) > 1:
                names = ["%s[%d]" % (pin, len(bits) - 1 - i) for i in range(len(bits))]
            for name, net in zip(names, bits):
                if net is None:
                    continue
                net = find(net)
                pin_net[(instance, name)] = net
                loads.setdefault(net, []).append((instance, name))
    return find, pin_net, loads
