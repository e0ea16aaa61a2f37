#!/usr/bin/env python3
import argparse
import sys
import tempfile
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# drawn metal dark and its fill light, on two layers
SHOWN = [
    ((10, 0), 0x1f4e9c, "Metal2"),
    ((10, 22), 0x8fb4f0, "Metal2 fill"),
    ((30, 0), 0x2e7d32, "Metal3"),
    ((30, 22), 0x9fd8a2, "Metal3 fill"),
]


def render(gds, window, size, path):
    view = lay.LayoutView()
    view.load_layout(str(gds), False)
    view.clear_layers()
    for (layer, datatype), color, name in SHOWN:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.name = name
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_box(window)
    view.save_image(str(path), size, size)


def main():
    parser = argparse.ArgumentParser(description="Draws one window of a layout before and after fill, side by side.")
    parser.add_argument("before", type=Path, help="GDS without fill")
    parser.add_argument("after", type=Path, help="GDS with fill")
    parser.add_argument("png", type=Path)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"), help="um")
    parser.add_argument("--size", type=int, default=600, help="pixels of each half")
    arguments = parser.parse_args()
    for path in (arguments.before, arguments.after):
        if not path.exists():
            sys.exit(f"fill picture: no file {path}")

    window = db.DBox(*arguments.window)
    halves = []
    with tempfile.TemporaryDirectory() as folder:
        for name, gds in (("before", arguments.before), ("after", arguments.after)):
            half = Path(folder) / f"{name}.png"
            render(gds, window, arguments.size, half)
            halves.append(lay.PixelBuffer.read_png(str(half)))
    gap = 16
    width = 2 * arguments.size + gap
    picture = lay.PixelBuffer(width, arguments.size)
    picture.fill(0xffffffff)
    for index, half in enumerate(halves):
        for y in range(arguments.size):
            for x in range(arguments.size):
                picture.set_pixel(index * (arguments.size + gap) + x, y, half.pixel(x, y))
    arguments.png.parent.mkdir(parents=True, exist_ok=True)
    picture.write_png(str(arguments.png))
    print(f"fill picture: {arguments.png}, window {window}, {arguments.before.name} beside {arguments.after.name}")


if __name__ == "__main__":
    main()
