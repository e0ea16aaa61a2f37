import argparse
import re
import sys


def fail(message):
    print(f"placed utilization: FAIL: {message}")
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = None
        kind = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                name, kind = words[1], words[0]
                if kind == "MACRO":
                    masters[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"] and kind == "MACRO":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["size"] = size
                else:
                    sites[name] = size
            elif name and words[:2] == ["END", name]:
                name = None
    return masters, sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target-pct", type=float, default=52.0)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--ceiling-pct", type=float)
    arguments = parser.parse_args()

    try:
        masters, sites = read_lefs(arguments.lef)
        text = open(arguments.layout).read()
    except OSError as error:
        fail(error)

    # rows and components
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not units or not section or not rows or not re.search(r"^END DESIGN", text, re.M):
        fail(f"{arguments.layout} lacks its units, components, rows or end")
    scale = int(units.group(1))
    x_low = y_low = float("inf")
    x_high = y_high = float("-inf")
    for site, x, y, columns, lines, step_x, step_y in rows:
        if site not in sites:
            fail(f"row site {site} is in no LEF")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        x_low, y_low = min(x_low, x), min(y_low, y)
        x_high = max(x_high, x + (int(columns) - 1) * int(step_x) / scale + width)
        y_high = max(y_high, y + (int(lines) - 1) * int(step_y) / scale + height)
    core_area = (x_high - x_low) * (y_high - y_low)

    # cells by LEF class
    # tap, end cap, tie and antenna cells hold their sites wherever the
    # flow put them, so they count with the logic. The kit files its decap
    # cells under SPACER beside the fill, and both only take up the gaps
    # that the rest leave, so neither counts.
    components = []
    for statement in section.group(2).split(";")[:-1]:
        component = re.fullmatch(r"\s*- (\S+) (\S+)(.*)", statement, re.S)
        if not component:
            fail(f"unparsed component line '{statement.strip()[:80]}'")
        components.append(component.groups())
    if section.group(2).split(";")[-1].strip():
        fail("the components end without a semicolon")
    if len(components) != int(section.group(1)):
        fail(f"read {len(components)} of {section.group(1)} components")
    groups = {"logic": [0, 0.0], "tap and end cap": [0, 0.0], "antenna": [0, 0.0],
              "macro": [0, 0.0], "fill and decap": [0, 0.0]}
    unplaced = 0
    for name, master, rest in components:
        if master not in masters or masters[master]["size"] is None:
            fail(f"{name} is a {master}, which no LEF gives a size")
        width, height = masters[master]["size"]
        kind = masters[master]["class"] or ""
        if not re.search(r"\+ (PLACED|FIXED|FIRM) ", rest):
            unplaced += 1
        if kind.startswith("BLOCK"):
            group = "macro"
        elif kind.startswith("CORE SPACER"):
            group = "fill and decap"
        elif kind.startswith(("CORE WELLTAP", "ENDCAP")):
            group = "tap and end cap"
        elif kind.startswith("CORE ANTENNACELL"):
            group = "antenna"
        elif kind.startswith("CORE"):
            group = "logic"
        else:
            fail(f"{name} is a {master} of class '{kind}', neither a cell nor a macro")
        groups[group][0] += 1
        groups[group][1] += width * height
    if unplaced:
        fail(f"{unplaced} components are not placed")

    counted = [group for group in groups if group != "fill and decap"]
    used_area = sum(groups[group][1] for group in counted)
    cells = sum(groups[group][0] for group in counted if group != "macro")
    utilization = 100.0 * used_area / core_area
    met = abs(utilization - arguments.target_pct) <= arguments.tolerance_pct
    print(f"placed utilization: layout {arguments.layout}")
    print(f"placed utilization: core {x_high - x_low:.2f} x {y_high - y_low:.2f} um = {core_area:.0f} um2")
    for group, (count, area) in groups.items():
        state = "counted" if group in counted else "left out"
        print(f"placed utilization: {group:16} {count:7d} {area:10.0f} um2  {state}")
    print(f"placed utilization: {cells} standard cells and {groups['macro'][0]} macros, {used_area:.0f} um2")
    print(f"placed utilization: {utilization:.2f}% of the core against "
          f"{arguments.target_pct:g} +- {arguments.tolerance_pct:g}%: {'PASS' if met else 'FAIL'}")

    # a grade leaves room for a later ECO below a ceiling of its own
    if arguments.ceiling_pct is not None:
        below = round(utilization, 2) <= arguments.ceiling_pct
        print(f"placed utilization: {utilization:.2f}% against the ceiling of {arguments.ceiling_pct:g}%, "
              f"{used_area - arguments.ceiling_pct * core_area / 100:+.0f} um2: {'PASS' if below else 'FAIL'}")
        met = met and below
    sys.exit(0 if met else 1)


if __name__ == "__main__":
    main()
