import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")


class NetlistError(Exception):
    pass


class Netlist:

    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.pins_on_net = {}
        self.parse(open(path).read())

    def parse(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = []
        for escaped, word, number, mark in TOKEN.findall(text):
            if escaped:
                self.tokens.append(("name", escaped))
            elif word:
                self.tokens.append(("name", word))
            elif number:
                self.tokens.append(("number", number))
            else:
                self.tokens.append(("mark", mark))
        self.position = 0
        self.expect("name", "module")
        self.take()
        self.skip_to(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "assign":
                raise NetlistError(f"{self.path}: assign statements are not read")
            elif kind == "name":
                self.instance(value)
            else:
                raise NetlistError(f"{self.path}: unexpected '{value}' at token {self.position}")
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None:
                    self.pins_on_net.setdefault(net, []).append((name, pin))

    def take(self):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: the file ends inside the module")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def expect(self, kind, value=None):
        token = self.take()
        if token[0] != kind or (value is not None and token[1] != value):
            raise NetlistError(f"{self.path}: expected {value or kind}, found '{token[1]}' at token {self.position}")
        return token[1]

    def skip_to(self, mark):
        while self.take()[1] != mark:
            pass

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take()
            high = int(self.expect("number"))
            self.expect("mark", ":")
            low = int(self.expect("number"))
            self.expect("mark", "]")
            bits = list(range(high, low - 1, -1) if high >= low else range(high, low + 1))
        while True:
            name = self.expect("name")
            if bits is not None:
                self.vectors[name] = bits
            if kind != "wire":
                for key in ([f"{name}[{bit}]" for bit in bits] if bits is not None else [name]):
                    self.ports[key] = kind
            if self.take()[1] == ";":
                break

    def expression(self):
        kind, value = self.take()
        if value == "{":
            keys = []
            while True:
                keys.extend(self.expression())
                if self.take()[1] == "}":
                    return keys
        if kind == "number":
            width = int(value.split("'")[0]) if "'" in value else 1
            return [None] * width
        if kind != "name":
            raise NetlistError(f"{self.path}: unexpected '{value}' in a connection at token {self.position}")
        if self.peek() == "[":
            self.take()
            bit = self.expect("number")
            self.expect("mark", "]")
            return [f"{value}[{bit}]"]
        if value in self.vectors:
            return [f"{value}[{bit}]" for bit in self.vectors[value]]
        return [value]

    def instance(self, cell):
        name = self.expect("name")
        self.expect("mark", "(")
        pins = {}
        while self.peek() != ")":
            self.expect("mark", ".")
            pin = self.expect("name")
            self.expect("mark", "(")
            keys = self.expression() if self.peek() != ")" else []
            self.expect("mark", ")")
            if len(keys) == 1:
                pins[pin] = keys[0]
            else:
                for offset, key in enumerate(keys):
                    pins[f"{pin}[{len(keys) - 1 - offset}]"] = key
            if self.peek() == ",":
                self.take()
        self.take()
        self.expect("mark", ";")
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} appears twice")
        self.instances[name] = (cell, pins)


def pin_directions(liberty_paths):
    directions = {}
    for path in liberty_paths:
        cell = None
        pin = None
        for line in open(path):
            found = re.match(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                pin = None
                continue
            found = re.match(r"^\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
            if found and cell:
                pin = found.group(2)
                continue
            found = DIRECTION.match(line)
            if found and cell and pin:
                directions.setdefault(cell, {})[pin] = found.group(1)
                pin = None
    return directions


def is_output(directions, cell, pin):
    pins = directions.get(cell)
    if pins is None:
        raise NetlistError(f"no Liberty view of cell {cell}")
    base = pin.split("[")[0]
    direction = pins.get(pin, pins.get(base))
    if direction is None:
        raise NetlistError(f"cell {cell} has no pin {pin} in its Liberty view")
    return direction == "output"
