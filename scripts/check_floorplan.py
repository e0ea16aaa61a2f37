#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SRAM = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef(paths):
    macros = {}
    name = pin = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "pins": {}, "pin_y": []}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "RECT" and not pin.endswith("!"):
                macros[name]["pin_y"].append((float(words[2]) + float(words[4])) / 2)
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def plain(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units))
    components = {}
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", item)
        halo = re.search(r"\+ HALO (?:SOFT )?(\S+) (\S+) (\S+) (\S+)", item)
        components[plain(words[1])] = {
            "master": words[2],
            "at": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "orient": placed.group(4) if placed else None,
            "grid": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            "halo": [float(value) / units for value in halo.groups()] if halo else None,
        }
    pins = {}
    for item in statements(text, "PINS"):
        name = plain(item.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", item)
        placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", item)
        special = "+ SPECIAL" in item or re.search(r"\+ USE (POWER|GROUND)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "at": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
            "special": bool(special),
        }
    nets = {}
    layers = defaultdict(int)
    for item in statements(text, "NETS"):
        name = plain(item.split()[1])
        nets[name] = [(plain(comp), pin) for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])]
        for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", item):
            layers[layer] += 1
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "layers": layers}


class Check:
    def __init__(self):
        self.faults = []

    def expect(self, condition, message):
        if not condition:
            self.faults.append(message)
        return condition


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF and the flow's settings to the floorplan and scan plan.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--config", type=Path, default=Path("flow/config.tcl"))
    parser.add_argument("--derivative", type=Path, help="a derivative's settings, read after the config")
    parser.add_argument("--lef", type=Path, action="append", help="LEF files; default: the kit's cells and memories")
    parser.add_argument("--tolerance", type=float, default=5.0, help="utilization tolerance in points")
    args = parser.parse_args()

    for path in (args.def_file, args.config, args.derivative):
        if path and not path.exists():
            sys.exit(f"check_floorplan: FAIL: no file {path}")
    settings = read_settings(args.config)
    if args.derivative:
        settings.update(read_settings(args.derivative))
    lefs = args.lef or [PLATFORM / "lef" / "sg13g2_stdcell.lef", *sorted((SRAM / "lef").glob("RM_IHPSG13_*.lef"))]
    library = read_lef(lefs)
    design = read_def(args.def_file)
    check = Check()
    components = design["components"]
    pins = design["pins"]

    # core from the rows
    if not check.expect(design["rows"], "the DEF has no rows"):
        report(check, {})
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[0] + row[2] for row in design["rows"])
    row_height = library.get("sg13g2_inv_1", {"size": (0, 3.78)})["size"][1]
    core_y1 = max(row[1] for row in design["rows"]) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    # utilization
    fill = set(settings.get("fill_cells", "").split())
    cell_area = macro_area = 0.0
    missing = set()
    for component in components.values():
        master = component["master"]
        if master in fill or master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        if master not in library:
            missing.add(master)
            continue
        width, height = library[master]["size"]
        if master.startswith("RM_IHPSG13"):
            macro_area += width * height
        else:
            cell_area += width * height
    check.expect(not missing, f"masters without LEF: {', '.join(sorted(missing))}")
    utilization = 100 * (cell_area + macro_area) / core_area
    aim = 100 * float(settings["utilization"])
    bank = library[settings["bank_macro"]]["size"]
    least_width = 2 * bank[0] + float(settings["bank_gap_min"])
    set_by_banks = core_x1 - core_x0 < least_width + 1.0
    if set_by_banks:
        check.expect(utilization <= aim + args.tolerance,
                     f"utilization {utilization:.1f}% is over {aim:.0f}% in a core whose width the bank rows set")
    else:
        check.expect(abs(utilization - aim) <= args.tolerance,
                     f"utilization {utilization:.1f}% is not within {args.tolerance:.0f} points of {aim:.0f}%")
    ratio = (core_y1 - core_y0) / (core_x1 - core_x0)
    check.expect(abs(ratio - float(settings["aspect_ratio"])) < 0.02,
                 f"core is {ratio:.3f} tall to 1 wide, not {settings['aspect_ratio']}")

    # memories
    halo = float(settings["macro_halo"])
    memories = {}
    for name, component in components.items():
        if not component["master"].startswith("RM_IHPSG13"):
            continue
        check.expect(component["at"] is not None, f"{name} is not placed")
        if component["at"] is None:
            continue
        width, height = library[component["master"]]["size"]
        x, y = component["at"]
        if component["orient"] not in ("N", "FS"):
            check.faults.append(f"{name} is turned {component['orient']}, not R0 or MX")
        pin_y = library[component["master"]]["pin_y"]
        pins_low = sum(pin_y) / max(len(pin_y), 1) < height / 2
        facing = "south" if pins_low == (component["orient"] == "N") else "north"
        memories[name] = {"box": (x, y, x + width, y + height), "orient": ORIENT.get(component["orient"]), "facing": facing}
        check.expect(all(value % 5 == 0 for value in component["grid"]), f"{name} is off the manufacturing grid")
        check.expect(component["halo"] is not None and min(component["halo"]) >= halo - 0.01,
                     f"{name} has no keep-out of {halo} um")
        for row in design["rows"]:
            inside_x = row[0] < x + width + halo - 0.01 and row[0] + row[2] > x - halo + 0.01
            inside_y = row[1] < y + height + halo - 0.01 and row[1] + row_height > y - halo + 0.01
            if inside_x and inside_y:
                check.faults.append(f"a row at ({row[0]:.2f}, {row[1]:.2f}) enters the keep-out of {name}")
                break

    def memory(pattern):
        found = [name for name in memories if re.search(pattern, name)]
        check.expect(len(found) == 1, f"{len(found)} memories match {pattern}")
        return memories[found[0]] if len(found) == 1 else None

    rows = {}
    for branch, (orient, facing) in enumerate([("R0", "south"), ("MX", "north"), ("R0", "south"), ("MX", "north")]):
        pair = [memory(rf"u_branch\[{branch}\].*u_bank\[{bank_index}\]") for bank_index in (0, 1)]
        if None in pair:
            continue
        for bank_index, placed in enumerate(pair):
            label = f"branch {branch} bank {bank_index}"
            check.expect(placed["orient"] == orient, f"{label} is {placed['orient']}, not {orient}")
            check.expect(placed["facing"] == facing, f"{label} faces {placed['facing']}, not {facing}")
        check.expect(abs(pair[0]["box"][0] - core_x0) < 0.01, f"branch {branch} bank 0 is not flush with the west core edge")
        check.expect(abs(pair[1]["box"][2] - core_x1) < 0.01, f"branch {branch} bank 1 is not flush with the east core edge")
        check.expect(abs(pair[0]["box"][1] - pair[1]["box"][1]) < 0.01, f"branch {branch} banks are not in one row")
        gap = pair[1]["box"][0] - pair[0]["box"][2]
        check.expect(gap >= float(settings["bank_gap_min"]) - 0.01, f"branch {branch} gap is {gap:.1f} um")
        rows[branch] = pair[0]["box"]
    if len(rows) == 4:
        check.expect(abs(rows[0][3] - core_y1) < 0.01, "branch 0 banks are not flush with the north core edge")
        check.expect(abs(rows[3][1] - core_y0) < 0.01, "branch 3 banks are not flush with the south core edge")
        check.expect(rows[0][1] > rows[1][3] and rows[1][1] > rows[2][3] and rows[2][1] > rows[3][3],
                     "bank rows are not in the order of their branches, north to south")
        for name, upper, lower, width in (("A", 0, 1, "channel_a"), ("B", 2, 3, "channel_b")):
            channel = rows[upper][1] - rows[lower][3]
            check.expect(abs(channel - float(settings[width])) < 1.0, f"channel {name} is {channel:.1f} um")
        band = (rows[2][3], rows[1][1])
        for pattern, orient, facing in ((r"u_decision\[0\]", "R0", "south"), (r"u_decision\[1\]", "MX", "north"),
                                        (r"u_output\[0\]", "R0", "south"), (r"u_output\[1\]", "MX", "north")):
            placed = memory(pattern)
            if placed is None:
                continue
            check.expect(placed["orient"] == orient and placed["facing"] == facing,
                         f"{pattern} is {placed['orient']} facing {placed['facing']}, not {orient} facing {facing}")
            check.expect(band[0] < placed["box"][1] and placed["box"][3] < band[1], f"{pattern} is not in the central band")
        for pattern in (r"u_output\[0\]", r"u_output\[1\]"):
            placed = memory(pattern)
            if placed:
                check.expect(abs(placed["box"][2] - core_x1) < 0.01, f"{pattern} is not flush with the east core edge")

        # pins
        die_x0, die_y0, die_x1, die_y1 = design["die"]

        def edge(pin):
            x, y = pin["at"]
            sides = {"west": abs(x - die_x0), "east": abs(x - die_x1), "south": abs(y - die_y0), "north": abs(y - die_y1)}
            return min(sides, key=sides.get)

        spans = {"A": (rows[1][3], rows[0][1]), "B": (rows[3][3], rows[2][1]), "band": band}
        plan = []
        for bit in range(214):
            branch = bit // 52
            plan.append((f"in_data[{bit}]", "west", {0: "A", 1: "A", 2: "B", 3: "B"}.get(branch, "band")))
        plan += [(name, "west", "band") for name in ("in_valid", "in_ready", "core_clk", "core_rst_n")]
        for name in pins:
            if name.startswith(("out_", "ahb_")):
                plan.append((name, "east", "band"))
            elif name.startswith(("scan_", "test_mode", "fabric_clk")):
                plan.append((name, "east", None))
        for name, side, span in plan:
            pin = pins.get(name)
            if not check.expect(pin is not None and pin["at"] is not None, f"pin {name} is missing or unplaced"):
                continue
            check.expect(edge(pin) == side, f"pin {name} is on the {edge(pin)} edge, not the {side}")
            if span:
                low, high = spans[span]
                check.expect(low <= pin["at"][1] <= high, f"pin {name} at y {pin['at'][1]:.1f} is outside {span} ({low:.1f} to {high:.1f})")
        for name, pin in pins.items():
            if not pin["special"]:
                check.expect(pin["layer"] in SIGNAL_LAYERS, f"pin {name} is on {pin['layer']}")

    # signal layers
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        check.expect(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"setting {key} {settings[key]} leaves Metal1 to Metal5")
    for layer in design["layers"]:
        check.expect(layer in SIGNAL_LAYERS, f"signal wires on {layer}")

    # scan chains
    chains = scan_chains(design, library, settings, check)
    report(check, {
        "core": f"{core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um",
        "utilization": f"{utilization:.1f}% ({cell_area:.0f} um2 of cells, {macro_area:.0f} um2 of memories)"
                       + (", width set by the bank rows" if set_by_banks else ""),
        "chains": chains,
    })


