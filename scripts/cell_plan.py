import argparse
import collections
import re
import sys
import textwrap

BEGIN = ".. cell plan, generated"
END = ".. end of cell plan"

# units of the synthesized netlist by instance name, first match wins
UNITS = [
    ("regeneration products", r"u_branch\[\d+\]\.u_unit\.u_regen\."),
    ("branch capture, bank pins, transport", r"u_branch\[\d+\]\."),
    ("combiner", r"u_combine\."),
    ("slicer", r"u_slicer\.|u_decision\[\d+\]\."),
    ("sequencer", r"u_sequencer\."),
    ("output unit", r"u_output_unit\.|u_output\[\d+\]\."),
    ("other: synchronizers", r"u_core_reset\.|u_regs\.u_\w+_(sync|view)\."),
    ("register block", r"u_regs\."),
    ("other: clock gates", r"u_gate_\w+(\[\d+\])?\.|clockgate\$"),
]
PORT_UNITS = [
    ("register block", r"ahb_"),
    ("output unit", r"out_"),
    ("sequencer", r"in_ready"),
    ("other: scan outputs", r"scan_out"),
]
UNIT_ORDER = ["regeneration products", "branch capture, bank pins, transport", "combiner", "slicer", "sequencer",
              "output unit", "register block", "other: synchronizers", "other: clock gates", "other: tie cells",
              "other: scan outputs", "other: driving no register"]

# cells added after synthesis, by the name the layout steps give them
ADDED = [
    ("spare cells: gates and flops", r"spare_\d+_(?!tie)"),
    ("spare cells: their tie cells", r"spare_\d+_tie"),
    ("reset tree buffers", r"reset_tree_(core|fabric)_\d+_\d+$"),
    ("clock tree buffers", r"clkbuf_|memory_clock_\d+$|gate_delay_\d+$"),
    ("hold repair: buffers and delay cells", r"hold\d+$"),
    ("timing repair: rebuffering, remapped gates", r"rebuffer\d+$|remap\d+$"),
    ("slew, capacitance and fanout repair", r"fanout\d+$|load_slew\d+$|max_cap\d+$"),
    ("port buffers", r"input\d+$|output\d+$|test_mode_input\d*$"),
    ("tie cells, one for each group of memory pins", r"memory_tie_\d+$"),
    ("antenna diodes", r"ANTENNA_|antenna_"),
    ("tap cells", r"TAP_|tap_"),
]
REMOVED = "removed by repair (buffers, inverters, remapped gates)"


def fail(message):
    print(f"cell plan: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_lefs(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                name = words[1]
                masters[name] = {"class": "", "size": None, "outputs": set()}
            elif name and words[:1] == ["CLASS"] and pin is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"]:
                masters[name]["size"] = float(words[1]) * float(words[3])
            elif name and words[:1] == ["PIN"]:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                masters[name]["outputs"].add(pin)
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = pin = None
    return masters


def read_sequential(paths):
    registers = set()
    gates = set()
    for path in paths:
        text = open(path).read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)]
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            if "clock_gating_integrated_cell" in text[start:end]:
                gates.add(name)
            elif re.search(r"\b(ff|latch|statetable)\s*\(", text[start:end]):
                registers.add(name)
    if not registers or not gates:
        fail("no register or clock gate in the Liberty files")
    return registers, gates


def read_netlist(path):
    text = open(path).read()
    body = re.search(r"^module\s+\S+\s*\(.*?\);(.*)^endmodule", text, re.M | re.S)
    if not body:
        fail(f"{path} holds no module")
    if re.search(r"^\s*assign\b", body.group(1), re.M):
        fail(f"{path} has assign statements, which the count does not follow")
    outputs = set()
    for declaration in re.findall(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body.group(1), re.M):
        high, low, name = declaration
        if high:
            outputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
        else:
            outputs.add(name)
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;\s*$", re.M | re.S)
    for master, name, pins in statement.findall(body.group(1)):
        if master in ("input", "output", "wire", "inout"):
            continue
        connections = []
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|[^()]*?)\s*\)", pins):
            nets = re.findall(r"\\\S+|\d+'[bdh][0-9a-fA-FxXzZ]+|[A-Za-z_][\w$]*(?:\[\d+\])?", expression)
            connections.append((pin, [net for net in nets if "'" not in net]))
        instances[name.lstrip("\\")] = (master, connections)
    declared = len([master for master in re.findall(r"^\s*(\w+)\s+(?:\\\S+|[\w$]+)\s*\(", body.group(1), re.M)
                    if master not in ("input", "output", "wire", "inout")])
    if declared != len(instances):
        fail(f"{path}: parsed {len(instances)} of {declared} instances")
    return instances, outputs


