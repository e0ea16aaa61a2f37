import argparse
import collections
import hashlib
import re
import sys

import numpy as np

BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_\d+|dlyb_\d+)$")
SCAN_MAP = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
SKIPPED_PORTS = re.compile(r"^scan_(in|out|en)\b")
WORDS = 1024
MARGIN = 16


class Library:
    def __init__(self, paths):
        self.directions = {}
        self.functions = {}
        for path in paths:
            cell = None
            pin = None
            for line in open(path):
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    self.directions[cell] = {}
                    self.functions[cell] = {}
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    self.directions[cell][pin] = match.group(1)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    self.functions[cell][pin] = match.group(1)

    def is_output(self, cell, pin):
        return self.directions[cell].get(re.sub(r"\[\d+\]$", "", pin)) == "output"


def plain(name):
    # the database's form: an escaped name keeps its brackets as \[ and \]
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


def connection_list(text):
    # (pin, expression) of each .PIN(expression), escaped names kept whole
    result = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return result
        match = re.match(r"\.(\w+)\s*\(", text[start:])
        if not match:
            position = start + 1
            continue
        index = start + match.end()
        depth = 1
        begin = index
        while depth:
            character = text[index]
            if character == "\\":
                while not text[index].isspace():
                    index += 1
            elif character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
            index += 1
        result.append((match.group(1), text[begin:index - 1]))
        position = index


def tokens(expression):
    names = []
    index = 0
    while index < len(expression):
        character = expression[index]
        if character.isspace() or character in "{},":
            index += 1
        elif character == "\\":
            end = index
            while end < len(expression) and not expression[end].isspace():
                end += 1
            names.append(plain(expression[index:end]))
            index = end
        else:
            end = index
            while end < len(expression) and not expression[end].isspace() and expression[end] not in "{},":
                end += 1
            names.append(expression[index:end])
            index = end
    return names


def is_sequential(cell_type):
    return cell_type.startswith("RM_") or re.match(r"sg13g2_(s?dfr|dll|slgcp|lgcp|sdfbbp)", cell_type) is not None


class Netlist:
    def __init__(self, path, library):
        text = re.sub(r"//.*", "", open(path).read())
        self.library = library
        self.inputs = set()
        self.outputs = set()
        for kind, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
            for name in names.split(","):
                name = plain(name)
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        self.cells = {}
        body = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
        for cell_type, name, connections in body.findall(text):
            if cell_type in ("module", "input", "output", "wire"):
                continue
            if cell_type not in library.directions:
                raise SystemExit(f"cone_patch: no Liberty view of {cell_type}")
            pins = {}
            for pin, expression in connection_list(connections):
                nets = tokens(expression)
                if expression.lstrip().startswith("{"):
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = net
                elif nets:
                    pins[pin] = nets[0]
            self.cells[plain(name)] = (cell_type, pins)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if library.is_output(cell_type, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def inputs_of(self, name):
        cell_type, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if not self.library.is_output(cell_type, pin)}

    def outputs_of(self, name):
        cell_type, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if self.library.is_output(cell_type, pin)}

    def is_buffer(self, name):
        return BUFFER.match(self.cells[name][0]) is not None

    def root(self, net):
        # the net behind any chain of buffers, and the buffer input on it that leads here
        first = None
        while net in self.driver and self.is_buffer(self.driver[net][0]):
            name = self.driver[net][0]
            first = (name, "A")
            net = self.cells[name][1]["A"]
        return net, first

    def order(self):
        # combinational cells, each after the cells that drive its inputs
        result = []
        state = {}
        for start, (cell_type, _) in self.cells.items():
            if is_sequential(cell_type) or state.get(start):
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    result.append(name)
                    continue
                if state.get(name):
                    continue
                state[name] = True
                stack.append((name, True))
                for net in self.inputs_of(name).values():
                    source = self.driver.get(net)
                    if source and not state.get(source[0]) and not is_sequential(self.cells[source[0]][0]):
                        stack.append((source[0], False))
        return result


# Half the words lean each source its own way: mostly 0, mostly 1 or even.
# In the other half each word's kind is shared by every source, so that
# many sources lean the same way together and wide conditions, such as an
# 18-bit sum at zero, occur; every source still draws its own bits.
HALF = WORDS // 2
SHARED_KINDS = np.random.default_rng(1).integers(0, 5, size=WORDS - HALF)


