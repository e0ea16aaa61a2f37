import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


def fail(message):
    print(f"abstract comparison: FAIL: {message}")
    sys.exit(1)


def read_numbers(words, where):
    try:
        values = tuple(Decimal(word) for word in words)
    except InvalidOperation:
        values = ()
    if not values or not all(value.is_finite() for value in values):
        fail(f"{where}: unreadable numbers '{' '.join(words)}'")
    return values


def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(error)

    # one macro, its pins and their shapes
    # Decimal keeps each coordinate exactly as written, so 1888.56 and
    # 1888.560 match but no rounding can hide a move of one database unit.
    macro = None
    state = "top"
    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        where = f"{path}:{number}"
        if not words or state in ("top", "done") and words[0] != "MACRO":
            continue
        if state in ("top", "done"):
            if macro or len(words) != 2:
                fail(f"{where}: expected one MACRO, found '{line.strip()}'")
            macro = {"name": words[1], "size": None, "class": None, "origin": None, "pins": {}}
            state = "macro"
        elif state == "obs":
            state = "macro" if words == ["END"] else "obs"
        elif state == "macro":
            if words[0] == "PIN" and len(words) == 2 and words[1] not in macro["pins"]:
                name = words[1]
                pin = macro["pins"][name] = {"direction": None, "use": "SIGNAL", "shapes": Counter()}
                state = "pin"
            elif words == ["OBS"]:
                state = "obs"
            elif words[0] == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                macro["size"] = read_numbers(words[1:4:2], where)
            elif words[0] == "ORIGIN" and len(words) == 4 and words[3] == ";":
                macro["origin"] = read_numbers(words[1:3], where)
            elif words[0] == "CLASS" and words[-1] == ";":
                macro["class"] = " ".join(words[1:-1])
            elif words[0] in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY") and words[-1] == ";":
                pass
            elif words == ["END", macro["name"]]:
                state = "done"
            else:
                fail(f"{where}: unreadable line in MACRO: '{line.strip()}'")
        elif state == "pin":
            if words[0] in ("DIRECTION", "USE") and len(words) == 3 and words[2] == ";":
                pin[words[0].lower()] = words[1]
            elif (words[0].startswith("ANTENNA") or words[0] == "SHAPE") and words[-1] == ";":
                pass
            elif words == ["PORT"]:
                layer = None
                state = "port"
            elif words == ["END", name] and pin["shapes"]:
                state = "macro"
            elif words == ["END", name]:
                fail(f"{where}: pin {name} has no PORT shape")
            else:
                fail(f"{where}: unreadable line in PIN {name}: '{line.strip()}'")
        elif state == "port":
            if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif layer and words[0] == "RECT" and len(words) == 6 and words[5] == ";":
                pin["shapes"][(layer, "RECT", read_numbers(words[1:5], where))] += 1
            elif layer and words[0] == "POLYGON" and len(words) % 2 == 0 and len(words) >= 8 and words[-1] == ";":
                pin["shapes"][(layer, "POLYGON", read_numbers(words[1:-1], where))] += 1
            elif words == ["END"]:
                state = "pin"
            else:
                fail(f"{where}: unreadable line in PORT of {name}: '{line.strip()}'")
    if macro is None:
        fail(f"{path} has no MACRO")
    if state != "done":
        fail(f"{path} ends inside {state.upper()} of {macro['name']}")
    if macro["size"] is None:
        fail(f"{path}: MACRO {macro['name']} has no SIZE")
    return macro


def show_value(value):
    return " BY ".join(map(str, value)) if isinstance(value, tuple) else value


def show(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(str(value) for value in values)}"


def compare_pins(reference, candidate):
    differences = []
    for name in sorted(reference.keys() | candidate.keys()):
        if name not in candidate:
            differences.append(f"pin {name} missing")
            continue
        if name not in reference:
            differences.append(f"pin {name} extra")
            continue
        old, new = reference[name], candidate[name]
        if old["direction"] != new["direction"]:
            differences.append(f"pin {name}: direction {old['direction']} changed to {new['direction']}")

        # pair the unmatched shapes by place so that a moved shape is one difference
        gone = sorted((old["shapes"] - new["shapes"]).elements(), key=lambda shape: shape[1:])
        came = sorted((new["shapes"] - old["shapes"]).elements(), key=lambda shape: shape[1:])
        for before, after in zip(gone, came):
            change = "changed layer" if before[1:] == after[1:] else "moved or resized"
            differences.append(f"pin {name}: {show(before)} {change} to {show(after)}")
        for shape in gone[len(came):]:
            differences.append(f"pin {name}: shape {show(shape)} missing")
        for shape in came[len(gone):]:
            differences.append(f"pin {name}: shape {show(shape)} extra")
    return differences