def first_match(patterns, name):
    for label, pattern in patterns:
        if re.match(pattern, name):
            return label
    return None


def assign_units(instances, outputs, masters, sequential):
    # driver of every net
    driver = {}
    for name, (master, connections) in instances.items():
        for pin, nets in connections:
            if pin in masters[master]["outputs"]:
                for net in nets:
                    driver[net] = name

    # named endpoints: registers, clock gates, macros, ties and output ports
    unit = {}
    for name, (master, _) in instances.items():
        if master in sequential or masters[master]["class"].startswith("BLOCK"):
            unit[name] = first_match(UNITS, name)
            if unit[name] is None:
                fail(f"register or macro {name} belongs to no unit")
        elif re.match(r"sg13g2_tie", master):
            unit[name] = "other: tie cells"

    # every other cell joins the unit of the nearest endpoint it drives; a
    # tie in distance goes to the unit with most endpoints at that distance
    def drivers(name, label, level):
        master, connections = instances[name]
        for pin, nets in connections:
            if pin in masters[master]["outputs"]:
                continue
            for net in nets:
                source = driver.get(net)
                if source and source not in unit:
                    level.setdefault(source, collections.Counter())[label] += 1

    level = {}
    for name, label in unit.items():
        if label != "other: tie cells":
            drivers(name, label, level)
    for port in outputs:
        label = first_match(PORT_UNITS, port)
        if label is None:
            fail(f"output port {port} belongs to no unit")
        if driver.get(port) and driver[port] not in unit:
            level.setdefault(driver[port], collections.Counter())[label] += 1
    while level:
        for name, votes in level.items():
            unit[name] = max(votes, key=lambda label: (votes[label], -UNIT_ORDER.index(label)))
        following = {}
        for name in level:
            drivers(name, unit[name], following)
        level = following
    for name in instances:
        unit.setdefault(name, "other: driving no register")
    return unit


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                              for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--planned-cells", type=int, default=32000)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--document")
    arguments = parser.parse_args()

    try:
        masters = read_lefs(arguments.lef)
        registers, gates = read_sequential(arguments.liberty)
        synth, synth_outputs = read_netlist(arguments.synth)
        final, _ = read_netlist(arguments.final)
        layout = open(arguments.layout).read()
    except OSError as error:
        fail(error)
    for netlist in (synth, final):
        for name, (master, _) in netlist.items():
            if master not in masters or masters[master]["size"] is None:
                fail(f"{name} is a {master}, which no LEF gives a size")

    def area(master):
        return masters[master]["size"]

    def is_macro(master):
        return masters[master]["class"].startswith("BLOCK")

    # synthesized netlist by unit
    unit = assign_units(synth, synth_outputs, masters, registers | gates)
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0])
    for name, (master, _) in synth.items():
        if is_macro(master):
            continue
        entry = by_unit[unit[name]]
        entry[0] += 1
        entry[1] += master in registers
        entry[2] += area(master)
    synth_cells = sum(entry[0] for entry in by_unit.values())
    synth_area = sum(entry[2] for entry in by_unit.values())
    unit_rows = [(label, f"{by_unit[label][0]:,}", f"{by_unit[label][1]:,}", f"{by_unit[label][2]:,.0f}")
                 for label in UNIT_ORDER if label in by_unit]
    unit_rows += [("synthesized standard cells", f"{synth_cells:,}",
                         f"{sum(entry[1] for entry in by_unit.values()):,}", f"{synth_area:,.0f}")]

    # from the synthesized netlist to the final layout
    steps = collections.OrderedDict((label, [0, 0.0]) for label in
                                    ["scan flop swap", "sizing by repair"] + [label for label, _ in ADDED] +
                                    [REMOVED, "tie cells of synthesis, replaced"])
    for name, (master, _) in final.items():
        if is_macro(master):
            continue
        if name in synth:
            before = synth[name][0]
            if before == master:
                continue
            # a swapped flop may also be sized; the swap is counted at the
            # same drive and the rest as sizing
            scan_master = "sg13g2_s" + before[len("sg13g2_"):]
            if before in registers and master in registers and scan_master in masters:
                steps["scan flop swap"][1] += area(scan_master) - area(before)
                before = scan_master
            steps["sizing by repair"][1] += area(master) - area(before)
            continue
        label = first_match(ADDED, name)
        if label is None and masters[master]["class"].startswith("CORE ANTENNACELL"):
            label = "antenna diodes"
        if label is None and masters[master]["class"].startswith("CORE WELLTAP"):
            label = "tap cells"
        if label is None:
            fail(f"{name} ({master}) is in the final netlist but not in the synthesized one, and no step names it")
        steps[label][0] += 1
        steps[label][1] += area(master)
    for name, (master, _) in synth.items():
        if name not in final:
            label = "tie cells of synthesis, replaced" if master.startswith("sg13g2_tie") else REMOVED
            steps[label][0] -= 1
            steps[label][1] -= area(master)
    final_cells = sum(1 for master, _ in final.values() if not is_macro(master))
    final_area = sum(area(master) for master, _ in final.values() if not is_macro(master))
    if synth_cells + sum(count for count, _ in steps.values()) != final_cells:
        fail("the steps do not add up to the final netlist")

    # placed cells of the final layout
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", layout, re.M | re.S)
    if not section:
        fail(f"{arguments.layout} has no components")
    placed = collections.Counter()
    for statement in section.group(2).split(";")[:-1]:
        component = re.fullmatch(r"\s*- (\S+) (\S+)\s.*", statement, re.S)
        if not component or component.group(2) not in masters:
            fail(f"unparsed component '{statement.strip()[:80]}'")
        kind = masters[component.group(2)]["class"]
        placed["macro" if kind.startswith("BLOCK") else "fill" if kind.startswith("CORE SPACER") else "cell"] += 1
    if sum(placed.values()) != int(section.group(1)):
        fail(f"read {sum(placed.values())} of {section.group(1)} components")
    if placed["cell"] != final_cells:
        fail(f"{placed['cell']} placed cells in {arguments.layout}, {final_cells} in {arguments.final}")

    step_rows = [("synthesized standard cells", f"{synth_cells:,}", f"{synth_area:,.0f}")]
    for label, (count, grown) in steps.items():
        if not count and not round(grown) and label not in ("antenna diodes", "tap cells"):
            continue
        step_rows.append((label, f"{count:+,}" if count else "0", f"{grown:+,.0f}" if round(grown) else "0"))
    step_rows += [("placed standard cells", f"{final_cells:,}", f"{final_area:,.0f}"),
                  ("fill (left out)", f"{placed['fill']:,}", "")]
    scan_area = synth_area + steps["scan flop swap"][1]
    spare_cells = sum(steps[label][0] for label in steps if label.startswith("spare cells"))
    spare_area = sum(steps[label][1] for label in steps if label.startswith("spare cells"))
    repair_share = 100.0 * (final_area - spare_area - scan_area) / scan_area

    # block of the specification
    def paragraph(text):
        return textwrap.wrap(text, 76, break_on_hyphens=False) + [""]

    lines = [BEGIN, ""]
    lines += paragraph(
        f"The tables below are generated by ``scripts/cell_plan.py`` from the synthesized netlist "
        f"(``{arguments.synth}``) and the final layout (``{arguments.final}`` and ``{arguments.layout}``) "
        f"of {arguments.revision}. A cell without a name of its own is counted in the unit of the nearest "
        "register, memory or output port that it drives. Other holds the reset and handshake "
        "synchronizers, the six root clock gates and those that synthesis inferred, the tie cells, and "
        "the buffers that hold ``scan_out`` low until the chains are stitched.")
    lines += table(("unit", "cells", "registers", "area (um2)"), unit_rows) + [""]
    lines += paragraph(
        "Scan, the spare cells, the clock and reset trees and repair then change the netlist as follows. "
        "The scan swap and the sizing change the area but not the count. Cells are matched by instance "
        "name, and added cells are sorted by the names that the layout steps give them.")
    lines += table(("step", "cells", "area (um2)"), step_rows) + [""]
    lines += paragraph(
        f"The final DEF places {final_cells:,} standard cells, exactly the sum above, "
        f"{final_cells / arguments.planned_cells:.2f} times the planned {arguments.planned_cells:,}. "
        f"The clock and reset trees and repair add {repair_share:.1f}% to the cell area of the scan netlist "
        f"({scan_area:,.0f} um2)" + (f", and the {spare_cells:,} spare cells add {spare_area:,.0f} um2." if spare_cells else "."))
    lines.append(END)
    block = "\n".join(lines) + "\n"

    if not arguments.document:
        sys.stdout.write(block)
        return
    document = open(arguments.document).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if len(pattern.findall(document)) != 1:
        fail(f"{arguments.document} holds no single block between '{BEGIN}' and '{END}'")
    open(arguments.document, "w").write(pattern.sub(lambda _: block, document))
    print(f"cell plan: {arguments.document} updated, {synth_cells} synthesized and {final_cells} placed cells")


if __name__ == "__main__":
    main()
