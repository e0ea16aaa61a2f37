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
    parser.add_argument("--planned-cells", type=int, default=32000)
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

    components = re.findall(r"^\s*- (\S+) (\S+)(.*?);", section.group(2), re.M | re.S)
    if len(components) != int(section.group(1)):
        fail(f"read {len(components)} of {section.group(1)} components")
    cell_area = macro_area = 0.0
    cells = macros = fill = unplaced = 0
    for name, master, rest in components:
        if master not in masters or masters[master]["size"] is None:
            fail(f"{name} is a {master}, which no LEF gives a size")
        width, height = masters[master]["size"]
        kind = masters[master]["class"] or ""
        if not re.search(r"\+ (PLACED|FIXED|FIRM)", rest):
            unplaced += 1
        if kind.startswith("BLOCK"):
            macros += 1
            macro_area += width * height
        elif kind.startswith("CORE SPACER"):
            fill += 1
        elif kind.startswith("CORE"):
            cells += 1
            cell_area += width * height
        else:
            fail(f"{name} is a {master} of class '{kind}', neither a cell nor a macro")
    if unplaced:
        fail(f"{unplaced} components are not placed")

    utilization = 100.0 * (cell_area + macro_area) / core_area
    utilization_met = utilization <= arguments.target_pct
    cells_met = cells <= arguments.planned_cells
    print(f"placed utilization: layout {arguments.layout}")
    print(f"placed utilization: core {x_high - x_low:.2f} x {y_high - y_low:.2f} um = {core_area:.0f} um2")
    print(f"placed utilization: {cells} cells, {cell_area:.0f} um2; {macros} macros, {macro_area:.0f} um2; {fill} fill left out")
    print(f"placed utilization: {utilization:.1f}% of the core against {arguments.target_pct:.0f}%: "
          f"{'PASS' if utilization_met else 'FAIL'}")
    print(f"placed utilization: {cells} placed cells against the planned {arguments.planned_cells}: "
          f"{'PASS' if cells_met else f'MISS by {cells - arguments.planned_cells} ({cells / arguments.planned_cells:.2f} times)'}")
    sys.exit(0 if utilization_met and cells_met else 1)


if __name__ == "__main__":
    main()
