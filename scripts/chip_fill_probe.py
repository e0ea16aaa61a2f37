#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

import klayout.db as db

LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
LAYER_NAMES = {number: name for name, number in LAYERS.items()}
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
BOUNDARY = (189, 4)
EDGE_SEAL = (39, 0)

# layers that each step of the kit's fill script writes
STEPS = {
    "ActGatP": ["Activ", "GatPoly"],
    "Metal": ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
    "TopMetal": ["TopMetal1", "TopMetal2"],
}
STEP_MESSAGES = {
    "ActGatP": ["Start filling ActGatP"],
    "Metal": ["Start filling Metal"] + [f"Filling M{index}" for index in range(1, 6)],
    "TopMetal": ["Start filling TopMetal"],
}

# The seal ring cell puts the inner edge of EdgeSeal 36.4 um inside its outer
# box, with 16.8 um corner steps beyond that. The opening is measured again
# once the ring is drawn.
RING_INSET = 36.4

# GatPoly fill rules, spacing in um to the block's shapes
GATPOLY_RULES = [
    ("GFil.c", [(5, 22)], 0.8),
    ("GFil.d", [(1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0)], 1.1),
    ("GFil.e", [(31, 0), (32, 0)], 1.1),
    ("GFil.f", [(26, 0)], 1.1),
]

PROGRAM = "chip fill probe"


def fail(message):
    print(f"{PROGRAM}: FAIL: {message}")
    sys.exit(1)


def kit_environment():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    klayout_path = Path(pdk_root) / "ihp-sg13g2" / "libs.tech" / "klayout"
    scripts = klayout_path / "tech" / "scripts"
    for script in ("sealring.py", "filler.py"):
        if not (scripts / script).is_file():
            fail(f"no {scripts / script}")
    if not shutil.which("klayout"):
        fail("no klayout on PATH")
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(klayout_path))
    return environment, scripts


def run(name, command, log_path, environment, timeout):
    print(f"{PROGRAM}: running {' '.join(str(part) for part in command)}")
    expired = threading.Event()
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen([str(part) for part in command], stdout=log, stderr=subprocess.STDOUT,
                                   env=environment)

        def stop():
            expired.set()
            process.kill()

        timer = threading.Timer(timeout, stop)
        timer.start()
        _, status, usage = os.wait4(process.pid, 0)
        timer.cancel()
        process.returncode = os.waitstatus_to_exitcode(status)
    seconds = time.time() - start
    print(f"{PROGRAM}: {name} took {seconds:.0f} s, peak memory {usage.ru_maxrss / 1e6:.2f} GB, "
          f"exit {process.returncode}, log {log_path}")
    if expired.is_set():
        fail(f"{name} stopped after the time limit of {timeout} s")
    if process.returncode != 0:
        fail(f"{name} exited with {process.returncode}, see {log_path}")


