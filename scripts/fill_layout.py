#!/usr/bin/env python3
import argparse
import json
import multiprocessing
import os
import sys
import time
from collections import defaultdict
from pathlib import Path

import klayout.db as db

PROG = "fill_layout"
GRID = 5  # manufacturing grid of the kit, in database units (nm)

# layer name: (drawn GDS layer, extra drawn datatypes that also keep fill away)
LAYERS = {
    "Activ": 1,
    "GatPoly": 5,
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
FILL_DT, NOFILL_DT, PIN_DT, SLIT_DT = 22, 23, 2, 24
# layers the block fills, in order (GatPoly is filled only when needed)
FILL_LAYERS = ["Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
# no-fill markers of the block: the die on these layers, none on GatPoly/TopMetal2
NOFILL_LAYERS = ["Activ", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# other kit layers used as keep-outs (layer, datatype)
CONT = (6, 0)
NSD_BLOCK = (7, 21)
PSD = (14, 0)
TRANS = (26, 0)
SALBLOCK = (28, 0)
NWELL = (31, 0)
NBULAY = (32, 0)
PWELL_BLOCK = (46, 21)
NOMETFILLER = (160, 0)
PRBOUNDARY_CELL = (189, 4)
# layers that make an instance a device-carrying cell (for the Activ keep-out)
DEVICE_LAYERS = [(1, 0), (5, 0), CONT, (7, 0), PSD, NWELL, NBULAY, PWELL_BLOCK, TRANS, SALBLOCK]

DEFAULT_RULES = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"


def floor_grid(v):
    return (v // GRID) * GRID


def ceil_grid(v):
    return -((-v) // GRID) * GRID


# micrometres to database units (nm), rounded up to the grid: distances and
# minimum widths must never come out short
def um(value):
    return ceil_grid(int(round(value * 1000.0)))


# micrometres to database units, rounded down to the grid (maxima)
def um_down(value):
    return floor_grid(int(round(value * 1000.0)))


# rules


# how one layer is filled
class LayerSpec:

    def __init__(self, name, wmin, wmax, space, keepouts, margin, target, cells_block=False):
        self.name = name
        self.gds = LAYERS[name]
        self.wmin, self.wmax, self.space = um(wmin), um_down(wmax), um(space)
        # keep-outs: list of ((layer, datatype), distance in dbu)
        self.keepouts = [(ld, um(d)) for ld, d in keepouts]
        self.margin = um(margin)  # distance of the fill to the die edge
        self.target = target  # density (drawn + fill) a tile is filled up to
        self.cells_block = cells_block  # no fill over any cell (device layers)

    def describe(self):
        ko = ", ".join(f"{l}/{d}:{dist / 1000:g}" for (l, d), dist in self.keepouts)
        return (f"{self.name}: boxes {self.wmin / 1000:g}..{self.wmax / 1000:g} um, space {self.space / 1000:g}, "
                f"die edge {self.margin / 1000:g}, target {self.target:.0%}, keep-outs {ko}"
                + (", no fill over cells" if self.cells_block else ""))


# The kit's rule values hold three fill rules stricter than its layout
# rules (SG13G2 Layout Rules, section 5, rules AFil.b, MFil.a1 and MFil.b),
# whose values of 0.42, 1.00 and 0.42 um the kit's full deck checks and the
# kit's fill macros use. --manual-values takes the layout rules' values,
# which leave more room for fill.
MANUAL_VALUES = {"AFil_b": 0.42, "MFil_a1": 1.0, "MFil_b": 0.42}


def load_rules(path, manual, overrides):
    try:
        rules = json.loads(Path(path).read_text())["drc_rules"]
    except (OSError, KeyError, ValueError) as exc:
        sys.exit(f"{PROG}: cannot read the kit's rules from {path}: {exc}")
    used = {}
    if manual:
        for key, value in MANUAL_VALUES.items():
            if key in rules and float(rules[key]) != value:
                used[key] = value
    used.update(overrides)
    for key, value in sorted(used.items()):
        print(f"{PROG}: rule {key} = {value:g} (JSON: {rules.get(key, 'none')})")

    def r(key):
        if key in used:
            return used[key]
        if key not in rules:
            sys.exit(f"{PROG}: rule {key} missing in {path}")
        return float(rules[key])

    return r


# the fill recipe of every layer from the kit's rule values
def layer_specs(rule, metal_target, tm1_target):
    specs = {}
    act = LAYERS["Activ"]
    gat = LAYERS["GatPoly"]
    specs["Activ"] = LayerSpec(
        "Activ", rule("AFil_a1"), rule("AFil_a"), rule("AFil_b"),
        [((act, 0), rule("AFil_c1")), ((act, 20), rule("AFil_c1")),
         ((gat, 0), rule("AFil_c")), (CONT, rule("AFil_c")),
         (NWELL, rule("AFil_d")), (NBULAY, rule("AFil_d")),
         (TRANS, rule("AFil_e")), (PWELL_BLOCK, rule("AFil_i"))],
        margin=rule("AFil_b"), target=1.0, cells_block=True)
    specs["GatPoly"] = LayerSpec(
        "GatPoly", rule("GFil_b"), rule("GFil_a"), rule("GFil_c"),
        [((act, 0), rule("GFil_d")), ((gat, 0), rule("GFil_d")), (CONT, rule("GFil_d")),
         (PSD, rule("GFil_d")), (NSD_BLOCK, rule("GFil_d")), (SALBLOCK, rule("GFil_d")),
         (NWELL, rule("GFil_e")), (NBULAY, rule("GFil_e")), (TRANS, rule("GFil_f")),
         ((act, FILL_DT), rule("GFil_d"))],
        margin=rule("GFil_c"), target=rule("GFil_g") + 0.03, cells_block=True)
    for n in range(1, 6):
        name = f"Metal{n}"
        g = LAYERS[name]
        specs[name] = LayerSpec(
            name, rule("MFil_a1"), rule("MFil_a2"), rule("MFil_b"),
            [((g, 0), rule("MFil_c")), ((g, PIN_DT), rule("MFil_c")), ((g, SLIT_DT), 0.0),
             (TRANS, rule("MFil_d")), (NOMETFILLER, 0.0)],
            margin=rule("MFil_b"), target=metal_target)
    g = LAYERS["TopMetal1"]
    specs["TopMetal1"] = LayerSpec(
        "TopMetal1", rule("TM1Fil_a"), rule("TM1Fil_a1"), rule("TM1Fil_b"),
        [((g, 0), rule("TM1Fil_c")), ((g, PIN_DT), rule("TM1Fil_c")), ((g, SLIT_DT), 0.0),
         (TRANS, rule("TM1Fil_d")), (NOMETFILLER, 0.0)],
        margin=rule("TM1Fil_b"), target=tm1_target)
    return specs


# inputs


# DIEAREA of a DEF as a box in database units
def die_from_def(path):
    units = 1000.0
    with open(path) as f:
        for line in f:
            words = line.split()
            if len(words) >= 4 and words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words and words[0] == "DIEAREA":
                nums = [float(w) for w in words if w.lstrip("-").replace(".", "", 1).isdigit()]
                if len(nums) != 4:
                    sys.exit(f"{PROG}: DIEAREA of {path} is not a rectangle: {line.strip()}")
                x1, y1, x2, y2 = (int(round(v * 1000.0 / units)) for v in nums)
                return db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
                break
    sys.exit(f"{PROG}: no DIEAREA in {path}")


# keep-away rectangles
def read_keep_away(path):
    names = {n.lower(): n for n in LAYERS}
    result = defaultdict(list)
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if len(words) != 6 or words[0].lower() not in names:
                sys.exit(f"{PROG}: {path}:{number}: expected 'LAYER x1 y1 x2 y2 DISTANCE_UM', got: {line.strip()}")
            try:
                x1, y1, x2, y2, dist = (float(w) for w in words[1:])
            except ValueError:
                sys.exit(f"{PROG}: {path}:{number}: not a number in: {line.strip()}")
            if dist < 0:
                sys.exit(f"{PROG}: {path}:{number}: negative distance")
            # on the grid, rounded outwards, so that the distance is never short
            nm = [int(round(v * 1000.0)) for v in (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))]
            box = db.Box(floor_grid(nm[0]), floor_grid(nm[1]), ceil_grid(nm[2]), ceil_grid(nm[3]))
            result[names[words[0].lower()]].append((box, um(dist)))
    return result


# packing of the free area into boxes


# cut a polygon into rectangles (on the grid)
def rectangles(poly, mode):
    rects = []
    for part in poly.decompose_convex(mode):
        box = part.bbox()
        if part.area() == box.area():
            r = [ceil_grid(box.left), ceil_grid(box.bottom), floor_grid(box.right), floor_grid(box.top)]
            if r[2] > r[0] and r[3] > r[1]:
                rects.append(r)
    return rects


# join rectangles stacked on the same x range, then on the same y range
def coalesce(rects):
    for lo, hi, k1, k2 in ((1, 3, 0, 2), (0, 2, 1, 3)):
        groups = defaultdict(list)
        for r in rects:
            groups[(r[k1], r[k2])].append(r)
        joined = []
        for key in sorted(groups):
            run = sorted(groups[key], key=lambda r: r[lo])
            cur = list(run[0])
            for r in run[1:]:
                if r[lo] == cur[hi]:
                    cur[hi] = r[hi]
                else:
                    joined.append(cur)
                    cur = list(r)
            joined.append(cur)
        rects = joined
    return rects


# of every pair of rectangles closer than `space` (touching included), the one that loses less area moves its facing side back, so that boxes packed into them keep the spacing
def separate(rects, space):
    bucket = max(4 * space, 4000)
    grid = defaultdict(list)
    for i, r in enumerate(rects):
        for gx in range((r[0] - space) // bucket, (r[2] + space) // bucket + 1):
            for gy in range((r[1] - space) // bucket, (r[3] + space) // bucket + 1):
                grid[(gx, gy)].append(i)
    cut = [[0, 0, 0, 0] for _ in rects]  # left, bottom, right, top
    done = set()
    for key in sorted(grid):
        members = grid[key]
        for a in range(len(members)):
            i = members[a]
            A = rects[i]
            for b in range(a + 1, len(members)):
                j = members[b]
                B = rects[j]
                dx = max(B[0] - A[2], A[0] - B[2])
                dy = max(B[1] - A[3], A[1] - B[3])
                if dx >= space or dy >= space or (dx > 0 and dy > 0 and dx * dx + dy * dy >= space * space):
                    continue
                pair = (min(i, j), max(i, j))
                if pair in done:
                    continue
                done.add(pair)
                options = []  # (area lost, rect, index, side, amount)
                if dx >= 0:
                    need = space - dx
                    sa, sb = (2, 0) if B[0] >= A[2] else (0, 2)
                    options += [(need * (A[3] - A[1]), A, i, sa, need), (need * (B[3] - B[1]), B, j, sb, need)]
                if dy >= 0:
                    need = space - dy
                    sa, sb = (3, 1) if B[1] >= A[3] else (1, 3)
                    options += [(need * (A[2] - A[0]), A, i, sa, need), (need * (B[2] - B[0]), B, j, sb, need)]
                if options:
                    _, _, k, side, need = min(options, key=lambda o: (o[0], o[1], o[3]))
                    cut[k][side] = max(cut[k][side], need)
    return [[r[0] + c[0], r[1] + c[1], r[2] - c[2], r[3] - c[3]] for r, c in zip(rects, cut)]


# equal pieces of width wmin..wmax at `space` that cover lo..hi best
def split(lo, hi, wmin, wmax, space):
    length = hi - lo
    if length < wmin:
        return []
    n = -(-(length + space) // (wmax + space))
    while n > 1 and floor_grid((length - (n - 1) * space) // n) < wmin:
        n -= 1
    w = min(floor_grid((length - (n - 1) * space) // n), wmax)
    return [(lo + k * (w + space), lo + k * (w + space) + w) for k in range(n)]


def boxes_in(rects, wmin, wmax, space):
    boxes = []
    for x1, y1, x2, y2 in rects:
        xs = split(x1, x2, wmin, wmax, space)
        if not xs:
            continue
        for (by1, by2) in split(y1, y2, wmin, wmax, space):
            for (bx1, bx2) in xs:
                boxes.append((bx1, by1, bx2, by2))
    return boxes


def boxes_area(boxes):
    return sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)


# fixed-size boxes, largest first, placed by KLayout's fill_region with the pattern fitted to each polygon
def grid_fill(region, sizes, space):
    scratch = db.Layout()
    scratch.dbu = 0.001
    target = scratch.create_cell("FILL")
    boxes = []
    rest = region
    for w, h in sizes:
        if rest.is_empty():
            break
        cell = scratch.create_cell(f"B{w}x{h}")
        parts, untouched = db.Region(), db.Region()
        target.fill_region(rest, cell.cell_index(), db.Box(0, 0, w, h), db.Vector(w + space, 0),
                           db.Vector(0, h + space), None, parts, db.Vector(space, space), untouched)
        for inst in target.each_inst():
            if inst.cell_index != cell.cell_index():
                continue
            if inst.is_regular_array():
                steps = [inst.a * i + inst.b * j for i in range(inst.na) for j in range(inst.nb)]
            else:
                steps = [db.Vector()]
            for step in steps:
                d = inst.trans.disp + step
                boxes.append((d.x, d.y, d.x + w, d.y + h))
        rest = parts + untouched
    return boxes


# boxes (x1, y1, x2, y2) inside `region`, wmin..wmax wide, at least `space` apart
def pack(region, wmin, wmax, space):
    half = wmin // 2 - GRID
    opened = region.sized(-half).sized(half) & region
    chosen = []
    for poly in opened.each():
        best = None
        for mode in (db.Polygon.PO_horizontal, db.Polygon.PO_vertical):
            rects = separate(coalesce(rectangles(poly, mode)), space)
            area = boxes_area(boxes_in(rects, wmin, wmax, space))
            if best is None or area > best[0]:
                best = (area, rects)
        chosen.extend(best[1])
    boxes = boxes_in(separate(chosen, space), wmin, wmax, space)
    rest = region - box_region(boxes).sized(space)
    boxes += grid_fill(rest, [(wmax, wmax), (wmax, wmin), (wmin, wmax), (wmin, wmin)], space)
    return boxes


def box_region(boxes):
    region = db.Region()
    region.merged_semantics = False
    for b in boxes:
        region.insert(db.Box(*b))
    return region


# drop any box that is not inside the free area or is closer than the spacing to another box (a safety net
def check_boxes(boxes, allowed, space):
    if not boxes:
        return boxes, 0
    region = box_region(boxes)
    outside = region - allowed
    bad = region.interacting(outside) if not outside.is_empty() else db.Region()
    pairs = region.space_check(space, False, db.Metrics.Euclidian)
    if not pairs.is_empty():
        bad += region.interacting(pairs.polygons(1))
    if bad.is_empty():
        return boxes, 0
    drop = {(p.bbox().left, p.bbox().bottom, p.bbox().right, p.bbox().top) for p in bad.each()}
    return [b for b in boxes if b not in drop], len(drop)


# keep about keep_area of the boxes, spread evenly (deterministic)
def thin(boxes, keep_area):
    total = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
    if total <= keep_area:
        return boxes
    if keep_area <= 0:
        return []
    ratio = keep_area / total
    kept, acc, got = [], 0.0, 0.0
    for b in sorted(boxes, key=lambda b: (b[1], b[0])):
        a = (b[2] - b[0]) * (b[3] - b[1])
        acc += a * ratio
        if acc - got >= a * 0.5:
            kept.append(b)
            got += a
    return kept


# tile work (runs in worker processes forked after the layout is read)

CTX = {}


# flat drawn shapes of (layer, datatype) touching `search` (Box or Region) in the input layout (or in the base-fill layout
def drawn_region(layer_dt, search, which="layout"):
    ly, top = CTX[which], CTX[which + "_top"]
    index = ly.find_layer(*layer_dt)
    if index is None:
        return db.Region()
    return db.Region(db.RecursiveShapeIterator(ly, top, index, search, True))


def box_set(region):
    return {(p.bbox().left, p.bbox().bottom, p.bbox().right, p.bbox().top) for p in region.each()}


def tile_box(ix, iy):
    die, tile = CTX["die"], CTX["tile"]
    return db.Box(die.left + ix * tile, die.bottom + iy * tile,
                  min(die.left + (ix + 1) * tile, die.right), min(die.bottom + (iy + 1) * tile, die.top))


# fill the layers of one tile
def tile_job(task):
    ix, iy, layers, extra = task
    ctx = CTX
    die, halo = ctx["die"], ctx["halo"]
    core = tile_box(ix, iy)
    search = core.enlarged(halo, halo)
    out = {}
    for name in layers:
        spec = ctx["specs"][name]
        stats = {"area": core.area()}
        # the tile's share of the die, less the edge margin and half a
        # fill spacing to the neighbouring tiles
        half = ceil_grid(-(-spec.space // 2))
        inner = die.enlarged(-spec.margin, -spec.margin) & core.enlarged(-half, -half)
        room = db.Region(inner) if not inner.empty() else db.Region()
        blocked = db.Region()
        near = search
        if spec.cells_block:
            # no fill over a cell, and half a fill spacing off its outline
            cells = (ctx["cell_outlines"] & db.Region(search)).sized(half)
            blocked += cells
            room -= cells
            near = room.sized(halo)
        # drawn shapes of the layer itself, for the density budget
        drawn = drawn_region((spec.gds, 0), core) & db.Region(core)
        drawn.merge()
        stats["drawn"] = drawn.area()
        if not room.is_empty():
            for layer_dt, dist in spec.keepouts:
                shapes = drawn_region(layer_dt, near)
                if not shapes.is_empty():
                    blocked += shapes.sized(dist) if dist else shapes
            for key in ("macro_keepout", "keep_away", "nofill"):
                reg = ctx[key].get(name)
                if reg is not None:
                    blocked += reg & db.Region(search)
            if extra.get("blocked"):  # GatPoly: keep off the Activ fill
                blocked += box_region(extra["blocked"]).sized(spec.keepouts[-1][1])
        kept = []
        base = extra.get("base", {}).get(name)
        if base is not None:
            # refill: the base fill boxes that keep their spacing to the new
            # drawn shapes stay; the others are dropped, and only the area
            # they free, and the area where the drawn shapes changed, is
            # filled again
            base_region = box_region(base)
            good = base_region.not_overlapping(blocked) if not blocked.is_empty() else base_region
            good_set = box_set(good)
            anchored = [b for b in base if core.left <= b[0] < core.right and core.bottom <= b[1] < core.top]
            kept = sorted(b for b in anchored if b in good_set)
            stats["dropped"] = len(anchored) - len(kept)
            freed = base_region.overlapping(blocked) if not blocked.is_empty() else db.Region()
            for dt in (0, PIN_DT):
                new = drawn_region((spec.gds, dt), search)
                old = drawn_region((spec.gds, dt), search, "base")
                freed += new ^ old
            blocked += good.sized(spec.space)
            room &= freed.sized(spec.wmax + 2 * spec.space)
        allowed = room - blocked
        boxes = pack(allowed, spec.wmin, spec.wmax, spec.space) if not allowed.is_empty() else []
        boxes, stats["rejected"] = check_boxes(boxes, allowed, spec.space)
        budget = spec.target * core.area() - stats["drawn"] - boxes_area(kept)
        boxes = thin(boxes, budget)
        stats["kept"] = len(kept)
        stats["new"] = len(boxes)
        out[name] = (kept + boxes, stats)
    for name in extra.get("compare", []):
        # refill: a layer whose fill is copied must not have new drawn shapes
        changed = db.Region()
        for dt in (0, PIN_DT):
            changed += drawn_region((LAYERS[name], dt), core) ^ drawn_region((LAYERS[name], dt), core, "base")
        out[name] = ([], {"changed": (changed & db.Region(core)).area()})
    return (ix, iy), out


def gatpoly_area_job(task):
    core = tile_box(*task)
    r = drawn_region((LAYERS["GatPoly"], 0), core) & db.Region(core)
    r.merge()
    return r.area()


# set-up in the main process


# outlines of the top cell's instances that carry device layers, and per fill layer the outlines of the macros that have drawn shapes on it
def instance_outlines(layout, top, macro_area, fill_layers):
    pr = layout.find_layer(*PRBOUNDARY_CELL)
    device = [layout.find_layer(*ld) for ld in DEVICE_LAYERS]
    device = [i for i in device if i is not None]
    layer_index = {name: layout.find_layer(LAYERS[name], 0) for name in fill_layers}
    per_cell = {}
    outlines = db.Region()
    macros = defaultdict(db.Region)
    macro_list = []
    for inst in top.each_inst():
        cell = inst.cell
        ci = cell.cell_index()
        if ci not in per_cell:
            box = cell.bbox_per_layer(pr) if pr is not None else db.Box()
            has_device = any(not cell.bbox_per_layer(i).empty() for i in device)
            if box.empty() and has_device:
                box = cell.bbox()
            layers_on = [n for n, i in layer_index.items() if i is not None and not cell.bbox_per_layer(i).empty()]
            per_cell[ci] = (box, has_device or not box.empty(), layers_on)
        box, is_cell, layers_on = per_cell[ci]
        if not is_cell or box.empty():
            continue
        if inst.is_regular_array():
            trans = [inst.cplx_trans * db.ICplxTrans(inst.a * i + inst.b * j)
                     for i in range(inst.na) for j in range(inst.nb)]
        else:
            trans = [inst.cplx_trans]
        for t in trans:
            placed = box.transformed(t)
            outlines.insert(placed)
            if placed.area() >= macro_area:
                macro_list.append((cell.name, placed, layers_on))
                for n in layers_on:
                    macros[n].insert(placed)
    outlines.merge()
    return outlines, macros, macro_list


def read_base_fill(path, fill_layers):
    ly = db.Layout()
    ly.read(str(path))
    tops = ly.top_cells()
    if len(tops) != 1:
        sys.exit(f"{PROG}: {path} has {len(tops)} top cells")
    top = tops[0]
    result = {}
    for name in fill_layers:
        index = ly.find_layer(LAYERS[name], FILL_DT)
        boxes = []
        if index is not None:
            for shape in top.shapes(index).each():
                if not shape.is_box():
                    sys.exit(f"{PROG}: {path}: a {name} fill shape is not a box")
                b = shape.box
                boxes.append((b.left, b.bottom, b.right, b.top))
        result[name] = sorted(boxes)
    return result, ly, top


# per tile
def bucket_boxes(boxes, die, tile, halo):
    nx = -(-die.width() // tile)
    ny = -(-die.height() // tile)
    out = defaultdict(list)
    for b in boxes:
        i1 = max(0, (b[0] - halo - die.left) // tile)
        i2 = min(nx - 1, (b[2] + halo - die.left) // tile)
        j1 = max(0, (b[1] - halo - die.bottom) // tile)
        j2 = min(ny - 1, (b[3] + halo - die.bottom) // tile)
        for i in range(i1, i2 + 1):
            for j in range(j1, j2 + 1):
                out[(i, j)].append(b)
    return out


def run_tiles(pool, job, tasks):
    if pool is None:
        return [job(t) for t in tasks]
    return pool.map(job, tasks, chunksize=1)


def main():
    ap = argparse.ArgumentParser(description="Adds Activ and metal fill and the no-fill markers to a routed block's GDS.")
    ap.add_argument("input", type=Path, help="routed, merged GDS (not filled)")
    ap.add_argument("output", type=Path, help="filled GDS to write")
    ap.add_argument("--def", dest="def_file", type=Path, required=True, help="DEF of the block (DIEAREA)")
    ap.add_argument("--top", help="top cell (default: the only top cell)")
    ap.add_argument("--keep-away", type=Path, help="file of 'LAYER x1 y1 x2 y2 DISTANCE_UM' lines")
    ap.add_argument("--base-fill", type=Path, help="filled GDS whose fill is taken over (refill mode)")
    ap.add_argument("--refill", nargs="+", default=[], metavar="LAYER",
                    help="layers refilled against the new drawn shapes (with --base-fill)")
    ap.add_argument("--rules", type=Path, default=DEFAULT_RULES, help="the kit's sg13g2_tech_default.json")
    ap.add_argument("--manual-values", action="store_true",
                    help="take AFil_b, MFil_a1, MFil_b from the layout rules rev. 0.4 (0.42, 1.0, 0.42) "
                         "instead of the stricter JSON")
    ap.add_argument("--rule", action="append", default=[], metavar="KEY=VALUE",
                    help="override one rule value of the JSON (um)")
    ap.add_argument("--metal-target", type=float, default=0.50,
                    help="density (drawn + fill) up to which Metal1..Metal5 are filled, per tile (default 0.50)")
    ap.add_argument("--topmetal1-target", type=float, default=0.50,
                    help="same for TopMetal1 (default 0.50)")
    ap.add_argument("--layer-target", action="append", default=[], metavar="LAYER=DENSITY",
                    help="density of one layer that replaces --metal-target or --topmetal1-target for it")
    ap.add_argument("--gatpoly", choices=["auto", "on", "off"], default="auto",
                    help="GatPoly fill: auto = only if drawn GatPoly is below the kit's GFil.g")
    ap.add_argument("--macro-area", type=float, default=1000.0,
                    help="an instance outline of at least this area (um2) is a macro (default 1000)")
    ap.add_argument("--tile", type=float, default=200.0, help="tile size in um (default 200)")
    ap.add_argument("--threads", type=int, default=4, help="worker processes (default 4)")
    args = ap.parse_args()

    t_start = time.time()
    if args.refill and not args.base_fill:
        sys.exit(f"{PROG}: --refill needs --base-fill")
    if args.base_fill and not args.refill:
        sys.exit(f"{PROG}: --base-fill needs --refill LAYER ...")
    for name in args.refill:
        if name not in FILL_LAYERS + ["GatPoly"]:
            sys.exit(f"{PROG}: cannot refill {name}; layers: {', '.join(FILL_LAYERS + ['GatPoly'])}")
    for path in [args.input, args.def_file, args.rules, args.keep_away, args.base_fill]:
        if path is not None and not path.exists():
            sys.exit(f"{PROG}: no file {path}")

    overrides = {}
    for item in args.rule:
        key, _, value = item.partition("=")
        try:
            overrides[key] = float(value)
        except ValueError:
            sys.exit(f"{PROG}: --rule {item}: expected KEY=VALUE")
    rule = load_rules(args.rules, args.manual_values, overrides)
    specs = layer_specs(rule, args.metal_target, args.topmetal1_target)
    for item in args.layer_target:
        name, _, value = item.partition("=")
        if name not in FILL_LAYERS or name == "Activ":
            sys.exit(f"{PROG}: --layer-target {item}: no metal fill layer {name}")
        try:
            specs[name].target = float(value)
        except ValueError:
            sys.exit(f"{PROG}: --layer-target {item}: expected LAYER=DENSITY")

    layout = db.Layout()
    layout.read(str(args.input))
    if abs(layout.dbu - 0.001) > 1e-9:
        sys.exit(f"{PROG}: database unit {layout.dbu} um, expected 0.001")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            sys.exit(f"{PROG}: no cell {args.top} in {args.input}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"{PROG}: {len(tops)} top cells in {args.input}; name one with --top")
        top = tops[0]
    die = die_from_def(args.def_file)
    extent = top.bbox()
    if not die.contains(extent.p1) or not die.contains(extent.p2):
        print(f"{PROG}: warning: layout extent {extent.to_dtype(0.001)} reaches outside the die {die.to_dtype(0.001)}")
    for name in FILL_LAYERS + ["GatPoly", "TopMetal2"]:
        index = layout.find_layer(LAYERS[name], FILL_DT)
        if index is not None and not top.shapes(index).is_empty():
            sys.exit(f"{PROG}: {args.input} already has {name} fill ({LAYERS[name]}/{FILL_DT}); give the unfilled GDS")
    print(f"{PROG}: {args.input} top {top.name}, die {die.to_dtype(0.001)} um, read in {time.time() - t_start:.1f} s")

    # keep-outs that are not drawn shapes
    outlines, macros, macro_list = instance_outlines(layout, top, args.macro_area * 1e6, FILL_LAYERS + ["GatPoly"])
    macro_keepout = {}
    for name in FILL_LAYERS + ["GatPoly"]:
        if name in macros and not specs[name].cells_block:
            reg = macros[name].dup()
            reg.merge()
            macro_keepout[name] = reg.sized(specs[name].keepouts[0][1])
    print(f"{PROG}: {len(macro_list)} macros; fill keeps off them on "
          + ", ".join(f"{n}" for n in FILL_LAYERS if n in macro_keepout))
    keep_away = {}
    max_dist = 0
    if args.keep_away:
        for name, items in read_keep_away(args.keep_away).items():
            if name not in specs:
                sys.exit(f"{PROG}: keep-away on {name}, which is not filled")
            reg = db.Region()
            for box, dist in items:
                reg.insert(box.enlarged(dist, dist))
                max_dist = max(max_dist, dist)
            reg.merge()
            keep_away[name] = reg
            print(f"{PROG}: keep-away: {len(items)} rectangles on {name}")
    nofill = {}
    for name in FILL_LAYERS + ["GatPoly"]:
        index = layout.find_layer(LAYERS[name], NOFILL_DT)
        if index is None:
            continue
        reg = db.Region(top.begin_shapes_rec(index))
        reg.merge()
        # a marker that covers the whole die is the block's own (a filled
        # GDS read again); smaller ones are honoured
        if not reg.is_empty() and not (db.Region(die) - reg).is_empty():
            nofill[name] = reg
            print(f"{PROG}: honouring {reg.count()} {name}.nofill shapes of the input")

    halo = max([d for s in specs.values() for _, d in s.keepouts] + [max_dist]) + 2 * um(10)
    tile = um(args.tile)
    nx = -(-die.width() // tile)
    ny = -(-die.height() // tile)
    CTX.update(layout=layout, layout_top=top, die=die, tile=tile, halo=halo, specs=specs,
               cell_outlines=outlines, macro_keepout=macro_keepout, keep_away=keep_away, nofill=nofill)

    base = {}
    if args.base_fill:
        base, base_layout, base_top = read_base_fill(args.base_fill, FILL_LAYERS + ["GatPoly"])
        if abs(base_layout.dbu - layout.dbu) > 1e-12:
            sys.exit(f"{PROG}: {args.base_fill} has another database unit")
        CTX.update(base=base_layout, base_top=base_top)
        print(f"{PROG}: base fill {args.base_fill}: "
              + ", ".join(f"{n} {len(b)}" for n, b in base.items() if b))

    ctx_pool = multiprocessing.get_context("fork")
    pool = ctx_pool.Pool(args.threads) if args.threads > 1 else None
    tiles = [(i, j) for j in range(ny) for i in range(nx)]

    # GatPoly: measure first
    t0 = time.time()
    gat_area = sum(run_tiles(pool, gatpoly_area_job, tiles))
    gat_density = gat_area / die.area()
    gat_min = rule("GFil_g")
    fill_gatpoly = args.gatpoly == "on" or (args.gatpoly == "auto" and gat_density < gat_min)
    if "GatPoly" in args.refill:
        fill_gatpoly = True
    print(f"{PROG}: GatPoly drawn {gat_density:.2%} (kit minimum {gat_min:.0%}): "
          + ("fill" if fill_gatpoly else "no GatPoly fill") + f" [{time.time() - t0:.1f} s]")

    layers = [n for n in FILL_LAYERS if not args.base_fill or n in args.refill]
    for n in FILL_LAYERS:
        print(f"{PROG}:   {specs[n].describe()}")
    if fill_gatpoly:
        print(f"{PROG}:   {specs['GatPoly'].describe()}")

    # per-tile extra data: base fill boxes near the tile (refill)
    base_buckets = {n: bucket_boxes(base[n], die, tile, halo) for n in layers if n in base}

    copied = [n for n in FILL_LAYERS if args.base_fill and n not in args.refill]

    def tasks_for(names):
        result = []
        for (i, j) in tiles:
            extra = {}
            if args.base_fill:
                extra["base"] = {n: base_buckets[n].get((i, j), []) for n in names}
                extra["compare"] = copied
            result.append((i, j, names, extra))
        return result

    fill = {}
    stats = {}
    t0 = time.time()
    results = run_tiles(pool, tile_job, tasks_for(layers))
    for _, out in results:
        for name, (boxes, st) in out.items():
            fill.setdefault(name, []).extend(boxes)
            agg = stats.setdefault(name, defaultdict(int))
            for k, v in st.items():
                agg[k] += v
    print(f"{PROG}: filled {', '.join(layers)} in {nx}x{ny} tiles of {args.tile:g} um "
          f"[{time.time() - t0:.1f} s, {args.threads} processes]")

    if fill_gatpoly and (not args.base_fill or "GatPoly" in args.refill):
        t0 = time.time()
        # GatPoly fill keeps off the Activ fill too
        act_buckets = bucket_boxes(fill.get("Activ") or base.get("Activ", []), die, tile, halo)
        gat_buckets = bucket_boxes(base["GatPoly"], die, tile, halo) if args.base_fill else None
        gtasks = []
        for (i, j) in tiles:
            extra = {"blocked": act_buckets.get((i, j), [])}
            if gat_buckets is not None:
                extra["base"] = {"GatPoly": gat_buckets.get((i, j), [])}
            gtasks.append((i, j, ["GatPoly"], extra))
        for _, out in run_tiles(pool, tile_job, gtasks):
            for name, (boxes, st) in out.items():
                fill.setdefault(name, []).extend(boxes)
                agg = stats.setdefault(name, defaultdict(int))
                for k, v in st.items():
                    agg[k] += v
        print(f"{PROG}: filled GatPoly [{time.time() - t0:.1f} s]")
    if pool is not None:
        pool.close()
        pool.join()

    # refill: every layer that is not refilled keeps the base fill as it is
    if args.base_fill:
        for name in copied + (["GatPoly"] if "GatPoly" not in args.refill else []):
            fill[name] = list(base.get(name, []))
            changed = stats.get(name, {}).get("changed", 0)
            if changed:
                print(f"{PROG}: WARNING: drawn {name} differs from {args.base_fill} over {changed * 1e-6:.3f} um2 "
                      f"but {name} is not refilled: its copied fill may break the spacing")

    # write: fill boxes sorted, no-fill markers, no time stamps
    for name in sorted(fill, key=lambda n: (LAYERS[n])):
        index = layout.layer(LAYERS[name], FILL_DT)
        shapes = top.shapes(index)
        for b in sorted(set(fill[name])):
            shapes.insert(db.Box(*b))
    for name in NOFILL_LAYERS:
        shapes = top.shapes(layout.layer(LAYERS[name], NOFILL_DT))
        if not any(s.is_box() and s.box == die for s in shapes.each()):
            shapes.insert(die)
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    args.output.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(args.output), options)

    # summary
    print(f"{PROG}: wrote {args.output}")
    print(f"{'layer':10s} {'boxes':>9s} {'fill um2':>12s} {'drawn %':>8s} {'fill %':>7s} {'total %':>8s}  note")
    die_area = die.area()
    limits = {"Activ": (rule("AFil_g"), rule("AFil_g1")), "GatPoly": (rule("GFil_g"), None),
              "Metal1": (rule("M1_j"), rule("M1_k")), "TopMetal1": (rule("TM1_c"), rule("TM1_d"))}
    for n in range(2, 6):
        limits[f"Metal{n}"] = (rule("Mn_j"), rule("Mn_k"))
    for name in FILL_LAYERS + ["GatPoly"]:
        boxes = fill.get(name, [])
        area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        st = stats.get(name, {})
        drawn = st.get("drawn")
        if name == "GatPoly" and drawn is None:
            drawn = gat_area
        note = []
        if args.base_fill and name not in args.refill:
            note.append("copied from the base fill")
        if name in args.refill:
            note.append(f"kept {st.get('kept', 0)} base boxes, dropped {st.get('dropped', 0)}, added {st.get('new', 0)}")
        if st.get("rejected"):
            note.append(f"{st['rejected']} boxes dropped by the self-check")
        if name == "GatPoly" and not fill_gatpoly:
            note.append("not needed")
        lo, hi = limits.get(name, (None, None))
        if drawn is not None and lo is not None and (drawn + area) / die_area < lo:
            note.append(f"BELOW the kit's global minimum {lo:.0%}")
        if drawn is not None and hi is not None and (drawn + area) / die_area > hi:
            note.append(f"ABOVE the kit's global maximum {hi:.0%}")
        d = f"{drawn / die_area:8.2%}" if drawn is not None else f"{'':8s}"
        tot = f"{(drawn + area) / die_area:8.2%}" if drawn is not None else f"{'':8s}"
        print(f"{name:10s} {len(boxes):9d} {area * 1e-6:12.1f} {d} {area / die_area:7.2%} {tot}  {'; '.join(note)}")
    print(f"{PROG}: done in {time.time() - t_start:.1f} s")


if __name__ == "__main__":
    main()
