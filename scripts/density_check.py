#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.rdb as rdb

PROG = "density_check"
DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/density.drc"

# block targets, in %: (global min, global max, window min, window max)
TARGETS = {
    "Activ": (35.0, 55.0, 25.0, 65.0),
    "GatPoly": (15.0, None, None, None),
    "Metal1": (35.0, 60.0, 25.0, 75.0),
    "Metal2": (35.0, 60.0, 25.0, 75.0),
    "Metal3": (35.0, 60.0, 25.0, 75.0),
    "Metal4": (35.0, 60.0, 25.0, 75.0),
    "Metal5": (35.0, 60.0, 25.0, 75.0),
    "TopMetal1": (25.0, 70.0, None, None),
}
NOT_OWNED = ["TopMetal2", "LBE"]
REPORT_LAYERS = list(TARGETS) + NOT_OWNED

# deck rules (report categories) -> (layer, kind); kind: global/window, min/max
RULES = {"AFil.g": ("Activ", "global", "min"), "AFil.g1": ("Activ", "global", "max"),
         "AFil.g2": ("Activ", "window", "min"), "AFil.g3": ("Activ", "window", "max"),
         "GFil.g": ("GatPoly", "global", "min"),
         "TM1.c": ("TopMetal1", "global", "min"), "TM1.d": ("TopMetal1", "global", "max"),
         "TM2.c": ("TopMetal2", "global", "min"), "TM2.d": ("TopMetal2", "global", "max"),
         "LBE.i": ("LBE", "global", "max")}
for _n in range(1, 6):
    RULES[f"M{_n}.j"] = (f"Metal{_n}", "global", "min")
    RULES[f"M{_n}.k"] = (f"Metal{_n}", "global", "max")
    RULES[f"M{_n}Fil.h"] = (f"Metal{_n}", "window", "min")
    RULES[f"M{_n}Fil.k"] = (f"Metal{_n}", "window", "max")
SLIT = {"M1": "Metal1", "M2": "Metal2", "M3": "Metal3", "M4": "Metal4", "M5": "Metal5",
        "TM1": "TopMetal1", "TM2": "TopMetal2"}
for _a, _l in SLIT.items():
    RULES[f"Slt.i_{_a}"] = (_l, "slit", None)

LOG_LINE = re.compile(r"^\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [+-]\d{4}: Memory Usage \(\d+K\) : ?(.*)$")
NUM = r"([-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"
BOX = re.compile(r"\(" + NUM + "," + NUM + ";" + NUM + "," + NUM + r"\)")


class Failure:
    def __init__(self):
        self.items = []

    def add(self, text):
        self.items.append(text)


def die_from_def(path):
    units = 1000.0
    with open(path) as f:
        for line in f:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words and words[0] == "DIEAREA":
                nums = [float(w) for w in re.findall(r"[-+]?\d+(?:\.\d+)?", line)]
                if len(nums) != 4:
                    sys.exit(f"{PROG}: DIEAREA of {path} is not a rectangle")
                x1, y1, x2, y2 = (v / units for v in nums)
                return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
    sys.exit(f"{PROG}: no DIEAREA in {path}")


def run_deck(gds, top, out_dir, threads, stem):
    # the deck takes relative paths from the GDS's folder
    out_dir = out_dir.resolve()
    gds = gds.resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    report = out_dir / f"{stem}.lyrdb"
    log = out_dir / f"{stem}.log"
    out = out_dir / f"{stem}.out"
    for p in (report, log):
        if p.exists():
            p.unlink()
    cmd = ["klayout", "-b", "-r", str(DECK), "-rd", f"input={gds}", "-rd", f"report={report}",
           "-rd", f"log={log}", "-rd", f"threads={threads}"]
    if top:
        cmd += ["-rd", f"topcell={top}"]
    print(f"{PROG}: {' '.join(cmd)}")
    t0 = time.time()
    with open(out, "w") as f:
        rc = subprocess.call(cmd, stdout=f, stderr=subprocess.STDOUT)
    print(f"{PROG}: deck finished with exit code {rc} in {time.time() - t0:.0f} s (output {out})")
    return log, report, rc


