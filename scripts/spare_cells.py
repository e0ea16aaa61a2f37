import argparse
import bisect
import collections
import math
import re
import sys

CLOCK_PORTS = ("core_clk", "fabric_clk")
FANOUT_LIMIT = 8

# spare mix by master
MIX = [
    ("inverter", r"sg13g2_inv_\d+$"),
    ("buffer", r"sg13g2_buf_\d+$"),
    ("delay", r"sg13g2_dlygate4sd\d_\d+$"),
    ("nand2", r"sg13g2_nand2_\d+$"),
    ("nor2", r"sg13g2_nor2_\d+$"),
    ("a21oi", r"sg13g2_a21oi_\d+$"),
    ("o21ai", r"sg13g2_o21ai_\d+$"),
    ("mux2", r"sg13g2_mux2_\d+$"),
    ("xor2", r"sg13g2_xor2_\d+$"),
    ("flop", r"sg13g2_sdfrbp_1$"),
    ("tielo", r"sg13g2_tielo$"),
    ("tiehi", r"sg13g2_tiehi$"),
]


def fail(message):
    print(f"spare cells: FAIL: {message}")
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        name = kind = pin = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] in ("MACRO", "SITE") and name is None:
                name, kind = words[1], words[0]
                if kind == "MACRO":
                    masters[name] = {"class": "", "size": None, "outputs": set(), "inputs": set()}
            elif name and kind == "MACRO" and words[:1] == ["CLASS"] and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"] and pin is None:
                size = (float(words[1]), float(words[3]))
                if kind == "MACRO":
                    masters[name]["size"] = size
                else:
                    sites[name] = size
            elif name and kind == "MACRO" and words[:1] == ["PIN"] and pin is None:
                pin = words[1]
            elif pin and words[:1] == ["DIRECTION"]:
                direction = words[1].rstrip(";")
                if direction == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif direction == "INPUT":
                    masters[name]["inputs"].add(pin)
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name] and pin is None:
                name = kind = None
    return masters, sites


# layout
# the header statements, components and nets are read line by line, and
# any line that fits none of them fails the check; the sections whose
# contents are not needed are skipped to their end
SKIPPED = ("VIAS", "NONDEFAULTRULES", "PINS", "BLOCKAGES", "SPECIALNETS", "PROPERTYDEFINITIONS", "REGIONS",
           "GROUPS", "FILLS", "SCANCHAINS")