def single_top(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {path}")
    return tops[0]


def signature(layout, cell):
    shapes = {str(layout.get_info(index)): cell.shapes(index).size() for index in layout.layer_indexes()}
    return cell.child_instances(), {key: value for key, value in shapes.items() if value}


def layer_label(info):
    name = LAYER_NAMES.get(info.layer, "layer")
    return f"{name} {info.layer}/{info.datatype}"


def build_block_chip(gds, window, margin, work):
    layout = db.Layout()
    layout.read(str(gds))
    block = single_top(layout, gds)
    block_name = block.name
    dbu = layout.dbu

    boundary = layout.find_layer(*BOUNDARY)
    if boundary is None:
        fail(f"{gds} has no outline on {BOUNDARY[0]}/{BOUNDARY[1]}")
    outline = db.Region(block.shapes(boundary)).merged()
    if outline.is_empty():
        fail(f"the top cell {block.name} has no outline on {BOUNDARY[0]}/{BOUNDARY[1]}")
    print(f"{PROGRAM}: block {block.name}, outline {outline.bbox().to_dtype(dbu)}")

    # no-fill markers, or a crop of the block
    if not window:
        markers = []
        for name, number in LAYERS.items():
            index = layout.find_layer(number, NOFILL_DATATYPE)
            if index is None or block.shapes(index).is_empty():
                continue
            uncovered = outline - db.Region(block.shapes(index))
            cover = 100 * (1 - uncovered.area() / outline.area())
            markers.append(f"{name} {number}/{NOFILL_DATATYPE} ({cover:.1f}% of the outline)")
        print(f"{PROGRAM}: no-fill markers in the top cell: {', '.join(markers) or 'none'}")
    else:
        box = db.DBox(*window).to_itype(dbu)
        outline &= db.Region(box)
        if outline.is_empty():
            fail(f"window {box.to_dtype(dbu)} misses the outline")
        clipped = layout.clip(block.cell_index(), box)
        layout.prune_cell(block.cell_index(), -1)
        block = layout.cell(clipped)
        print(f"{PROGRAM}: block cropped to {box.to_dtype(dbu)}, judged outline {outline.bbox().to_dtype(dbu)}")

    inset = round((RING_INSET + margin) / dbu)
    shift = db.Vector(inset - outline.bbox().left, inset - outline.bbox().bottom)
    chip = layout.create_cell("chip_fill_probe")
    chip.insert(db.CellInstArray(block.cell_index(), db.Trans(shift)))
    path = work / "block_in_chip.gds"
    layout.write(str(path))

    ring = outline.bbox().enlarged(inset, inset).to_dtype(dbu)
    return path, outline.moved(shift), ring, block_name, dbu


def check_ring(layout, top, outline, margin):
    seal = layout.find_layer(*EDGE_SEAL)
    if seal is None:
        fail("the scratch chip has no EdgeSeal")
    opening = db.Region(top.begin_shapes_rec(seal)).merged().holes()
    if opening.count() != 1:
        fail(f"the seal ring has {opening.count()} openings")
    if not (outline - opening).is_empty():
        fail("the block is not wholly inside the seal ring's opening")
    box = opening.bbox()
    block = outline.bbox()
    gaps = [block.left - box.left, block.bottom - box.bottom, box.right - block.right, box.top - block.top]
    gaps = [gap * layout.dbu for gap in gaps]
    print(f"{PROGRAM}: seal ring opening {box.to_dtype(layout.dbu)}, gap to the outline "
          f"{', '.join(f'{gap:.2f}' for gap in gaps)} um (left, bottom, right, top)")
    if min(gaps) < margin - 0.001:
        fail(f"gap to the seal ring below the margin of {margin} um")


def check_log(path, steps):
    text = path.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.match(r"\W*(ERROR|Traceback)", line, re.I)]
    if errors:
        fail(f"the fill script reported: {errors[0].strip()}")
    # the macros print through another buffer than the script, so no order is checked
    messages = [message for step in steps for message in STEP_MESSAGES[step]]
    if "ActGatP" not in steps:
        messages.append("Skip ActGatP fill because disabled by argument")
    for message in messages:
        if message not in text:
            fail(f"no '{message}' in {path}, so the fill script did not run to its end")


