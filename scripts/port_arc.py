import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import Counter

from verilog_netlist import Netlist, NetlistError

# The sign-off's 12% step from the nominal extraction to the slow corner
# moves this arc by 0.087 ns (140 MHz) to 0.128 ns (117 MHz), and a view
# written from the nominal extraction reads 0.082 to 0.106 ns below the
# sign-off. A slow view differs from it only by the router's extraction
# against the sign-off's own, by up to 0.024 ns. The tolerance lies
# halfway between, so a nominal view cannot pass.
TOLERANCE_NS = 0.05

TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')


def fail(message):
    print(f"port arc: FAIL: {message}")
    sys.exit(1)


def tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(error)
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", " \n", text)
    found = []
    for number, line in enumerate(text.split("\n"), 1):
        position = 0
        while position < len(line):
            match = TOKEN.match(line, position)
            if not match or match.end() == position:
                if line[position:].strip():
                    fail(f"{path}:{number}: unparsed text '{line[position:].strip()}'")
                break
            value = match.group(1) or match.group(2) or match.group(3)
            found.append((value, number))
            position = match.end()
    return found


class Liberty:
    def __init__(self, path):
        self.path = path
        self.tokens = tokens(path)
        self.position = 0
        self.library = self.statement()
        if self.library["name"] != "library" or self.position != len(self.tokens):
            self.error("the file is not one library group")

    def error(self, message):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else 0
        fail(f"{self.path}:{line}: {message}")

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.error(f"the file ends where {expected or 'more'} was expected")
        value = self.tokens[self.position][0]
        if expected is not None and value != expected:
            self.error(f"'{value}' where '{expected}' was expected")
        self.position += 1
        return value

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def values(self, end):
        items = []
        while self.peek() != end:
            items.append(self.take().strip('"'))
            if self.peek() == ",":
                self.take()
        self.take(end)
        return items

    # a statement is a simple attribute, a complex attribute or a group
    def statement(self):
        name = self.take()
        if name in ("{", "}", "(", ")", ";", ":", ","):
            self.error(f"'{name}' where a name was expected")
        if self.peek() == ":":
            self.take(":")
            value = self.take()
            self.take(";")
            return {"name": name, "value": value.strip('"')}
        self.take("(")
        arguments = self.values(")")
        if self.peek() == "{":
            self.take("{")
            children = []
            while self.peek() != "}":
                children.append(self.statement())
            self.take("}")
            return {"name": name, "arguments": arguments, "children": children}
        self.take(";")
        return {"name": name, "arguments": arguments}


def children(group, name, argument=None):
    return [child for child in group.get("children", [])
            if child["name"] == name and (argument is None or child.get("arguments", [None])[:1] == [argument])]


def attribute(group, name):
    found = [child for child in group.get("children", []) if child["name"] == name]
    if not found:
        return None
    if "value" in found[0]:
        return found[0]["value"]
    return found[0]["arguments"]


def numbers(strings, where):
    values = []
    for text in strings:
        for item in text.split(","):
            try:
                values.append(float(item))
            except ValueError:
                fail(f"{where}: '{item.strip()}' is not a number")
    return values


# the late arc from the core clock to out_valid, rising
def view_arc(path):
    library = Liberty(path).library
    cells = children(library, "cell")
    if len(cells) != 1:
        fail(f"{path} holds {len(cells)} cells, not one")
    pins = children(cells[0], "pin", "out_valid")
    if len(pins) != 1:
        fail(f"{path} has {len(pins)} pins out_valid")
    # the groups with an sdf_cond hold the early times
    arcs = [timing for timing in children(pins[0], "timing")
            if attribute(timing, "related_pin") == "core_clk" and attribute(timing, "timing_type") == "rising_edge"
            and attribute(timing, "sdf_cond") is None]
    if len(arcs) != 1:
        fail(f"{path} has {len(arcs)} late arcs from core_clk to out_valid")
    tables = children(arcs[0], "cell_rise")
    if len(tables) != 1 or not tables[0].get("arguments"):
        fail(f"{path}: the arc to out_valid has no single cell_rise table")
    table = tables[0]
    templates = children(library, "lu_table_template", table["arguments"][0])
    if len(templates) != 1:
        fail(f"{path}: no template {table['arguments'][0]}")

    axes = {}
    for number in ("1", "2"):
        variable = attribute(templates[0], f"variable_{number}")
        index = attribute(table, f"index_{number}") or attribute(templates[0], f"index_{number}")
        if variable is None or index is None:
            fail(f"{path}: table {table['arguments'][0]} lacks variable_{number} or index_{number}")
        axes[variable] = (number, numbers(index, f"{path} index_{number}"))
    if set(axes) != {"input_net_transition", "total_output_net_capacitance"}:
        fail(f"{path}: the cell_rise table runs over {sorted(axes)}")
    rows = [numbers([row], f"{path} cell_rise") for row in attribute(table, "values") or []]
    sizes = {number: len(index) for number, index in axes.values()}
    if len(rows) != sizes["1"] or any(len(row) != sizes["2"] for row in rows):
        fail(f"{path}: the cell_rise table is not {sizes['1']} by {sizes['2']}")
    capacitance = attribute(pins[0], "rise_capacitance")
    if capacitance is None:
        fail(f"{path}: out_valid has no rise_capacitance")
    return axes, rows, numbers([capacitance], f"{path} rise_capacitance")[0]


