import argparse
import collections
import re
import sys


def fail(message):
    print(f"changed layers: FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(error)


def section(text, name, path):
    found = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not found:
        fail(f"{path} has no {name} section")
    return found.group(2)


# via layers from the technology LEF and the DEF's own via list
def lef_vias(paths):
    vias = {}
    for path in paths:
        text = read(path)
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S | re.I):
            vias[name] = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M | re.I)))
    return vias


def def_vias(text, path):
    vias = {}
    found = re.search(r"^\s*VIAS\s+(\d+)\s*;(.*?)^\s*END\s+VIAS", text, re.M | re.S)
    if not found:
        return vias
    for entry in found.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"^-\s+(\S+)", entry)
        if not name:
            fail(f"{path}: unread via '{entry[:60]}'")
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if layers:
            vias[name.group(1)] = sorted(layers.groups())
        else:
            vias[name.group(1)] = sorted(set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", entry)))
    return vias


POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+(-?\d+))?\s*\)")
WIRE_START = re.compile(r"^(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)|NEW|\+\s*SHIELD\s+\S+)\s+(\S+)(.*)$", re.S)


# shapes of one wiring statement: wires as layer and end points, vias as name and place
def wiring_shapes(statement, special, vias, where):
    found = WIRE_START.match(statement)
    if not found:
        fail(f"{where}: unread wiring '{statement[:60]}'")
    layer, rest = found.groups()
    shapes = []
    width = ""
    if special:
        parts = rest.split(None, 1)
        if not parts:
            fail(f"{where}: wiring without a width")
        width = parts[0]
        rest = parts[1] if len(parts) > 1 else ""
        shape = re.search(r"\+\s*SHAPE\s+(\S+)", rest)
        width += " " + (shape.group(1) if shape else "")
        rest = re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", " ", rest)
    else:
        taper = re.search(r"TAPERRULE\s+(\S+)", rest)
        width = taper.group(1) if taper else ("TAPER" if "TAPER" in rest else "")
        rest = re.sub(r"TAPERRULE\s+\S+|\bTAPER\b|\bMASK\s+\d+", " ", rest)
    x = y = None
    previous = None
    position = 0
    tokens = re.findall(r"\([^)]*\)|\S+", rest)
    while position < len(tokens):
        token = tokens[position]
        if token.startswith("("):
            point = POINT.fullmatch(token)
            if not point:
                fail(f"{where}: unread point {token}")
            x = x if point.group(1) == "*" else int(point.group(1))
            y = y if point.group(2) == "*" else int(point.group(2))
            here = (x, y, point.group(3) or "")
            if previous is not None:
                shapes.append((layer, "wire", width, min(previous, here), max(previous, here)))
            previous = here
        elif token == "RECT":
            box = tokens[position + 1] if position + 1 < len(tokens) else ""
            shapes.append((layer, "rect", box.replace(" ", ""), x, y))
            position += 1
        elif token == "VIRTUAL":
            previous = None
        elif token == "DO":
            shapes[-1] = shapes[-1] + tuple(tokens[position:position + 6])
            position += 5
        elif x is not None and token in vias:
            for via_layer in vias[token]:
                shapes.append((via_layer, "via", token, x, y))
            previous = None if special else previous
        else:
            fail(f"{where}: unread token '{token}'")
        position += 1
    return shapes


def net_shapes(text, name, vias, path):
    shapes = collections.Counter()
    special = name == "SPECIALNETS"
    for entry in section(text, name, path).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        found = re.match(r"^-\s+(\S+)", entry)
        if not found:
            fail(f"{path}: unread net '{entry[:60]}'")
        net = found.group(1)
        parts = re.split(r"(?=\+\s*(?:ROUTED|FIXED|COVER|SHIELD|NOSHIELD)\b)|(?=\bNEW\s)", entry)
        for part in parts[1:]:
            part = part.strip()
            part = re.split(r"\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|ORIGINAL|PATTERN|ESTCAP|"
                            r"FIXEDBUMP|FREQUENCY|VOLTAGE|SHIELDNET|SUBNET)\b", part)[0].strip()
            for shape in wiring_shapes(part, special, vias, f"{path} net {net}"):
                shapes[shape] += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description="Lists the routing layers on which two layouts differ.")
    parser.add_argument("--base", required=True, help="DEF before the change")
    parser.add_argument("--changed", required=True, help="DEF after the change")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the via definitions")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    arguments = parser.parse_args()

    tech_vias = lef_vias(arguments.lef)
    layouts = {}
    for key, path in (("base", arguments.base), ("changed", arguments.changed)):
        text = read(path)
        vias = dict(tech_vias)
        vias.update(def_vias(text, path))
        shapes = net_shapes(text, "NETS", vias, path) + net_shapes(text, "SPECIALNETS", vias, path)
        if not shapes:
            fail(f"{path} has no wiring")
        layouts[key] = shapes

    by_layer = collections.defaultdict(lambda: [0, 0, 0])
    for key, sign in (("base", 0), ("changed", 1)):
        for shape, count in layouts[key].items():
            by_layer[shape[0]][2] += count if key == "changed" else 0
    removed = layouts["base"] - layouts["changed"]
    added = layouts["changed"] - layouts["base"]
    for shape, count in removed.items():
        by_layer[shape[0]][0] += count
    for shape, count in added.items():
        by_layer[shape[0]][1] += count

    changed = []
    for layer in sorted(by_layer):
        gone, new, total = by_layer[layer]
        state = "changed" if gone or new else "unchanged"
        if gone or new:
            changed.append(layer)
        print(f"changed layers: {layer:10} {total:8d} shapes, {gone:6d} removed, {new:6d} added: {state}")
    for layer in arguments.held:
        if layer not in by_layer:
            fail(f"held layer {layer} has no shapes in either layout")
    broken = [layer for layer in arguments.held if layer in changed]
    print(f"changed layers: {', '.join(changed) if changed else 'none'}")
    if broken:
        print(f"changed layers: FAIL: held layers changed: {', '.join(broken)}")
        sys.exit(1)
    print(f"changed layers: held layers unchanged: {', '.join(arguments.held) if arguments.held else 'none named'}: PASS")


if __name__ == "__main__":
    main()
