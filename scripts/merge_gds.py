#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the layouts of its cells.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("gds", type=Path)
    parser.add_argument("--tech", type=Path, required=True, help="KLayout technology file (.lyt) of the kit")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", type=Path, action="append", required=True, help="GDS of cells and macros")
    args = parser.parse_args()

    for path in [args.def_file, args.tech, *args.lef, *args.cells]:
        if not path.exists():
            sys.exit(f"merge_gds: no file {path}")

    # cell layouts by name
    libraries = []
    masters = {}
    for gds in args.cells:
        library = db.Layout()
        library.read(str(gds))
        libraries.append(library)
        for cell in library.each_cell():
            masters.setdefault(cell.name, gds)

    # the technology's layer map and options; LEF paths are given in full
    # because the technology would look for them beside the DEF
    technology = db.Technology()
    technology.load(str(args.tech))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.map_file = str(Path(technology.base_path()) / Path(config.map_file).name)
    config.lef_files = [str(lef.resolve()) for lef in args.lef]
    config.read_lef_with_def = False
    config.macro_layouts = libraries
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"merge_gds: {len(tops)} top cells in {args.def_file}")
    top = tops[0]

    # every placed master must come from a GDS
    placed = set()
    for instance in top.each_inst():
        placed.add(instance.cell.name)
    missing = sorted(name for name in placed if name not in masters and not re.match(r"VIA_|via", name, re.I))
    if missing:
        sys.exit(f"merge_gds: no GDS layout for {', '.join(missing[:10])}")

    args.gds.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.gds))
    print(f"merge_gds: {args.gds}, top {top.name}, {len(placed)} masters from {len(args.cells)} GDS files")


if __name__ == "__main__":
    main()
