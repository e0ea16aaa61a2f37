#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import klayout.db as db

# GDS layer numbers of the kit, by the technology LEF's names
FILL_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
FILL_DATATYPE = 22


def fail(message):
    print(f"fill shapes: FAIL: {message}")
    sys.exit(1)


def rectangles(shape, transform):
    if shape.is_box():
        return [shape.box.transformed(transform)]
    if not (shape.is_polygon() or shape.is_path() or shape.is_simple_polygon()):
        return []
    polygon = shape.polygon.transformed(transform)
    if polygon.is_box():
        return [polygon.bbox()]
    if not polygon.is_rectilinear():
        fail(f"fill polygon {polygon} is not rectilinear")
    # a rectilinear polygon splits into rectangles along its horizontal edges
    return [part.bbox() for part in polygon.decompose_trapezoids(db.Polygon.TD_htrapezoids)]


def main():
    parser = argparse.ArgumentParser(description="Lists the metal fill rectangles of a filled GDS.")
    parser.add_argument("gds", type=Path)
    parser.add_argument("shapes", type=Path, help="text file, one line 'LAYER x1 y1 x2 y2' in microns a rectangle")
    parser.add_argument("--expect", nargs="*", default=list(FILL_LAYERS), choices=list(FILL_LAYERS), metavar="LAYER",
                        help="layers that must carry fill (default: all of %(choices)s)")
    parser.add_argument("--top", help="top cell, if the GDS holds several")
    arguments = parser.parse_args()

    if not arguments.gds.is_file():
        fail(f"no file {arguments.gds}")
    layout = db.Layout()
    layout.read(str(arguments.gds))
    if arguments.top:
        if not layout.has_cell(arguments.top):
            fail(f"no cell {arguments.top} in {arguments.gds}")
        top = layout.cell(arguments.top)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {arguments.gds}; name one with --top")
        top = tops[0]

    # The DEF reader puts FILLS into a child cell of the top, and a fill
    # generator may place fill cells, so the search goes down the hierarchy.
    # The kit's cell and memory layouts carry nothing on datatype 22.
    dbu = layout.dbu
    digits = max(0, math.ceil(-math.log10(dbu) - 1e-9))
    die = top.bbox()
    die_area = die.width() * die.height()
    counts = {}
    below_top = 0
    arguments.shapes.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.shapes, "w") as out:
        for name, number in FILL_LAYERS.items():
            counts[name] = (0, 0)
            index = layout.find_layer(number, FILL_DATATYPE)
            if index is None:
                continue
            count = 0
            area = 0
            found = top.begin_shapes_rec(index)
            while not found.at_end():
                if found.cell_index() != top.cell_index():
                    below_top += 1
                for box in rectangles(found.shape(), found.trans()):
                    if box.empty() or box.width() == 0 or box.height() == 0:
                        continue
                    out.write(f"{name} {box.left * dbu:.{digits}f} {box.bottom * dbu:.{digits}f} "
                              f"{box.right * dbu:.{digits}f} {box.top * dbu:.{digits}f}\n")
                    count += 1
                    area += box.width() * box.height()
                found.next()
            counts[name] = (count, area)

    print(f"fill shapes: {arguments.gds}, top {top.name}, {below_top} shapes from cells below the top")
    for name, (count, area) in counts.items():
        share = 100.0 * area / die_area if die_area else 0.0
        print(f"fill shapes: {name} ({FILL_LAYERS[name]}/{FILL_DATATYPE}) {count} rectangles, {share:.1f}% of the die")
    missing = [name for name in arguments.expect if counts[name][0] == 0]
    if missing:
        fail(f"no fill on {', '.join(missing)} in {arguments.gds}")
    total = sum(count for count, _ in counts.values())
    if total == 0:
        fail(f"no fill in {arguments.gds}")
    print(f"fill shapes: {total} rectangles in {arguments.shapes}")


if __name__ == "__main__":
    main()
