#!/usr/bin/env python3
import argparse
import bisect
import json
import re
import sys
from pathlib import Path

import klayout.db as db

METAL1 = (8, 0)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\b(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def fail(message):
    print(f"decap sites: FAIL: {message}")
    sys.exit(1)


def read_def(path, masters):
    units = None
    rows = set()
    placed = []
    row_height = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(error)
    in_components = False
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["ROW"]:
            rows.add(int(words[4]))
        elif words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components and line.lstrip().startswith("-"):
            found = COMPONENT.match(line)
            if not found:
                fail(f"{path}: unparsed component line '{line.strip()}'")
            name, master, x, y, orient = found.groups()
            if master in masters:
                placed.append((name, master, int(x), int(y), orient))
    if units is None or not rows:
        fail(f"{path}: no UNITS or no ROW lines")
    return units, sorted(rows), placed


def main():
    parser = argparse.ArgumentParser(description="Lists the decap cells whose Metal1 comes too close to other Metal1.")
    parser.add_argument("--gds", type=Path, required=True, help="routed layout before the decap cells, as streamed")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the same layout with decap candidates")
    parser.add_argument("--cells", type=Path, required=True, help="GDS of the standard cells")
    parser.add_argument("--rules", type=Path, required=True, help="the kit's DRC rule values (JSON)")
    parser.add_argument("--masters", nargs="+", required=True)
    parser.add_argument("--rail-width", type=float, required=True, help="width of the Metal1 rails, um")
    parser.add_argument("--out", type=Path, required=True, help="names of the decap cells to take out")
    args = parser.parse_args()

    for path in (args.gds, args.def_file, args.cells, args.rules):
        if not path.exists():
            fail(f"no file {path}")

    # spacing of wide Metal1, which every decap body is
    try:
        rules = json.load(open(args.rules))["drc_rules"]
        spacing = max(float(rules["M1_b"]), float(rules["M1_e"]))
    except (OSError, KeyError, ValueError) as error:
        fail(f"{args.rules}: {error}")

    layout = db.Layout()
    layout.read(str(args.gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {args.gds}")
    top = tops[0]
    dbu = layout.dbu
    metal1 = layout.find_layer(*METAL1)
    if metal1 is None:
        fail(f"no Metal1 in {args.gds}")

    units, rows, placed = read_def(args.def_file, set(args.masters))
    if not placed:
        fail(f"no {', '.join(args.masters)} in {args.def_file}")
    scale = 1.0 / units / dbu

    # the rails of every row boundary are cut out of both sides, since a
    # decap's body joins them by design
    library = db.Layout()
    library.read(str(args.cells))
    height = None
    bodies = {}
    for master in args.masters:
        cell = library.cell(master)
        if cell is None:
            fail(f"no {master} in {args.cells}")
        shapes = db.Region(cell.begin_shapes_rec(library.find_layer(*METAL1)))
        boundary = db.Region(cell.begin_shapes_rec(library.find_layer(189, 4))).bbox()
        if boundary.empty():
            fail(f"{master} has no boundary shape")
        height = boundary.height() * library.dbu
        rail = args.rail_width / 2
        keep = db.Box(int(-1e6), int(round(rail / library.dbu)), int(1e6), int(round((height - rail) / library.dbu)))
        bodies[master] = (shapes & db.Region(keep)).transformed(db.CplxTrans(library.dbu / dbu))

    rail_bands = db.Region()
    die = top.bbox()
    half = int(round(args.rail_width / 2 / dbu))
    for row in rows + [rows[-1] + int(round(height * units))]:
        y = int(round(row * scale))
        rail_bands.insert(db.Box(die.left, y - half, die.right, y + half))
    others = db.Region(top.begin_shapes_rec(metal1)) - rail_bands

    # each candidate's body, with its outline for the lookup
    candidates = db.Region()
    candidates.merged_semantics = False
    outlines = {}
    for name, master, x, y, orient in placed:
        x_db = int(round(x * scale))
        y_db = int(round(y * scale))
        if orient == "N":
            transform = db.Trans(0, False, x_db, y_db)
        elif orient == "FS":
            transform = db.Trans(db.Trans.M0, x_db, y_db + int(round(height / dbu)))
        else:
            fail(f"{name} has orientation {orient}")
        body = bodies[master].transformed(transform)
        for polygon in body.each():
            candidates.insert(polygon)
        outlines.setdefault(y_db, []).append((body.bbox().left, body.bbox().right, name))
    for row in outlines.values():
        row.sort()

    near = candidates.interacting(others.sized(int(round(spacing / dbu)) - 1))
    # a body lies within its own row, so its row is the last one that
    # starts below it
    row_starts = sorted(outlines)
    rejected = set()
    for polygon in near.each():
        box = polygon.bbox()
        centre = box.center()
        index = bisect.bisect_right(row_starts, centre.y) - 1
        row = outlines[row_starts[index]] if index >= 0 else []
        position = bisect.bisect_right(row, (centre.x, float("inf"), "")) - 1
        if position < 0 or not row[position][0] <= centre.x <= row[position][1]:
            fail(f"no candidate holds the body at {box}")
        rejected.add(row[position][2])

    args.out.write_text("".join(f"{name}\n" for name in sorted(rejected)))
    kept = len(placed) - len(rejected)
    print(f"decap sites: {len(placed)} candidates, {len(rejected)} too close to other Metal1, {kept} kept")


if __name__ == "__main__":
    main()