def layout_matches(netlist_path, layout_path):
    try:
        netlist = Netlist(netlist_path)
    except (OSError, NetlistError) as error:
        fail(error)
    try:
        with open(layout_path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        fail(error)
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not design or not section:
        fail(f"{layout_path} has no DESIGN or COMPONENTS section")
    if design.group(1) != "bazarduzu_icic":
        fail(f"{layout_path} is the layout of {design.group(1)}")
    layout = Counter(found.group(2) for found in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M))
    if sum(layout.values()) != int(section.group(1)):
        fail(f"{layout_path}: read {sum(layout.values())} of {section.group(1)} components")
    cells = Counter(cell for cell, _ in netlist.instances.values())
    # the layout adds fill, which the netlist leaves out
    different = [f"{cell} {count} against {layout[cell]}" for cell, count in sorted(cells.items()) if layout[cell] != count]
    if different:
        fail(f"{netlist_path} is not the netlist of {layout_path}: {', '.join(different[:5])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_NS)
    arguments = parser.parse_args()

    for path in [arguments.view, arguments.netlist, arguments.layout, arguments.spef, arguments.sdc] + arguments.lef + arguments.lib:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # The load axis counts the block's own wire at the port, which the view
    # gives as the pin's capacitance, so the smallest index less that
    # capacitance is the load outside the block.
    axes, rows, pin_capacitance = view_arc(arguments.view)
    _, loads = axes["total_output_net_capacitance"]
    transition_axis, transitions = axes["input_net_transition"]
    load = min(loads) - pin_capacitance
    if load < -1e-5:
        fail(f"{arguments.view}: the smallest load {min(loads)} pF lies below the pin's {pin_capacitance} pF")
    if abs(load) <= 1e-5:
        load = 0.0
    layout_matches(arguments.netlist, arguments.layout)

    # the view's constraints, as the hand-off copies them without driving cells
    os.makedirs(arguments.out, exist_ok=True)
    view_sdc = os.path.join(arguments.out, "view.sdc")
    with open(arguments.sdc) as source, open(view_sdc, "w") as copy:
        copy.writelines(line for line in source if not line.strip().startswith("set_driving_cell "))

    # sign-off timing of the arc
    log_path = os.path.join(arguments.out, "port_arc.log")
    environment = dict(os.environ, ARC_LEFS=" ".join(arguments.lef), ARC_LIBS=" ".join(arguments.lib),
                       ARC_NETLIST=arguments.netlist, ARC_SPEF=arguments.spef, ARC_SDC=view_sdc, ARC_LOAD=repr(load))
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_arc.tcl")
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(arguments.openroad) + [script], env=environment,
                                stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        lines = [line.rstrip("\n") for line in log if line.startswith("port arc:")]
    for line in lines:
        if "FAIL" in line:
            print(line)
            sys.exit(1)
    if result.returncode != 0:
        fail(f"the timing run ended with {result.returncode}, see {log_path}")
    patterns = {
        "slew": r"port arc: clock slew ([0-9.]+) ns at core_clk",
        "net": r"port arc: out_valid net ([0-9.]+) pF with a load of ([0-9.]+) pF",
        "arrival": r"port arc: clock to out_valid rising ([0-9.]+) ns from (\S+)",
    }
    found = {}
    for line in lines:
        matches = [(name, re.fullmatch(pattern, line)) for name, pattern in patterns.items()]
        matches = [(name, match) for name, match in matches if match]
        if len(matches) != 1 or matches[0][0] in found:
            fail(f"unparsed line of the timing run: '{line}'")
        found[matches[0][0]] = matches[0][1]
    if set(found) != set(patterns):
        fail(f"the timing run gave no {', '.join(sorted(set(patterns) - set(found)))}, see {log_path}")

    # the view was timed with the clock port's slew of the same SDC
    slew = float(found["slew"].group(1))
    matching = [number for number, transition in enumerate(transitions) if abs(transition - slew) <= 0.0005]
    if len(matching) != 1:
        fail(f"no input transition index of the view is the clock port's slew of {slew:.4f} ns")
    row = matching[0]
    column = loads.index(min(loads))
    if transition_axis == "2":
        row, column = column, row
    view = rows[row][column]
    signoff = float(found["arrival"].group(1))
    difference = view - signoff
    verdict = "PASS" if abs(difference) <= arguments.tolerance else "FAIL"

    print(f"port arc: view {arguments.view}, sign-off parasitics {arguments.spef}")
    print(f"port arc: core_clk to out_valid rising, late, input transition {transitions[matching[0]]:g} ns, "
          f"load index {min(loads):g} pF, {load:g} pF outside the block")
    print(f"port arc: view {view:.4f} ns, sign-off {signoff:.4f} ns from {found['arrival'].group(2)}")
    print(f"port arc: difference {difference:+.4f} ns, tolerance {arguments.tolerance:.3f} ns: {verdict}")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