def added_shapes(before, after, chip_name):
    before_top = single_top(before, "the scratch chip")
    after_top = single_top(after, "the filled chip")
    if after_top.name != chip_name:
        fail(f"the filled chip's top cell is {after_top.name}, not {chip_name}")

    # existing cells untouched
    for cell in before.each_cell():
        if cell.cell_index() == before_top.cell_index():
            continue
        if not after.has_cell(cell.name):
            fail(f"cell {cell.name} is missing after the fill")
        if signature(before, cell) != signature(after, after.cell(cell.name)):
            fail(f"the fill changed cell {cell.name}")
    if any(before_top.shapes(index).size() for index in before.layer_indexes()):
        fail("the scratch chip's top cell holds shapes of its own")

    # drop the block and the ring, keep what the fill placed
    existing = {}
    for instance in before_top.each_inst():
        existing[instance.cell.name] = existing.get(instance.cell.name, 0) + instance.size()
    placed = {}
    for instance in list(after_top.each_inst()):
        name = instance.cell.name
        if name in existing:
            placed[name] = placed.get(name, 0) + instance.size()
            instance.delete()
    if placed != existing:
        fail(f"the top cell's instances changed under the fill: {existing} before, {placed} after")

    added = {}
    for index in after.layer_indexes():
        region = db.Region(after_top.begin_shapes_rec(index))
        if not region.is_empty():
            added[after.get_info(index)] = region
    return added


def gatpoly_rules(fill, layout, top):
    search = fill.bbox().enlarged(2000, 2000)
    broken = {}
    for rule, layers, spacing in GATPOLY_RULES:
        shapes = db.Region()
        for number, datatype in layers:
            index = layout.find_layer(number, datatype)
            if index is not None:
                shapes.insert(top.begin_shapes_rec_overlapping(index, search))
        distance = round(spacing / layout.dbu)
        count = fill.separation_check(shapes, distance, False, db.Metrics.Euclidian).count()
        # fill may sit inside NWell, so only its space to the well counts
        if rule != "GFil.e":
            count += fill.overlapping(shapes).count()
        if count:
            broken[rule] = count
    return broken


def probe_part(arguments, environment, kit_scripts, work, window, steps):
    work.mkdir(parents=True, exist_ok=True)
    for stale in ("block_in_chip.gds", "chip.gds", "chip_filled.gds", "sealring.log", "fill.log"):
        (work / stale).unlink(missing_ok=True)

    # scratch chip
    block_chip, outline, ring, block_name, dbu = build_block_chip(arguments.gds, window, arguments.margin, work)
    chip = work / "chip.gds"
    # The kit's script hands its width to the ring's Y size and its height to
    # X, so the two are passed crosswise here.
    run("sealring.py", ["klayout", "-n", "sg13g2", "-zz", "-r", kit_scripts / "sealring.py",
                        "-rd", f"width={ring.height():.3f}", "-rd", f"height={ring.width():.3f}",
                        "-rd", f"input={block_chip}", "-rd", f"output={chip}"],
        work / "sealring.log", environment, arguments.timeout)
    if not chip.is_file():
        fail(f"the seal ring script wrote no {chip}")
    before = db.Layout()
    before.read(str(chip))
    before_top = single_top(before, chip)
    check_ring(before, before_top, outline, arguments.margin)

    # kit fill
    filled = work / "chip_filled.gds"
    log = work / "fill.log"
    options = [] if "ActGatP" in steps else ["-rd", "no_activ"]
    run("filler.py", ["klayout", "-n", "sg13g2", "-zz", "-r", kit_scripts / "filler.py",
                      "-rd", f"output_file={filled}", *options, chip],
        log, environment, arguments.timeout)
    check_log(log, steps)
    if not filled.is_file():
        fail(f"the fill script wrote no {filled}")
    after = db.Layout()
    after.read(str(filled))
    added = added_shapes(before, after, before_top.name)

    # inside and outside the outline
    expected = {db.LayerInfo(LAYERS[name], FILL_DATATYPE) for step in steps for name in STEPS[step]}
    rows = []
    failures = []
    gatpoly_inside = 0
    for info in sorted(expected | set(added), key=lambda item: (item.layer, item.datatype)):
        region = added.get(info, db.Region())
        inside = region.overlapping(outline)
        row = [layer_label(info), inside.count(), (region & outline).area() * dbu * dbu,
               region.count() - inside.count(), (region - outline).area() * dbu * dbu]
        if region.is_empty():
            verdict = "nothing added"
            failures.append(f"no {layer_label(info)} fill anywhere")
        elif info.layer == LAYERS["TopMetal2"]:
            verdict = "reported"
        elif inside.is_empty():
            verdict = "clear"
        elif info.layer == LAYERS["GatPoly"]:
            gatpoly_inside += inside.count()
            broken = gatpoly_rules(inside, before, before_top)
            if broken:
                verdict = "breaks " + ", ".join(f"{rule} ({count})" for rule, count in broken.items())
                failures.append(f"{layer_label(info)} fill inside the outline breaks {', '.join(broken)}")
            else:
                verdict = "keeps GFil.c-f"
        else:
            verdict = "FILL INSIDE"
            failures.append(f"{inside.count()} {layer_label(info)} fill shapes inside the outline")
        rows.append(row + [verdict])
    if not added:
        failures.append("the fill script added nothing")

    scope = f" cropped to {' '.join(f'{value:g}' for value in window)}" if window else ""
    print(f"{PROGRAM}: shapes added by the kit's fill around {block_name}{scope}")
    header = ["layer", "in", "in um2", "out", "out um2", "verdict"]
    print(f"{header[0]:<16}{header[1]:>10}{header[2]:>14}{header[3]:>10}{header[4]:>14}  {header[5]}")
    for label, in_count, in_area, out_count, out_area, verdict in rows:
        print(f"{label:<16}{in_count:>10}{in_area:>14.1f}{out_count:>10}{out_area:>14.1f}  {verdict}")
    if "ActGatP" in steps:
        print(f"{PROGRAM}: GatPoly fill inside the outline: {gatpoly_inside} shapes")
    else:
        print(f"{PROGRAM}: Activ and GatPoly are filled in the windows only")
    for failure in failures:
        print(f"{PROGRAM}: {failure}")
    return block_name, failures