HEADER = re.compile(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|DIEAREA|TRACKS|GCELLGRID)\b.*;$")
ROW = re.compile(r"ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
COMPONENT = re.compile(r"- (\S+) (\S+)((?: \+ .*)?) ;$")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")


class Layout:

    def __init__(self, path):
        self.path = path
        self.scale = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.parse()

    def parse(self):
        section = None
        declared = {}
        statement = []
        ended = False
        for number, line in enumerate(open(self.path), 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if ended:
                raise ValueError(f"line {number} after END DESIGN: '{text[:80]}'")
            if section in SKIPPED:
                if text == f"END {section}":
                    section = None
                continue
            if section == "COMPONENTS":
                if text == "END COMPONENTS":
                    section = None
                    continue
                statement.append(text)
                if text.endswith(";"):
                    self.component(" ".join(statement), number)
                    statement = []
                continue
            if section == "NETS":
                if text == "END NETS":
                    section = None
                    continue
                if text.startswith("- ") or statement:
                    statement.append(text)
                    if text.endswith(";"):
                        self.net(" ".join(statement), number)
                        statement = []
                    continue
                raise ValueError(f"line {number} outside a net: '{text[:80]}'")

            # top level
            words = text.split()
            if words[0] in ("COMPONENTS", "NETS") and len(words) == 3 and words[2] == ";":
                section = words[0]
                declared[section] = int(words[1])
            elif words[0] in SKIPPED:
                section = words[0]
            elif text.startswith("UNITS DISTANCE MICRONS"):
                self.scale = int(words[3])
            elif ROW.fullmatch(text):
                self.rows.append(ROW.fullmatch(text).groups())
            elif HEADER.fullmatch(text):
                pass
            elif text == "END DESIGN":
                ended = True
            else:
                raise ValueError(f"line {number} unparsed: '{text[:80]}'")
        if section or statement:
            raise ValueError(f"the file ends inside {section or 'a statement'}")
        if not ended or not self.scale or not self.rows:
            raise ValueError("no END DESIGN, units or rows")
        for section, found in (("COMPONENTS", self.components), ("NETS", self.nets)):
            if section not in declared:
                raise ValueError(f"no {section} section")
            if len(found) != declared[section]:
                raise ValueError(f"read {len(found)} of {declared[section]} {section.lower()}")

    def component(self, text, number):
        found = COMPONENT.fullmatch(text)
        if not found:
            raise ValueError(f"component ending on line {number} unparsed: '{text[:80]}'")
        name, master, rest = found.groups()
        place = PLACEMENT.search(rest)
        self.components[unescape(name)] = (master, (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None)

    def net(self, text, number):
        head = re.match(r"- (\S+)((?: \( [^()]* \))*)", text)
        rest = text[head.end():].strip() if head else ""
        if not head or not (rest == ";" or rest.startswith("+ ")) or not rest.endswith(";"):
            raise ValueError(f"net ending on line {number} unparsed: '{text[:80]}'")
        pins = CONNECTION.findall(head.group(2))
        if len(pins) != head.group(2).count("("):
            raise ValueError(f"net ending on line {number}: unparsed connection in '{head.group(2)[:80]}'")
        self.nets[unescape(head.group(1))] = [(unescape(instance), pin) for instance, pin in pins]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


class Design:

    def __init__(self, layout, masters, sites):
        self.layout = layout
        self.masters = masters
        self.sites = sites
        for name, (master, _) in layout.components.items():
            if master not in masters or masters[master]["size"] is None:
                raise ValueError(f"{name} is a {master}, which no LEF gives a size")
        for site, *_ in layout.rows:
            if site not in sites:
                raise ValueError(f"row site {site} is in no LEF")
        self.pins = collections.defaultdict(dict)
        self.drivers = {}
        self.loads = {}
        for net, connections in layout.nets.items():
            drivers = []
            loads = []
            for instance, pin in connections:
                if instance == "PIN":
                    (drivers if pin in CLOCK_PORTS else loads).append((instance, pin))
                    continue
                if instance not in layout.components:
                    raise ValueError(f"net {net} names no component {instance}")
                self.pins[instance][pin] = net
                (drivers if pin in self.master(instance)["outputs"] else loads).append((instance, pin))
            self.drivers[net] = drivers
            self.loads[net] = loads

    def master(self, instance):
        return self.masters[self.layout.components[instance][0]]

    def centre(self, instance):
        master, place = self.layout.components[instance]
        if place is None:
            raise ValueError(f"{instance} is not placed")
        x, y, orient = place
        width, height = self.masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        scale = self.layout.scale
        return x / scale + width / 2, y / scale + height / 2

    def driven_by_tie(self, net):
        return any(instance != "PIN" and re.match(r"sg13g2_tie", self.layout.components[instance][0])
                   for instance, _ in self.drivers.get(net, []))

    # a constant that repair has buffered still comes from a tie cell
    def tied_through_buffers(self, net):
        for _ in range(64):
            if self.driven_by_tie(net):
                return True
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1 or drivers[0][0] == "PIN":
                return False
            instance = drivers[0][0]
            if not re.match(r"sg13g2_(buf|inv|dlygate)", self.layout.components[instance][0]):
                return False
            net = self.pins[instance].get("A")
        return False


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# spares by type and cluster
def read_spares(design):
    spares = collections.defaultdict(list)
    clusters = collections.defaultdict(list)
    for name, (master, _) in design.layout.components.items():
        if not name.startswith("spare_"):
            continue
        found = re.match(r"spare_(\d+)_", name)
        kind = next((kind for kind, pattern in MIX if re.match(pattern, master)), None)
        if not found or kind is None:
            raise ValueError(f"{name} ({master}) is no type of the spare mix")
        spares[kind].append(name)
        clusters[int(found.group(1))].append(name)
    return spares, clusters


# the inputs of every spare gate are tied and its outputs unloaded, so that
# none of them is in use or in a scan chain
def spare_connections(design, spares):
    faults = []
    for kind, names in spares.items():
        if kind.startswith("tie"):
            continue
        for name in names:
            master = design.master(name)
            for pin in sorted(master["inputs"]):
                net = design.pins[name].get(pin)
                if net is None or not design.driven_by_tie(net):
                    faults.append(f"{name}/{pin} is not tied")
            for pin in sorted(master["outputs"]):
                net = design.pins[name].get(pin)
                if net is not None and design.loads[net]:
                    faults.append(f"{name}/{pin} drives {len(design.loads[net])} loads")
    return faults


# worst distance from a site centre to the nearest point
# Along a row the distance to the nearest point is the lower envelope of
# cones of slope one, so its maximum over the row's sites lies at an end
# of the row or beside a crossing of two neighbours on the envelope; only
# those sites are evaluated, which gives the exact maximum over every site.
def worst_reach(design, points):
    points = sorted(points)
    worst = (-1.0, None)
    scale = design.layout.scale
    for site, x0, y0, _, columns, lines, step_x, step_y in design.layout.rows:
        width, height = design.sites[site]
        columns, lines = int(columns), int(lines)
        first = int(x0) / scale + width / 2
        step = int(step_x) / scale
        for line in range(lines):
            y = (int(y0) + line * int(step_y)) / scale + height / 2
            hull = []
            for px, py in points:
                cost = abs(py - y)
                if hull and cost >= hull[-1][1] + px - hull[-1][0]:
                    continue
                while hull and hull[-1][1] >= cost + px - hull[-1][0]:
                    hull.pop()
                hull.append((px, cost))
            xs = [px for px, _ in hull]
            candidates = {0, columns - 1}
            for (xa, ca), (xb, cb) in zip(hull, hull[1:]):
                index = ((xa - ca + xb + cb) / 2 - first) / step if step else 0
                for candidate in (math.floor(index), math.ceil(index)):
                    candidates.add(min(max(candidate, 0), columns - 1))
            for index in candidates:
                x = first + index * step
                at = bisect.bisect_left(xs, x)
                value = min(abs(x - hull[k][0]) + hull[k][1] for k in (at - 1, at) if 0 <= k < len(hull))
                if value > worst[0]:
                    worst = (value, (x, y))
    return worst


# clock trees from the ports down; a gate starts a tree of its own
def clock_trees(design):
    trees = {}
    leaves = {}
    for port in CLOCK_PORTS:
        nets = [net for net, drivers in design.drivers.items() if ("PIN", port) in drivers]
        if len(nets) != 1:
            raise ValueError(f"clock port {port} is on {len(nets)} nets")
        trees[port] = {"kind": "always-on"}
        front = [(nets[0], port)]
        seen = set()
        while front:
            net, tree = front.pop()
            if net in seen:
                raise ValueError(f"clock net {net} is reached twice")
            seen.add(net)
            sinks = []
            memory = False
            for instance, pin in design.loads[net]:
                if instance == "PIN":
                    raise ValueError(f"clock net {net} leaves at port {pin}")
                master_name = design.layout.components[instance][0]
                master = design.masters[master_name]
                if pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv)", master_name):
                    output = design.pins[instance].get(next(iter(master["outputs"])))
                    if output is not None:
                        front.append((output, tree))
                elif pin == "CLK" and "GCLK" in master["outputs"]:
                    trees[instance] = {"kind": "root-gate" if tree in CLOCK_PORTS else f"gate below {tree}"}
                    if design.pins[instance].get("GCLK") is not None:
                        front.append((design.pins[instance]["GCLK"], instance))
                elif pin == "CLK" or (master["class"].startswith("BLOCK") and re.fullmatch(r"[AB]_CLK", pin)):
                    sinks.append(instance)
                    memory |= master["class"].startswith("BLOCK")
                elif master["class"].startswith("CORE ANTENNACELL"):
                    # a diode from antenna repair counts as a load, not as a sink
                    continue
                else:
                    raise ValueError(f"clock net {net} drives {instance}/{pin}, neither a tree cell nor a clock pin")
            if sinks:
                cells = [instance for instance, _ in design.drivers[net] if instance != "PIN"] + sinks
                leaves[net] = {"tree": tree, "loads": len(design.loads[net]), "sinks": len(sinks),
                               "memory": memory, "places": [design.centre(cell) for cell in cells],
                               "sink_places": [design.centre(cell) for cell in sinks]}
    for tree in trees:
        trees[tree]["leaves"] = [net for net, leaf in leaves.items() if leaf["tree"] == tree]
    return trees, leaves


def nearest_leaf(place, nets, leaves):
    best = (math.inf, None)
    for net in nets:
        best = min(best, (min(distance(place, cell) for cell in leaves[net]["places"]), net))
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit-um", type=float, default=230.0)
    parser.add_argument("--list")
    arguments = parser.parse_args()
    limit = arguments.limit_um

    try:
        masters, sites = read_lefs(arguments.lef)
        design = Design(Layout(arguments.layout), masters, sites)
        spares, clusters = read_spares(design)
        trees, leaves = clock_trees(design)
        places = {name: design.centre(name) for names in spares.values() for name in names}
    except (OSError, ValueError) as error:
        fail(error)
    failures = []
    print(f"spare cells: layout {arguments.layout}, distances in um between cell centres, limit {limit:g} um")

    # count and mix
    total = sum(map(len, spares.values()))
    counts = ", ".join(f"{kind} {len(spares[kind])}" for kind, _ in MIX)
    print(f"spare cells: {total} cells in {len(clusters)} clusters: {counts}")
    if not total:
        failures.append("no spare cells (instances named spare_*)")
    for kind, _ in MIX:
        if total and not spares[kind]:
            failures.append(f"no spare of type {kind}")
    kind_of = {name: kind for kind, names in spares.items() for name in names}
    extents = []
    centres = []
    incomplete = 0
    for names in clusters.values():
        incomplete += len({kind_of[name] for name in names}) < len(MIX)
        boxes = []
        for name in names:
            master, (x, y, _) = design.layout.components[name]
            width, height = design.masters[master]["size"]
            boxes.append((x / design.layout.scale, y / design.layout.scale, width, height))
        low_x = min(box[0] for box in boxes)
        low_y = min(box[1] for box in boxes)
        high_x = max(box[0] + box[2] for box in boxes)
        high_y = max(box[1] + box[3] for box in boxes)
        extents.append((high_x - low_x, high_y - low_y))
        centres.append(((low_x + high_x) / 2, (low_y + high_y) / 2))
    if len(centres) > 1:
        spacings = sorted(min(distance(centre, other) for other in centres if other is not centre) for centre in centres)
        print(f"spare cells: clusters up to {max(extent[0] for extent in extents):.2f} x "
              f"{max(extent[1] for extent in extents):.2f} um, nearest neighbour {spacings[0]:.1f} to {spacings[-1]:.1f} um, "
              f"median {spacings[len(spacings) // 2]:.1f} um; {incomplete} clusters lack a type")
    for fault in spare_connections(design, spares):
        failures.append(fault)

    # reach from every site
    site_count = sum(int(row[4]) * int(row[5]) for row in design.layout.rows)
    print(f"spare cells: reach from each of {site_count} sites in {len(design.layout.rows)} rows to the nearest spare of each type")
    for kind, _ in MIX:
        if not spares[kind]:
            continue
        reach, where = worst_reach(design, [places[name] for name in spares[kind]])
        state = "over the limit" if reach > limit else "within"
        print(f"spare cells:   {kind:9} {reach:7.1f} um at worst, from the site at ({where[0]:.2f}, {where[1]:.2f}), {state}")
        if reach > limit:
            failures.append(f"a site is {reach:.1f} um from the nearest {kind}")

    # clock leaves and their free places
    flops = sorted(spares.get("flop", []))
    full = [net for net, leaf in leaves.items() if leaf["loads"] >= FANOUT_LIMIT]
    print(f"spare cells: {len(leaves)} clock leaves, {sum(leaf['sinks'] for leaf in leaves.values())} clock pins, "
          f"{len(full)} leaves without a free place")
    for net in sorted(full)[:5]:
        failures.append(f"clock leaf {net} of {leaves[net]['tree']} has {leaves[net]['loads']} loads")
    if len(full) > 5:
        failures.append(f"{len(full) - 5} more clock leaves have no free place")
    # a register on a leaf that clocks an SRAM would run about 0.8 ns early,
    # so such leaves offer no place
    nearest = {}
    for tree, entry in trees.items():
        free = [net for net in entry["leaves"] if leaves[net]["loads"] < FANOUT_LIMIT and not leaves[net]["memory"]]
        for flop in flops:
            nearest[flop, tree] = nearest_leaf(places[flop], free, leaves)
        reached = [flop for flop in flops if nearest[flop, tree][0] <= limit]
        best = min((nearest[flop, tree] + (flop,) for flop in flops), default=(math.inf, None, None))
        loads = max((leaves[net]["loads"] for net in entry["leaves"]), default=0)
        reach = f"; {len(reached)} spare flops within the limit, nearest {best[0]:.1f} um ({best[2]} to {best[1]})" if flops else ""
        print(f"spare cells:   {tree} ({entry['kind']}): {len(entry['leaves'])} leaves of at most {loads} loads, "
              f"{len(free)} free{reach}")
        if not entry["leaves"]:
            failures.append(f"clock tree {tree} has no leaves")
        elif flops and not reached:
            failures.append(f"no spare flop has a free leaf of {tree} within {limit:g} um")

    # spare flops by always-on logic must find a free always-on place
    for tree in CLOCK_PORTS if flops else ():
        sinks = [place for net in trees[tree]["leaves"] for place in leaves[net]["sink_places"]]
        near = [flop for flop in flops if any(distance(places[flop], place) <= limit for place in sinks)]
        worst = max((nearest[flop, tree] + (flop,) for flop in near), default=(0.0, None, None))
        overall = max((nearest[flop, tree][0] for flop in flops), default=0.0)
        print(f"spare cells:   {len(near)} spare flops within the limit of {tree} registers, their nearest free leaf "
              f"{worst[0]:.1f} um at worst; {overall:.1f} um at worst over every spare flop")
        for flop in near:
            if nearest[flop, tree][0] > limit:
                failures.append(f"{flop} stands by {tree} registers, but its nearest free leaf is {nearest[flop, tree][0]:.1f} um away")

    # reset leaves
    held = [net for net, loads in design.loads.items() if any(pin == "RESET_B" for _, pin in loads)]
    reset = {net: len(design.loads[net]) for net in held if not design.tied_through_buffers(net)}
    over = sorted(net for net, count in reset.items() if count >= FANOUT_LIMIT)
    print(f"spare cells: {len(reset)} reset nets, at most {max(reset.values(), default=0)} loads, {len(over)} without a free place; "
          f"{len(held) - len(reset)} nets hold RESET_B pins at a tie")
    if not reset:
        failures.append("no net drives a RESET_B pin")
    for net in over[:5]:
        failures.append(f"reset net {net} has {reset[net]} loads")
    if len(over) > 5:
        failures.append(f"{len(over) - 5} more reset nets have no free place")

    if arguments.list:
        with open(arguments.list, "w") as listing:
            for flop in flops:
                listing.write(f"{flop} ({places[flop][0]:.2f}, {places[flop][1]:.2f})\n")
                for tree in trees:
                    length, net = nearest[flop, tree]
                    listing.write(f"  {tree:28} {length:8.1f} um  {net}\n")
        print(f"spare cells: nearest free leaf of each tree for every spare flop in {arguments.list}")

    for failure in failures:
        print(f"spare cells: FAIL: {failure}")
    print(f"spare cells: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
