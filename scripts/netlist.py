"""Structural Verilog as the layout tools write it: modules, ports and cell instances."""

import re

_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\[\d+:\d+\]|[(){},;.:=]|\S")


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []


def _name(token):
    return token[1:] if token.startswith("\\") else token


def _nets(tokens):
    """Net names of one connection: a net, a bit, or a concatenation of them."""
    return [_name(token) for token in tokens if token not in "{},"]


def read(path):
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    module = None
    statement = []
    for token in _TOKEN.findall(text):
        if token == "endmodule":
            module = None
            statement = []
            continue
        statement.append(token)
        if token != ";":
            continue
        words = statement
        statement = []
        if words[0] == "module":
            module = Module(_name(words[1]))
            modules[module.name] = module
            continue
        if module is None or words[0] in ("wire", "assign", "supply0", "supply1", "tri"):
            continue
        if words[0] in ("input", "output", "inout"):
            rest = words[1:-1]
            width = (0, 0)
            if rest and rest[0].startswith("["):
                msb, lsb = rest[0][1:-1].split(":")
                width = (int(msb), int(lsb))
                rest = rest[1:]
            for word in rest:
                if word != ",":
                    module.ports[_name(word)] = (words[0], width)
            continue
        if len(words) < 3 or words[2] != "(":
            continue
        pins = {}
        index = 3
        while index < len(words) - 2:
            if words[index] == "." and words[index + 2] == "(":
                depth = 0
                end = index + 2
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[words[index + 1]] = _nets(words[index + 3:end])
                index = end + 1
            else:
                index += 1
        module.instances.append(Instance(words[0], _name(words[1]), pins))
    return modules


def port_bits(module):
    """Every port bit of a module as (name, bit or None)."""
    for name, (direction, (msb, lsb)) in module.ports.items():
        if msb == lsb == 0 and not isinstance(msb, bool):
            yield name, None, direction
            continue
        step = 1 if lsb >= msb else -1
        for bit in range(msb, lsb + step, step):
            yield name, bit, direction