def read_outline(path):
    design = units = corners = None
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#")[0].split()
                where = f"{path}:{number}"
                if not words or words[0] not in ("DESIGN", "UNITS", "DIEAREA"):
                    continue
                if words[0] == "DESIGN" and len(words) == 3 and words[2] == ";":
                    design = words[1]
                elif (words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"] and len(words) == 5
                      and words[4] == ";" and re.fullmatch(r"[1-9][0-9]*", words[3])):
                    units = int(words[3])
                elif (words[0] == "DIEAREA" and len(words) == 10 and words[1::4] == ["(", "(", ";"]
                      and words[4:9:4] == [")", ")"]
                      and all(re.fullmatch(r"-?[0-9]+", word) for word in words[2:4] + words[6:8])):
                    corners = [int(word) for word in words[2:4] + words[6:8]]
                else:
                    fail(f"{where}: unreadable line in DEF header: '{line.strip()}'")

                # the header is all that is needed, so a routed DEF is not read to its end
                if design and units and corners:
                    break
    except (OSError, UnicodeDecodeError) as error:
        fail(error)

    for value, statement in ((design, "DESIGN"), (units, "UNITS DISTANCE MICRONS"), (corners, "DIEAREA")):
        if value is None:
            fail(f"{path} has no {statement}")
    width, height = corners[2] - corners[0], corners[3] - corners[1]
    if width <= 0 or height <= 0:
        fail(f"{path}: empty DIEAREA {' '.join(map(str, corners))}")
    return {"design": design, "units": units, "size": (Decimal(width) / units, Decimal(height) / units)}


EDGES = {"west": "south", "east": "south", "south": "west", "north": "west"}


def bounds(shape):
    values = shape[2]
    return min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])


def place_pins(pins, size):
    width, height = size
    places, problems = {}, []
    for name, pin in sorted(pins.items()):
        sides, positions, broken = set(), [], False
        for shape in sorted(pin["shapes"]):
            left, bottom, right, top = bounds(shape)
            touched = [edge for edge, touches in (("west", left == 0), ("east", right == width),
                                                  ("south", bottom == 0), ("north", top == height)) if touches]
            if len(touched) != 1:
                where = f"the {' and '.join(touched)} edges" if touched else f"no edge of {show_value(size)}"
                problems.append(f"pin {name}: {show(shape)} touches {where}")
                broken = True
                continue
            sides.add(touched[0])
            positions.append((bottom + top) / 2 if touched[0] in ("west", "east") else (left + right) / 2)
        if len(sides) > 1:
            problems.append(f"pin {name}: shapes on the {' and '.join(sorted(sides))} edges")
        elif sides and not broken:
            places[name] = (sides.pop(), min(positions))
    return places, problems


def edge_order(places, others, edge):
    staying = [(position, name) for name, (side, position) in places.items()
               if side == edge and others.get(name, ("",))[0] == edge]
    return [name for position, name in sorted(staying)]


