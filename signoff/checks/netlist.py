# Gate-level netlist reader

import re

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.)",
                   re.S)


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped:
            yield escaped
        elif word:
            yield word
        elif number:
            yield number
        elif mark:
            yield mark


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise NetlistError(f"{self.path}: expected {expected!r}, found {item!r} at token {self.position}")
        self.position += 1
        return item

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            name = self.take()
            if name != ",":
                module.ports.append(name)
        self.take(")")
        self.take(";")
        while (word := self.take()) != "endmodule":
            if word in ("input", "output", "inout", "wire"):
                bounds = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if bounds:
                        module.ranges[name] = bounds
                    if word != "wire":
                        module.direction[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for target, source in zip(left, right):
                    module.instances.append(("assign", "assign", {"A": [source], "Y": [target]}))
            else:
                module.instances.append(self.instance(module, word))
        return module

    def expression(self, module):
        item = self.peek()
        if item == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        item = self.take()
        if "'" in item:
            match = re.fullmatch(r"(\d*)'[bB]([01xXzZ_]+)", item)
            if not match:
                raise NetlistError(f"{self.path}: constant {item} is not binary")
            value = match.group(2).replace("_", "")
            fill = value[0] if value[0] in "xXzZ" else "0"
            return [f"1'b{bit}" for bit in value.rjust(int(match.group(1) or len(value)), fill)]
        if self.peek() == "[":
            self.take()
            index = self.take()
            if self.peek() == ":":
                raise NetlistError(f"{self.path}: part select of {item} is not read")
            self.take("]")
            return [f"{item}[{index}]"]
        return module.bits(item)

    def instance(self, module, cell):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        return cell, name, pins


def read(path):
    with open(path) as stream:
        return Parser(stream.read(), path).modules()