def main():
    parser = argparse.ArgumentParser(
        description="Places a block in a scratch chip with the kit's seal ring, runs the kit's fill over it, "
                    "and fails if the fill lands inside the block's outline below TopMetal2.")
    parser.add_argument("gds", type=Path, help="block GDS, outline on 189/4 in its top cell")
    parser.add_argument("work", type=Path, help="scratch folder for the chips, the filled chips and the logs")
    parser.add_argument("--margin", type=float, default=40.0,
                        help="gap in um between the outline and the seal ring's opening (default %(default)s)")
    parser.add_argument("--activ-window", type=float, nargs=4, action="append", metavar=("X1", "Y1", "X2", "Y2"),
                        help="fill Activ and GatPoly only in this crop of the block (um, block coordinates) and "
                             "the metals over the whole block; may be given more than once")
    parser.add_argument("--timeout", type=int, default=5400,
                        help="limit in s for each run of the kit's scripts (default %(default)s)")
    arguments = parser.parse_args()

    if not arguments.gds.is_file():
        fail(f"no file {arguments.gds}")
    environment, kit_scripts = kit_environment()

    # The kit's Activ step works flat on every contact and needs about 30 GB
    # for 12 million of them, so it can be limited to crops of the block.
    windows = arguments.activ_window or []
    for x1, y1, x2, y2 in windows:
        if x1 >= x2 or y1 >= y2:
            fail(f"window {x1} {y1} {x2} {y2} is empty")
    parts = [(f"window{number}", window, list(STEPS)) for number, window in enumerate(windows, 1)]
    parts += [("chip", None, [step for step in STEPS if step != "ActGatP" or not windows])]
    failures = []
    for name, window, steps in parts:
        block_name, found = probe_part(arguments, environment, kit_scripts, arguments.work / name, window, steps)
        failures += found

    if failures:
        fail(f"{len(failures)} finding(s) for {arguments.gds}")
    scope = f", Activ and GatPoly within {len(windows)} crop(s)" if windows else ""
    print(f"{PROGRAM}: PASS: no fill below TopMetal2 inside the outline of {block_name}{scope}")


if __name__ == "__main__":
    main()