# messages of the deck's log and the density report's figures
def parse_log(path, fail):
    messages = []
    try:
        lines = Path(path).read_text(encoding="utf-8", errors="replace").splitlines()
    except OSError as exc:
        fail.add(f"cannot read the log {path}: {exc}")
        return None
    for number, line in enumerate(lines, 1):
        if line.startswith("# Logfile created"):
            continue
        m = LOG_LINE.match(line)
        if not m:
            fail.add(f"log line {number} cannot be parsed: {line[:100]}")
            continue
        messages.append(m.group(1).rstrip())
    info = {"messages": messages, "areas": {}, "densities": {}, "rules": set()}
    for msg in messages:
        m = re.match(r"Executing rule (\S+)$", msg)
        if m:
            info["rules"].add(m.group(1))
    # chip area the deck took
    for msg in messages:
        m = re.match(r"No prBoundary found\. Using layout extent for chip area: " + NUM + r" um\^2\.$", msg)
        if m:
            info["chip_source"], info["chip_area"] = "layout extent", float(m.group(1))
        m = re.match(r"Using prBoundary \(189/0\) for chip area: " + NUM + r" um\^2\.$", msg)
        if m:
            info["chip_source"], info["chip_area"] = "prBoundary 189/0", float(m.group(1))
        m = re.match(r"Using EdgeSeal\.boundary \(39/4\) for chip area: " + NUM + r" um\^2\.$", msg)
        if m:
            info["chip_source"], info["chip_area"] = "EdgeSeal.boundary 39/4", float(m.group(1))
        m = re.match(r"Using bbox (\(.*\)) for density window origin\.$", msg)
        if m:
            b = BOX.match(m.group(1))
            if not b:
                fail.add(f"chip bbox cannot be parsed: {msg}")
            else:
                info["chip_bbox"] = tuple(float(v) for v in b.groups())
        m = re.match(r"prboundary_drw has (\d+) polygons$", msg)
        if m:
            info["prboundary"] = int(m.group(1))
        if msg.startswith("KLayout DRC run for density table completed in"):
            info["completed"] = msg
    # the density report section: every line must be understood
    try:
        start = next(i for i, msg in enumerate(messages) if msg.strip().rstrip("#").strip() == "Density Report")
    except StopIteration:
        fail.add("the log has no Density Report section")
        return info
    for msg in messages[start + 1:]:
        s = msg.strip()
        if s == "" or set(s) <= {"#"} or set(s) <= {"-"} or s == "Layer areas and percentages (units: um^2)":
            continue
        if s.startswith("KLayout DRC run for density table completed in"):
            break
        m = re.match(r"Total Area\s*=\s*" + NUM + r" um\^2$", s)
        if m:
            info["total_area"] = float(m.group(1))
            continue
        m = re.match(r"(\S+)\s+Area\s*=\s*" + NUM + r" µm²$", s)
        if m:
            info["areas"][m.group(1)] = float(m.group(2))
            continue
        m = re.match(r"(\S+)\s+Density %\s*=\s*" + NUM + r"%(\s+\[.*\])?$", s)
        if m:
            info["densities"][m.group(1)] = float(m.group(2))
            continue
        fail.add(f"density report line cannot be parsed: {s}")
    return info