def compare_kinds(reference, candidate):
    differences = []
    for name in sorted(reference.keys() | candidate.keys()):
        if name not in candidate:
            differences.append(f"pin {name} missing")
            continue
        if name not in reference:
            differences.append(f"pin {name} extra")
            continue
        old, new = reference[name], candidate[name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                differences.append(f"pin {name}: {field} {old[field]} changed to {new[field]}")
        layers = [" ".join(sorted({shape[0] for shape in pin["shapes"]})) for pin in (old, new)]
        if layers[0] != layers[1]:
            differences.append(f"pin {name}: layer {layers[0]} changed to {layers[1]}")
    return differences


def outside(pins, size):
    width, height = size
    differences = []
    for name, pin in sorted(pins.items()):
        for shape in sorted(pin["shapes"]):
            left, bottom, right, top = bounds(shape)
            if left < 0 or bottom < 0 or right > width or top > height:
                differences.append(f"pin {name}: {show(shape)} lies outside {show_value(size)}")
    return differences


def split_pins(macro, group):
    return {name: pin for name, pin in macro["pins"].items()
            if (pin["use"] in ("POWER", "GROUND")) == (group == "supply")}


def compare_same(reference, candidate):
    differences = []

    # macro
    for field in ("name", "size", "class", "origin"):
        old, new = reference[field], candidate[field]
        if field != "origin" or old or new:
            print(f"abstract comparison: macro {field} {show_value(old)} against {show_value(new)}")
            if old != new:
                differences.append(f"macro {field} {show_value(old)} changed to {show_value(new)}")

    # signal and supply pins
    for group in ("signal", "supply"):
        pins = [split_pins(macro, group) for macro in (reference, candidate)]
        found = compare_pins(*pins)
        if group == "signal":
            counts = [len(side) for side in pins]
        else:
            counts = [", ".join(f"{name} {sum(pin['shapes'].values())} shapes" for name, pin in sorted(side.items()))
                      or "none" for side in pins]
        print(f"abstract comparison: {group} pins {counts[0]} against {counts[1]}, {len(found)} differences")
        differences += found
    return differences


def compare_on_outline(reference, candidate, outline):
    differences = []
    size = outline["size"]
    print(f"abstract comparison: outline {outline['design']}, die {show_value(size)} "
          f"at {outline['units']} units per micron")
    if outline["design"] != reference["name"]:
        differences.append(f"outline design {outline['design']} is not macro {reference['name']}")

    # macro
    for field in ("name", "class", "origin"):
        old, new = reference[field], candidate[field]
        if field != "origin" or old or new:
            print(f"abstract comparison: macro {field} {show_value(old)} against {show_value(new)}")
            if old != new:
                differences.append(f"macro {field} {show_value(old)} changed to {show_value(new)}")
    print(f"abstract comparison: macro size {show_value(size)} of the outline against {show_value(candidate['size'])}")
    if candidate["size"] != size:
        differences.append(f"macro size {show_value(candidate['size'])} is not the outline's {show_value(size)}")

    # signal pins
    old, new = (split_pins(macro, "signal") for macro in (reference, candidate))
    if not old:
        fail("reference has no signal pins")
    found = compare_kinds(old, new)
    old_places, problems = place_pins(old, reference["size"])
    found += [f"reference {problem}" for problem in problems]
    new_places, problems = place_pins(new, candidate["size"])
    found += problems
    for name in sorted(old_places.keys() & new_places.keys()):
        if old_places[name][0] != new_places[name][0]:
            found.append(f"pin {name} moved from the {old_places[name][0]} edge to the {new_places[name][0]} edge")

    # order along each edge, over the pins that stay on it
    for edge, start in EDGES.items():
        orders = [edge_order(places, others, edge) for places, others in ((old_places, new_places),
                                                                          (new_places, old_places))]
        counts = [sum(side == edge for side, position in places.values()) for places in (old_places, new_places)]
        if counts[0] or counts[1]:
            print(f"abstract comparison: {edge} edge {counts[0]} signal pins against {counts[1]}")
        for place, (before, after) in enumerate(zip(*orders)):
            if before != after:
                previous = f" after {orders[0][place - 1]}" if place else ""
                found.append(f"{edge} edge: order differs at place {place + 1} of {len(orders[0])} from the "
                             f"{start}{previous}, reference {before}, candidate {after}")
                break

    found += outside(new, candidate["size"])
    print(f"abstract comparison: signal pins {len(old)} against {len(new)}, {len(found)} differences")
    differences += found

    # supply pins, whose straps follow the outline and are only held inside it
    pins = [split_pins(macro, "supply") for macro in (reference, candidate)]
    if not pins[0]:
        fail("reference has no supply pins")
    found = compare_kinds(*pins) + outside(pins[1], candidate["size"])
    counts = [", ".join(f"{name} {sum(pin['shapes'].values())} shapes" for name, pin in sorted(side.items()))
              or "none" for side in pins]
    print(f"abstract comparison: supply pins {counts[0]} against {counts[1]}, {len(found)} differences")
    return differences + found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--outline", help="final DEF of a derivative on its own outline")
    arguments = parser.parse_args()

    reference = read_abstract(arguments.reference)
    candidate = read_abstract(arguments.candidate)
    if arguments.outline:
        outline = read_outline(arguments.outline)
        print(f"abstract comparison: own outline mode, reference {arguments.reference}, "
              f"candidate {arguments.candidate}, outline {arguments.outline}")
        differences = compare_on_outline(reference, candidate, outline)
    else:
        print(f"abstract comparison: reference {arguments.reference}, candidate {arguments.candidate}")
        differences = compare_same(reference, candidate)

    for difference in differences:
        print(f"abstract comparison:   {difference}")
    if differences:
        fail(f"{len(differences)} differences")
    print("abstract comparison: PASS")


if __name__ == "__main__":
    main()
