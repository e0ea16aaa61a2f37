#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"


def macro_lefs(def_file):
    masters = set()
    with open(def_file) as text:
        in_components = False
        for line in text:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*-\s+\S+\s+(RM_IHPSG13_\S+)", line)
                if match:
                    masters.add(match.group(1))
    lefs = []
    for master in sorted(masters):
        lef = SRAM / "lef" / f"{master}.lef"
        if not lef.exists():
            sys.exit(f"layout_picture: no LEF for {master}")
        lefs.append(lef)
    return lefs


def main():
    parser = argparse.ArgumentParser(description="Draws a placed or routed DEF of the kit into a PNG.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    parser.add_argument("--area", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="part of the die, in microns")
    parser.add_argument("--hide", action="append", default=[], help="display option to turn off, such as Nets/Power")
    parser.add_argument("--show", action="append", default=[], help="display option to turn on")
    args = parser.parse_args()

    if not args.def_file.exists():
        sys.exit(f"layout_picture: no DEF {args.def_file}")
    lefs = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef"] + macro_lefs(args.def_file)
    commands = [f"read_lef {lef}" for lef in lefs]
    commands.append(f"read_def {args.def_file.resolve()}")
    options = [f"-width {args.width}"]
    if args.area:
        options.append("-area {%s}" % " ".join(str(value) for value in args.area))
    for option in args.hide:
        options.append("-display_option {%s false}" % option)
    for option in args.show:
        options.append("-display_option {%s true}" % option)
    args.png.parent.mkdir(parents=True, exist_ok=True)
    commands.append(f"save_image {' '.join(options)} {args.png.resolve()}")

    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write("\n".join(commands) + "\n")
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script.name],
                                env=environment, capture_output=True, text=True)
    finally:
        os.unlink(script.name)
    if result.returncode != 0 or not args.png.exists():
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        sys.exit(f"layout_picture: openroad failed with {result.returncode}")
    print(f"layout_picture: {args.png}")


if __name__ == "__main__":
    main()
