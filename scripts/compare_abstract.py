import argparse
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    arguments = parser.parse_args()

    reference = read_abstract(arguments.reference)
    candidate = read_abstract(arguments.candidate)
    print(f"abstract comparison: reference {arguments.reference}, candidate {arguments.candidate}")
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
        pins = [{name: pin for name, pin in macro["pins"].items()
                 if (pin["use"] in ("POWER", "GROUND")) == (group == "supply")} for macro in (reference, candidate)]
        found = compare_pins(*pins)
        if group == "signal":
            counts = [len(side) for side in pins]
        else:
            counts = [", ".join(f"{name} {sum(pin['shapes'].values())} shapes" for name, pin in sorted(side.items()))
                      or "none" for side in pins]
        print(f"abstract comparison: {group} pins {counts[0]} against {counts[1]}, {len(found)} differences")
        differences += found

    for difference in differences:
        print(f"abstract comparison:   {difference}")
    if differences:
        fail(f"{len(differences)} differences")
    print("abstract comparison: PASS")


if __name__ == "__main__":
    main()