# the report's categories and the figures of their items
def parse_report(path, fail):
    db = rdb.ReportDatabase("")
    try:
        db.load(str(path))
    except Exception as exc:  # klayout raises RuntimeError for a bad file
        fail.add(f"cannot read the report {path}: {exc}")
        return None
    cats = {}
    for cat in db.each_category():
        cats[cat.name()] = {"id": cat.rdb_id(), "count": cat.num_items(), "items": []}
    by_id = {c["id"]: name for name, c in cats.items()}
    for item in db.each_item():
        name = by_id.get(item.category_id())
        texts = []
        for value in item.each_value():
            if value.is_string():
                texts.append(value.string())
        fields = {}
        for t in texts:
            m = re.match(r"(\w+)\s*:\s*(.*)$", t)
            if m:
                fields[m.group(1)] = m.group(2).strip()
        cats[name]["items"].append((texts, fields))
    return cats


def main():
    ap = argparse.ArgumentParser(description="Runs the kit's density deck on a GDS and judges the layers that the block owns.")
    ap.add_argument("gds", type=Path, help="GDS to check")
    ap.add_argument("--top", default="bazarduzu_icic", help="top cell (default bazarduzu_icic)")
    src = ap.add_mutually_exclusive_group(required=True)
    src.add_argument("--def", dest="def_file", type=Path, help="DEF of the block: its DIEAREA is the die")
    src.add_argument("--die", help="die as x1,y1,x2,y2 in um")
    ap.add_argument("--out-dir", type=Path, help="where the deck writes (default: beside the GDS)")
    ap.add_argument("--threads", type=int, default=4, help="deck threads (default 4)")
    ap.add_argument("--log", type=Path, help="log of a deck run made before (with --report: no new run)")
    ap.add_argument("--report", type=Path, help="report (.lyrdb) of that run")
    args = ap.parse_args()

    fail = Failure()
    if args.def_file:
        die = die_from_def(args.def_file)
    else:
        try:
            die = tuple(float(v) for v in args.die.split(","))
            assert len(die) == 4
        except (ValueError, AssertionError):
            sys.exit(f"{PROG}: --die x1,y1,x2,y2")
    die_area = (die[2] - die[0]) * (die[3] - die[1])

    if bool(args.log) != bool(args.report):
        sys.exit(f"{PROG}: --log and --report go together")
    if args.log:
        log, report = args.log, args.report
        print(f"{PROG}: judging the deck run of {args.gds}: {log}, {report}")
    else:
        if not args.gds.exists():
            sys.exit(f"{PROG}: no file {args.gds}")
        out_dir = args.out_dir or args.gds.parent
        log, report, rc = run_deck(args.gds.resolve(), args.top, out_dir, args.threads, args.gds.stem + "_density")
        if rc != 0:
            fail.add(f"the deck exited with code {rc}")

    info = parse_log(log, fail)
    cats = parse_report(report, fail) if Path(report).exists() else None
    if cats is None and Path(report).exists() is False:
        fail.add(f"no report {report}")

    if info is not None:
        if "completed" not in info:
            fail.add("the deck did not run to its end (no 'completed' line in the log)")
        expected = set(RULES)
        missing = sorted(r for r in expected if r not in info["rules"])
        if missing:
            fail.add("rules missing from the log: " + ", ".join(missing))
        # the chip area must be the die
        src = info.get("chip_source")
        bbox = info.get("chip_bbox")
        print(f"{PROG}: chip area taken by the deck: {src or '?'}, "
              f"{info.get('chip_area', float('nan')):.2f} um2, bbox {bbox}; die {die} = {die_area:.2f} um2")
        if info.get("prboundary"):
            print(f"{PROG}: the GDS has {info['prboundary']} prBoundary 189/0 shapes: the deck uses them")
        if src is None or bbox is None:
            fail.add("the log does not say which area the deck took as the chip")
        else:
            if any(abs(a - b) > 0.0005 for a, b in zip(bbox, die)):
                fail.add(f"the deck's chip bbox {bbox} is not the die {die}")
            if abs(info["chip_area"] - die_area) > 1e-6 * die_area:
                fail.add(f"the deck's chip area {info['chip_area']:.2f} um2 is not the die's {die_area:.2f} um2")
        if "total_area" not in info:
            fail.add("no Total Area line in the density report")
        elif abs(info["total_area"] - die_area) > 1e-6 * die_area + 0.01:
            fail.add(f"Total Area {info['total_area']:.2f} um2 is not the die's {die_area:.2f} um2")
        for layer in REPORT_LAYERS:
            if layer not in info["densities"] or layer not in info["areas"]:
                fail.add(f"no area or density line for {layer} in the density report")

    # the report: every category known, every item readable
    windows = {}
    marked = {}
    if cats is not None:
        for name, cat in sorted(cats.items()):
            if name not in RULES:
                fail.add(f"report category {name} is not a known density rule")
                continue
            layer, kind, mode = RULES[name]
            marked[name] = cat["count"]
            for texts, fields in cat["items"]:
                if kind == "slit":
                    continue
                try:
                    ratio = float(fields["ratio_percent"])
                except (KeyError, ValueError):
                    fail.add(f"{name}: a marker without a readable ratio_percent: {texts[:3]}")
                    continue
                if kind == "window":
                    wb = fields.get("window_bbox_um", "?")
                    windows.setdefault((layer, mode), []).append((ratio, wb))
        for slit in [f"Slt.i_{a}" for a in SLIT]:
            if slit not in cats:
                fail.add(f"report section {slit} missing (the deck writes it on every run)")

    # judge
    print()
    print(f"{'layer':10s} {'global %':>9s}  {'target %':9s} {'800 um windows (the deck lists only breaking ones)':50s} verdict")
    for layer in REPORT_LAYERS:
        dens = info["densities"].get(layer) if info else None
        owned = layer in TARGETS
        gmin, gmax, wmin, wmax = TARGETS.get(layer, (None, None, None, None))
        target = (f"{gmin:g}.." if gmin is not None else "..") + (f"{gmax:g}" if gmax is not None else "")
        problems = []
        if owned and dens is not None:
            if gmin is not None and dens < gmin:
                problems.append(f"global {dens:.2f}% < {gmin:g}%")
            if gmax is not None and dens > gmax:
                problems.append(f"global {dens:.2f}% > {gmax:g}%")
        window_text = []
        for mode in ("min", "max"):
            lst = windows.get((layer, mode), [])
            if lst:
                worst = min(lst) if mode == "min" else max(lst)
                nums = re.findall(NUM, worst[1])
                where = "({:.0f},{:.0f})-({:.0f},{:.0f})".format(*map(float, nums)) if len(nums) == 4 else worst[1]
                window_text.append(f"{len(lst)} {'below' if mode == 'min' else 'above'}, worst {worst[0]:.2f}% {where}")
                if owned:
                    problems.append(f"{len(lst)} windows {'below' if mode == 'min' else 'above'} limit")
        if not window_text:
            window_text.append("none breaks a limit" if layer in ("Activ",) or layer.startswith("Metal") else "-")
        deck_marks = sorted(f"{r}:{n}" for r, n in marked.items() if RULES[r][0] == layer and n)
        if owned and deck_marks:
            problems.append("deck markers " + " ".join(deck_marks))
        if owned:
            verdict = "FAIL: " + "; ".join(problems) if problems else "ok"
            for p in problems:
                fail.add(f"{layer}: {p}")
        else:
            verdict = "the chip's, not judged" + (f" (deck: {' '.join(deck_marks)})" if deck_marks else "")
        dtext = f"{dens:9.2f}" if dens is not None else f"{'?':>9s}"
        print(f"{layer:10s} {dtext}  {target:9s} {'; '.join(window_text):50s} {verdict}")
    print()
    if fail.items:
        for item in dict.fromkeys(fail.items):
            print(f"{PROG}: FAIL: {item}")
        print(f"{PROG}: FAIL ({len(dict.fromkeys(fail.items))} problems)")
        return 1
    print(f"{PROG}: PASS: Activ, GatPoly, Metal1..Metal5 and TopMetal1 meet the block's targets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