def random_word(key):
    # the same patterns for the same source in both netlists
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = np.random.default_rng(seed)

    def draw():
        return np.frombuffer(generator.bytes(8 * WORDS), dtype=np.uint64).copy()

    even = draw()
    sparse = draw() & draw() & draw()
    dense = draw() | draw() | draw()
    rare = sparse & draw() & draw() & draw()
    common = dense | draw() | draw() | draw()
    kinds = np.concatenate([generator.integers(1, 4, size=HALF), SHARED_KINDS])
    value = even
    for kind, words in ((0, rare), (1, sparse), (3, dense), (4, common)):
        value[kinds == kind] = words[kinds == kind]
    return value


def python_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, expression, "eval")


def simulate(netlist, library):
    values = {}
    for port in netlist.inputs:
        values[port] = random_word(f"port {port}")
    for name, (cell_type, pins) in netlist.cells.items():
        if is_sequential(cell_type):
            for pin, net in netlist.outputs_of(name).items():
                values[net] = random_word(f"register {name} {pin}")
    compiled = {}
    ones = ~np.zeros(WORDS, dtype=np.uint64)
    for name in netlist.order():
        cell_type, _ = netlist.cells[name]
        scope = {pin: values.get(net, np.zeros(WORDS, dtype=np.uint64)) for pin, net in netlist.inputs_of(name).items()}
        for pin, net in netlist.outputs_of(name).items():
            expression = library.functions[cell_type].get(pin)
            if expression is None:
                values[net] = random_word(f"open {name} {pin}")
                continue
            if expression in ("0", "1"):
                values[net] = ones.copy() if expression == "1" else np.zeros(WORDS, dtype=np.uint64)
                continue
            key = (cell_type, pin)
            if key not in compiled:
                compiled[key] = python_function(expression)
            values[net] = eval(compiled[key], {}, scope)
    return values


def popcount(value):
    return int(np.unpackbits(value.view(np.uint8)).sum())


