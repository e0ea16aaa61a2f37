import argparse
import fnmatch
import re
import sys

PLACEMENT = re.compile(r"^\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(N|S|E|W|FN|FS|FE|FW)$")
OTHER = re.compile(r"^\+\s*(SOURCE|WEIGHT|HALO|REGION|EEQMASTER|PROPERTY|ROUTEHALO|GENERATE|MASKSHIFT)\b")


def fail(message):
    print(f"eco changes: FAIL: {message}")
    sys.exit(1)


def components(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(error)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path} has no units or no COMPONENTS section")
    result = {}
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        found = re.match(r"^-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not found:
            fail(f"{path}: unread component '{entry[:80]}'")
        name, master, rest = found.groups()
        place = None
        for part in re.split(r"(?=\+)", rest.strip()):
            part = " ".join(part.split())
            if not part:
                continue
            placed = PLACEMENT.match(part)
            if placed:
                place = (placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4))
            elif part != "+ UNPLACED" and not OTHER.match(part):
                fail(f"{path}: unread part '{part[:60]}' of {name}")
        if name in result:
            fail(f"{path}: {name} is placed twice")
        result[name] = (master, place)
    if len(result) != int(section.group(1)):
        fail(f"{path} declares {section.group(1)} components and holds {len(result)}")
    return int(units.group(1)), result


def main():
    parser = argparse.ArgumentParser(description="Counts the instances that a layout change adds, moves, "
                                                 "resizes and removes.")
    parser.add_argument("--base", required=True, help="DEF of the layout before the change")
    parser.add_argument("--changed", required=True, help="DEF of the layout after the change")
    parser.add_argument("--leave-out", nargs="+", default=[], metavar="MASTER",
                        help="masters that are not counted, such as fill and tap cells (patterns)")
    parser.add_argument("--limit", type=int, default=300)
    parser.add_argument("--list", help="file for the names of the counted instances")
    parser.add_argument("--renamed", nargs="+", default=[], metavar="OLD=NEW",
                        help="instances that only took a new name")
    arguments = parser.parse_args()

    base_units, base = components(arguments.base)
    changed_units, changed = components(arguments.changed)
    if base_units != changed_units:
        fail(f"the layouts have {base_units} and {changed_units} units a micron")

    def counted(cells):
        kept = {name: item for name, item in cells.items()
                if not any(fnmatch.fnmatchcase(item[0], pattern) for pattern in arguments.leave_out)}
        return kept, len(cells) - len(kept)

    for pair in arguments.renamed:
        old, _, new = pair.partition("=")
        if old not in base or new not in changed or new in base:
            fail(f"rename {pair} does not match the layouts")
        base[new] = base.pop(old)
        print(f"eco changes: {old} renamed {new}")

    base, base_left = counted(base)
    changed, changed_left = counted(changed)
    unplaced = [name for name, (_, place) in list(base.items()) + list(changed.items()) if place is None]
    if unplaced:
        fail(f"{len(unplaced)} instances are not placed, such as {unplaced[0]}")

    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))
    kept = set(base) & set(changed)
    moved = sorted(name for name in kept if base[name][1][1:] != changed[name][1][1:])
    resized = sorted(name for name in kept if base[name][0] != changed[name][0])
    total = len(added) + len(moved) + len(removed) + len(set(resized) - set(moved))

    if arguments.list:
        with open(arguments.list, "w") as file:
            for kind, names in (("added", added), ("moved", moved), ("resized", resized), ("removed", removed)):
                file.writelines(f"{kind} {name}\n" for name in names)

    left_out = ", ".join(arguments.leave_out) if arguments.leave_out else "nothing"
    print(f"eco changes: base {arguments.base}, {len(base)} instances; changed {arguments.changed}, "
          f"{len(changed)} instances")
    print(f"eco changes: left out: {left_out} ({base_left} instances in the base, {changed_left} after the change)")
    print(f"eco changes: {len(added)} added, {len(moved)} moved (place or orientation), {len(resized)} resized, "
          f"{len(removed)} removed")
    for kind, names in (("added", added), ("moved", moved), ("resized", resized), ("removed", removed)):
        if names:
            print(f"eco changes: {kind}, such as {', '.join(names[:3])}")
    verdict = "PASS" if total <= arguments.limit else "FAIL"
    print(f"eco changes: {total} instances changed against the limit of {arguments.limit}: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
