"""Reader for flat gate-level Verilog as the synthesis and layout tools write it."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def join_net(parts):
    """One connection as a net name; escaped names keep their backslash."""
    return "".join(parts)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = {}

    def drivers(self, outputs):
        """Map each net to (instance, pin) for the given cell output pins."""
        driven = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()):
                    driven[net] = (name, pin)
        return driven


def read(path):
    modules = {}
    items = tokens(open(path).read())
    index = 0
    module = None
    while index < len(items):
        word = items[index]
        if word == "module":
            module = Module(items[index + 1])
            modules[module.name] = module
            index = items.index(";", index) + 1
        elif word == "endmodule":
            module = None
            index += 1
        elif module is None:
            index += 1
        elif word in ("input", "output", "inout", "wire"):
            end = items.index(";", index)
            statement = items[index + 1:end]
            width = None
            if statement and statement[0] == "[":
                close = statement.index("]")
                msb, lsb = int(statement[1]), int(statement[3])
                width = (msb, lsb)
                statement = statement[close + 1:]
            if word != "wire":
                for name in statement:
                    if name != ",":
                        module.ports[name] = (word, width)
            index = end + 1
        elif word == "assign":
            end = items.index(";", index)
            statement = items[index + 1:end]
            equal = statement.index("=")
            module.aliases[join_net(statement[:equal])] = join_net(statement[equal + 1:])
            index = end + 1
        else:
            cell, name = word, items[index + 1]
            index += 2
            if items[index] == "#":
                depth = 0
                while True:
                    if items[index] == "(":
                        depth += 1
                    elif items[index] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    index += 1
                name = items[index + 1]
                index += 2
            end = items.index(";", index)
            pins = {}
            cursor = index + 1
            while cursor < end:
                if items[cursor] == ".":
                    pin = items[cursor + 1]
                    depth, start = 0, cursor + 2
                    cursor = start
                    while True:
                        if items[cursor] == "(":
                            depth += 1
                        elif items[cursor] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        cursor += 1
                    pins[pin] = join_net(items[start + 1:cursor])
                cursor += 1
            module.instances[name] = (cell, pins)
            index = end + 1
    return modules