def main():
    parser = argparse.ArgumentParser(description="Finds the cells of a new netlist that a routed netlist lacks.")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--patch", required=True, help="JSON patch for the layout")
    parser.add_argument("--expect-none", action="store_true",
                        help="fail unless the new netlist has no new register and no changed endpoint")
    arguments = parser.parse_args()

    library = Library(arguments.liberty)
    base = Netlist(arguments.base, library)
    new = Netlist(arguments.new, library)
    base_values = simulate(base, library)
    new_values = simulate(new, library)
    total = WORDS * 64

    # routed nets by the function that random patterns give them; nets that almost
    # never or almost always change are too easily confused and are not taken.
    # A match rests on these patterns alone: the equivalence check of the
    # layout's netlist against the RTL is what proves the patch.
    known = {}
    for net, value in base_values.items():
        root = base.root(net)[0]
        if root != net and root in base_values:
            continue
        count = popcount(value)
        if MARGIN <= count <= total - MARGIN:
            known.setdefault(value.tobytes(), net)

    def base_net(net):
        value = new_values.get(net)
        if value is None:
            return None, False
        count = popcount(value)
        if not MARGIN <= count <= total - MARGIN:
            return None, False
        if value.tobytes() in known:
            return known[value.tobytes()], False
        if (~value).tobytes() in known:
            return known[(~value).tobytes()], True
        return None, False

    # endpoints whose function differs from the routed one, or that read a new register
    new_registers = [name for name, (cell_type, _) in sorted(new.cells.items())
                     if is_sequential(cell_type) and name not in base.cells]
    reached = set()
    work = [net for name in new_registers for net in new.outputs_of(name).values()]
    while work:
        net = work.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, _ in new.loads.get(net, []):
            if not is_sequential(new.cells[name][0]):
                work += list(new.outputs_of(name).values())

    def differs(net, root):
        return net in reached or not np.array_equal(new_values.get(net), base_values.get(root))

    changed = []
    for name, (cell_type, pins) in sorted(new.cells.items()):
        if not is_sequential(cell_type) or name in new_registers:
            continue
        for pin, net in new.inputs_of(name).items():
            if pin == "CLK" or pin not in base.cells[name][1]:
                continue
            root, first = base.root(base.cells[name][1][pin])
            if differs(net, root):
                changed.append({"net": net, "root": root, "at": list(first or (name, pin)), "what": f"{name} {pin}"})
    for port in sorted(new.outputs):
        if SKIPPED_PORTS.match(port):
            continue
        root, first = base.root(port)
        if differs(port, root):
            changed.append({"net": port, "root": root, "at": list(first) if first else None, "what": f"port {port}"})

    if arguments.expect_none:
        for name in new_registers:
            print(f"cone_patch: new register {name}")
        for item in changed:
            print(f"cone_patch: changed {item['what']}")
        print(f"cone_patch: {len(new_registers)} new registers, {len(changed)} changed endpoints")
        sys.exit(1 if new_registers or changed else 0)

    # the cone of each changed endpoint and new register, down to nets the layout has
    cells = {}
    inverters = {}

    def source(net):
        while net in new.driver and new.is_buffer(new.driver[net][0]):
            net = new.cells[new.driver[net][0]][1]["A"]
        if net in new.inputs:
            return {"net": net}
        driver = new.driver.get(net)
        if driver and driver[0] in new_registers:
            return {"register": driver[0], "pin": driver[1]}
        if driver and new.cells[driver[0]][0] in ("sg13g2_tielo", "sg13g2_tiehi"):
            return {"constant": 1 if new.cells[driver[0]][0] == "sg13g2_tiehi" else 0}
        found, inverted = (None, False) if net in reached else base_net(net)
        if found is not None and not inverted:
            return {"net": found}
        if found is not None:
            if found not in inverters:
                inverters[found] = f"inverted {found}"
                cells[inverters[found]] = {"type": "sg13g2_inv_1", "inputs": {"A": {"net": found}},
                                           "outputs": {"Y": inverters[found]}}
            return {"new_net": inverters[found]}
        if driver is None:
            raise SystemExit(f"cone_patch: {net} of the new netlist has no driver")
        name = driver[0]
        if name not in cells:
            cells[name] = None
            cell_type = new.cells[name][0]
            cells[name] = {"type": cell_type,
                           "inputs": {pin: source(input_net) for pin, input_net in new.inputs_of(name).items()},
                           "outputs": new.outputs_of(name)}
        return {"new_net": net}

    # gates that source() would add for a net, with no side effect
    def needs(net, found_gates):
        while net in new.driver and new.is_buffer(new.driver[net][0]):
            net = new.cells[new.driver[net][0]][1]["A"]
        driver = new.driver.get(net)
        if net in new.inputs or driver is None or driver[0] in new_registers:
            return
        if new.cells[driver[0]][0] in ("sg13g2_tielo", "sg13g2_tiehi"):
            return
        found, inverted = (None, False) if net in reached else base_net(net)
        if found is not None:
            if inverted and f"inverted {found}" not in cells:
                found_gates.add(f"inverted {found}")
            return
        if driver[0] in cells or driver[0] in found_gates:
            return
        found_gates.add(driver[0])
        for input_net in new.inputs_of(driver[0]).values():
            needs(input_net, found_gates)

    def fan_in(net):
        nets = []
        work = [net]
        while work and len(nets) < 400:
            current = work.pop()
            if current in nets or current not in new_values:
                continue
            nets.append(current)
            driver = new.driver.get(current)
            if driver and not is_sequential(new.cells[driver[0]][0]):
                work += list(new.inputs_of(driver[0]).values())
        return nets

    # an endpoint whose new function differs from the old one only where some net
    # of its cone is 1 (or 0) takes one gate after its old driver, if the cone of
    # that condition and of the value it then takes is smaller than its own cone
    def gated(item):
        value = new_values[item["net"]]
        old = base_values.get(item["root"])
        if old is None:
            return None
        differ = value ^ old
        if popcount(differ) < MARGIN:
            return None
        own = set()
        needs(item["net"], own)
        best = None
        candidates = fan_in(item["net"])[1:]
        for condition in candidates:
            level = new_values[condition]
            for polarity in (1, 0):
                select = level if polarity else ~level
                if (differ & ~select).any() or not MARGIN <= popcount(select) <= total - MARGIN:
                    continue
                target = value & select
                choice = None
                if not target.any():
                    choice = ("constant", 0, set())
                elif np.array_equal(target, select):
                    choice = ("constant", 1, set())
                else:
                    for other in candidates:
                        if other != condition and np.array_equal(new_values[other] & select, target):
                            other_needs = set()
                            needs(other, other_needs)
                            if choice is None or len(other_needs) < len(choice[2]):
                                choice = ("net", other, other_needs)
                if choice is None:
                    continue
                condition_needs = set()
                needs(condition, condition_needs)
                cost = len(condition_needs | choice[2]) + 1
                if best is None or cost < best[0]:
                    best = (cost, condition, polarity, choice)
        if best is None or best[0] >= len(own):
            return None
        return best

    patched = {}

    def patch_endpoint(item):
        key = (item["net"], item["root"])
        if key in patched:
            return patched[key]
        best = gated(item)
        if best is None:
            patched[key] = source(item["net"])
            return patched[key]
        _, condition, polarity, (kind, value, _) = best
        old = {"net": item["root"]}
        select = source(condition)
        output = f"gated {item['what']}"
        if kind == "constant" and value == 0:
            cell = ("sg13g2_nor2b_1", {"A": select, "B_N": old}) if polarity else ("sg13g2_and2_1", {"A": select, "B": old})
        elif kind == "constant":
            cell = ("sg13g2_or2_1", {"A": select, "B": old}) if polarity else ("sg13g2_nand2b_1", {"A_N": old, "B": select})
        else:
            other = source(value)
            cell = ("sg13g2_mux2_1", {"A0": old, "A1": other, "S": select}) if polarity else \
                ("sg13g2_mux2_1", {"A0": other, "A1": old, "S": select})
        pin = "Y" if cell[0] in ("sg13g2_nor2b_1", "sg13g2_nand2b_1") else "X"
        cells[output] = {"type": cell[0], "inputs": cell[1], "outputs": {pin: output}}
        print(f"cone_patch: {item['what']} gated by {condition} at {polarity}, {best[0]} gates")
        patched[key] = {"new_net": output}
        return patched[key]

    registers = []
    for name in new_registers:
        cell_type, pins = new.cells[name]
        clock = new.root(pins["CLK"])[0]
        if clock not in new.inputs:
            raise SystemExit(f"cone_patch: new register {name} is clocked from {clock}, not from a clock port")
        registers.append({"name": name, "type": SCAN_MAP.get(cell_type, cell_type), "clock": clock,
                          "inputs": {pin: source(net) for pin, net in new.inputs_of(name).items() if pin != "CLK"},
                          "outputs": new.outputs_of(name)})
    endpoints = [{"at": item["at"], "what": item["what"], "source": patch_endpoint(item)} for item in changed]

    # routed gates left without loads; nets that the new gates read keep theirs
    leaving = {tuple(item["at"]) for item in changed if item["at"]}
    loads = {net: [load for load in items if load not in leaving] for net, items in base.loads.items()}
    read = [item for cell in cells.values() for item in cell["inputs"].values()]
    read += [item for register in registers for item in register["inputs"].values()]
    read += [item["source"] for item in endpoints]
    for item in read:
        if "net" in item:
            loads.setdefault(item["net"], []).append(("patch", "input"))
    removed = set()
    work = [base.cells[inst][1][pin] for inst, pin in leaving]
    while work:
        net = work.pop()
        if net not in base.driver or net in base.outputs or loads.get(net):
            continue
        name = base.driver[net][0]
        # unused spare cells stay for later metal changes
        if name in removed or is_sequential(base.cells[name][0]) or name.startswith("spare_"):
            continue
        if any(loads.get(output) or output in base.outputs for output in base.outputs_of(name).values()):
            continue
        removed.add(name)
        for pin, input_net in base.inputs_of(name).items():
            loads[input_net] = [load for load in loads.get(input_net, []) if load != (name, pin)]
            work.append(input_net)

    # names in the layout: registers keep theirs, gates and nets take new ones
    renamed = {}

    def new_name(net):
        if net not in renamed:
            renamed[net] = f"eco_net_{len(renamed)}"
        return renamed[net]

    def reference(item):
        if "net" in item:
            return ["net", item["net"]]
        if "new_net" in item:
            return ["new", new_name(item["new_net"])]
        if "register" in item:
            outputs = new.outputs_of(item["register"])
            return ["new", outputs[item["pin"]]]
        return ["constant", str(item["constant"])]

    lines = []
    lines.append("set eco_registers " + tcl([
        [register["name"], register["type"], register["clock"],
         [[pin, reference(item)] for pin, item in sorted(register["inputs"].items())],
         [[pin, net] for pin, net in sorted(register["outputs"].items())]]
        for register in registers]))
    lines.append("set eco_cells " + tcl([
        [f"eco_{index}", cell["type"],
         [[pin, reference(item)] for pin, item in sorted(cell["inputs"].items())],
         [[pin, new_name(net)] for pin, net in sorted(cell["outputs"].items())]]
        for index, cell in enumerate(cells.values())]))
    lines.append("set eco_endpoints " + tcl([
        [item["at"][0] if item["at"] else "", item["at"][1] if item["at"] else "", reference(item["source"]), item["what"]]
        for item in endpoints]))
    lines.append("set eco_removed " + tcl(sorted(removed)))
    with open(arguments.patch, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"cone_patch: {len(registers)} new registers, {len(endpoints)} changed endpoints, "
          f"{len(cells)} gates to add, {len(removed)} routed gates left without loads")
    for item in endpoints:
        print(f"cone_patch: changed {item['what']}")


def tcl(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.search(r"[{}]", text) or text.endswith("\\") or text == "":
        return "{" + text + "}" if text == "" else re.sub(r"([{}\\\[\]$\s;\"])", r"\\\1", text)
    return "{" + text + "}"


if __name__ == "__main__":
    main()