def scan_chains(design, library, settings, check):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    for net, members in nets.items():
        for member in members:
            net_of[member] = net
    scan_masters = set(re.findall(r"sg13g2_sdf\w+", settings.get("scan_map", "")))
    if not scan_masters:
        scan_masters = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}

    def driver(net):
        for comp, pin in nets.get(net, []):
            if comp == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
                continue
            master = components.get(comp, {}).get("master", "")
            if library.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
                return (comp, pin)
        return None

    def through(comp):
        master = components[comp]["master"]
        if re.match(r"sg13g2_(buf|inv|dlygate)", master):
            return "A"
        if re.match(r"sg13g2_\w*gcp", master):
            return "CLK"
        return None

    def source(member):
        for _ in range(64):
            net = net_of.get(member)
            found = driver(net) if net else None
            if found is None:
                return None
            if found[0] == "PIN":
                return found
            pin = through(found[0])
            if pin is None:
                return found
            member = (found[0], pin)
        return None

    core_clock = settings.get("scan_core_clock", "core_clk")
    fabric_clock = settings.get("scan_fabric_clock", "fabric_clk")
    first_stage = re.compile(settings.get("sync_first_stage", r"\.stage\[0\]").replace("\\\\", "\\"))
    count_core = int(settings.get("scan_chains_core", 7))
    count_fabric = int(settings.get("scan_chains_fabric", 1))
    lengths = []
    seen = set()
    for index in range(count_core + count_fabric):
        clock = core_clock if index < count_core else fabric_clock
        end = source(("PIN", f"scan_out[{index}]"))
        flops = []
        while end is not None and end[0] != "PIN" and components[end[0]]["master"] in scan_masters and end[0] not in seen:
            seen.add(end[0])
            flops.append(end[0])
            end = source((end[0], "SCD"))
        if not check.expect(end == ("PIN", f"scan_in[{index}]"), f"chain {index} does not run from scan_in[{index}] to scan_out[{index}] through scan flops"):
            lengths.append(0)
            continue
        if check.expect(flops, f"chain {index} holds no flop"):
            check.expect(not first_stage.search(flops[0]), f"chain {index} ends on the synchronizer first stage {flops[0]}")
        clocks = defaultdict(int)
        for flop in flops:
            found = source((flop, "CLK"))
            clocks[found[1] if found and found[0] == "PIN" else "none"] += 1
        check.expect(set(clocks) == {clock}, f"chain {index} is clocked by {dict(clocks)}, not {clock} alone")
        lengths.append(len(flops))
    # unused spare flops have their clock on a tie cell and belong to no chain
    def tied_clock(name):
        found = source((name, "CLK"))
        return found is not None and found[0] != "PIN" and components[found[0]]["master"].startswith("sg13g2_tie")
    unchained = [name for name, component in components.items()
                 if component["master"] in scan_masters and name not in seen and not tied_clock(name)]
    check.expect(not unchained, f"{len(unchained)} scan flops are on no chain, such as {unchained[:3]}")
    return f"{len(lengths)} chains of {', '.join(str(length) for length in lengths)} flops"


def report(check, figures):
    for key, value in figures.items():
        print(f"check_floorplan: {key}: {value}")
    if check.faults:
        for fault in check.faults:
            print(f"check_floorplan: FAIL: {fault}")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
