import argparse
import os
import re
import shlex
import subprocess
import sys

from verilog_netlist import Netlist, NetlistError

ACTIVITY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def fail(message):
    print(f"standard-cell power: FAIL: {message}")
    sys.exit(1)


def simulate(arguments, name, plusargs, log_path, activity=""):
    files = [arguments.netlist] + arguments.bench + arguments.models
    command = arguments.simulator.format(files=" ".join(files), top=arguments.top, plusargs=plusargs)
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command + " " + activity), stdout=log, stderr=subprocess.STDOUT)
    text = open(log_path).read()
    errors = re.findall(r"^ERROR .*$", text, re.M)
    if errors:
        fail(f"the {name} run reports {errors[0]}; see {log_path}")
    return result.returncode, text


def figure(text, name, log_path):
    found = re.search(rf"^FIGURE {name} (\d+)$", text, re.M)
    if not found:
        fail(f"{log_path} has no FIGURE {name}")
    return int(found.group(1))


def net_activity(path, scope):
    activity = {}
    stack = []
    header = {}
    for line in open(path):
        line = line.strip()
        found = ACTIVITY.match(line)
        if found:
            if stack[1:] == scope + ["NET"]:
                activity[found.group(1).replace("\\", "")] = found.groups()[1:]
        elif line == ")":
            if not stack:
                fail(f"{path}: unbalanced ')'")
            stack.pop()
        elif line == "(SAIFILE" or line == "(NET":
            stack.append(line[1:])
        elif line.startswith("(INSTANCE ") and line.count("(") == 1 and ")" not in line:
            stack.append(line.split()[1])
        elif re.fullmatch(r"\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER|TIMESCALE|DURATION)\b(.*)\)", line):
            key, value = re.fullmatch(r"\((\w+)(.*)\)", line).groups()
            header[key] = value.split()
        else:
            fail(f"{path}: unread line '{line[:80]}'")
    if stack or header.get("TIMESCALE") != ["1", "ps"] or "DURATION" not in header:
        fail(f"{path}: unclosed, or without a duration in ps")
    return activity, int(header["DURATION"][0])


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def pin_activity(netlist, nets, duration, path, scope):
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1 ps)",
             f"(DURATION {duration})"]
    lines += [f"(INSTANCE {part}" for part in scope]
    lines.append("(NET")
    ports = [port for port in netlist.ports if port in nets]
    lines += [f"({escape(port)} (T0 {nets[port][0]}) (T1 {nets[port][1]}) (TX {nets[port][2]}) (TC {nets[port][3]}))"
              for port in ports]
    lines.append(")")
    annotated = len(ports)
    missing = set()
    for name, (cell, pins) in netlist.instances.items():
        entries = []
        for pin, net in pins.items():
            if net is None:
                continue
            if net not in nets:
                missing.add(net)
                continue
            t0, t1, tx, tc = nets[net]
            entries.append(f"({escape(pin)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))")
        if entries:
            lines += [f"(INSTANCE {escape(name)}", "(NET"] + entries + [")", ")"]
            annotated += len(entries)
    lines += [")"] * (len(scope) + 1)
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")
    return annotated, missing


def section(text, start, end):
    found = re.search(rf"^{re.escape(start)}\n(.*?)^{re.escape(end)}$", text, re.M | re.S)
    return found.group(1) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--idle-run", default="+test=idle")
    parser.add_argument("--load-run", default="+test=workload")
    parser.add_argument("--scope", default="tb_bazarduzu_icic.dut")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    scope = arguments.scope.split(".")
    for path in [arguments.netlist, arguments.layout, arguments.spef, arguments.sdc] + arguments.lef + arguments.lib:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # windows from whole runs of the final netlist
    runs = {"idle": (arguments.idle_run, "idle_start_ns", "idle_end_ns"),
            "load": (arguments.load_run, "busy_start_ns", "busy_end_ns")}
    windows = {}
    for name, (plusargs, start_figure, end_figure) in runs.items():
        log_path = os.path.join(arguments.out, f"{name}.log")
        code, text = simulate(arguments, name, plusargs, log_path)
        if code != 0 or not re.search(r"^BENCH PASS$", text, re.M):
            fail(f"the {name} run ({plusargs}) did not pass on the netlist; see {log_path}")
        windows[name] = (figure(text, start_figure, log_path), figure(text, end_figure, log_path))
        if windows[name][1] <= windows[name][0]:
            fail(f"the {name} window {windows[name]} is empty")

    # activity over each window, then on every pin of the net
    try:
        netlist = Netlist(arguments.netlist)
    except (NetlistError, OSError) as error:
        fail(error)
    saifs = []
    pin_sets = []
    for name, (plusargs, _, _) in runs.items():
        start, end = windows[name]
        net_path = os.path.join(arguments.out, f"{name}.nets.saif")
        if os.path.exists(net_path):
            os.remove(net_path)
        activity = arguments.activity.format(saif=net_path, scope=arguments.scope, start_ps=start * 1000, end_ps=end * 1000)
        simulate(arguments, name, plusargs, os.path.join(arguments.out, f"{name}.activity.log"), activity)
        if not os.path.exists(net_path):
            fail(f"the {name} activity run wrote no {net_path}")
        nets, duration = net_activity(net_path, scope)
        if abs(duration - (end - start) * 1000) > 10000:
            fail(f"{net_path} lasts {duration} ps, not the window of {(end - start) * 1000} ps")
        pin_path = os.path.join(arguments.out, f"{name}.pins.saif")
        annotated, missing = pin_activity(netlist, nets, duration, pin_path, scope)
        if missing:
            fail(f"{len(missing)} nets of the netlist have no activity in {net_path}, such as {sorted(missing)[0]}")
        saifs += [name, pin_path]
        pin_sets.append(annotated)
    if len(set(pin_sets)) != 1:
        fail(f"the activity files annotate different pin counts {pin_sets}")

    # power at the typical corner
    environment = dict(os.environ, POWER_LEFS=" ".join(arguments.lef), POWER_LIBS=" ".join(arguments.lib),
                       POWER_DEF=arguments.layout, POWER_SPEF=arguments.spef, POWER_SDC=arguments.sdc,
                       POWER_SAIFS=" ".join(saifs), POWER_SCOPE="/".join(scope))
    log_path = os.path.join(arguments.out, "power.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "standard_cell_power.tcl")
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(arguments.openroad) + [script], stdout=log, stderr=subprocess.STDOUT,
                                env=environment)
    text = open(log_path).read()
    if result.returncode != 0:
        fail(f"the power run exited with {result.returncode}; see {log_path}")
    # a few drivers with no wire (unloaded buffers, ties, unused spares) have
    # no parasitics; many mean that the SPEF belongs to another layout
    parasitics = re.search(r"Found (\d+) unannotated drivers.*?Found (\d+) partially unannotated drivers", text, re.S)
    spares = sum(1 for name in netlist.instances if name.startswith("spare_"))
    if not parasitics or int(parasitics.group(1)) + int(parasitics.group(2)) > 0.01 * len(netlist.instances) + spares:
        fail(f"parasitics missing on {parasitics.groups() if parasitics else 'unknown'} drivers; see {log_path}")

    power = {}
    for name in ("idle", "load"):
        annotation = section(text, f"POWER activity {name}", f"POWER report {name}")
        report = section(text, f"POWER report {name}", f"POWER end {name}")
        if annotation is None or report is None:
            fail(f"{log_path} lacks the {name} sections")
        unannotated = re.search(r"^unannotated\s+(\d+)$", annotation, re.M)
        read = re.search(r"^saif\s+(\d+)$", annotation, re.M)
        if not unannotated or not read:
            fail(f"{log_path}: no annotation counts for {name}")
        if int(unannotated.group(1)) > 0.05 * (int(read.group(1)) + int(unannotated.group(1))):
            fail(f"{unannotated.group(1)} pins without activity in the {name} report, against {read.group(1)} annotated")
        groups = {}
        for group in GROUPS:
            found = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", report, re.M)
            if not found:
                fail(f"{log_path}: no {group} row in the {name} report")
            groups[group] = float(found.group(4)) * 1000.0
        cells = groups["Total"] - groups["Macro"] - groups["Pad"]
        power[name] = (cells, groups, int(read.group(1)), int(unannotated.group(1)))

    # report
    print(f"standard-cell power: layout {arguments.layout}, parasitics {arguments.spef}, netlist {arguments.netlist}")
    print(f"standard-cell power: typical corner; {parasitics.group(1)} drivers without parasitics and "
          f"{parasitics.group(2)} in part")
    labels = {"idle": "idle", "load": "full load"}
    for name, (plusargs, start_figure, end_figure) in runs.items():
        cells, groups, read, unannotated = power[name]
        start, end = windows[name]
        print(f"standard-cell power: {labels[name]}: run {plusargs} on the final netlist, {start_figure} {start} to "
              f"{end_figure} {end}: {cells:.2f} mW (sequential {groups['Sequential']:.2f}, combinational "
              f"{groups['Combinational']:.2f}, clock {groups['Clock']:.2f}; macros {groups['Macro']:.2f} left out; "
              f"{read} pins annotated, {unannotated} not)")
    share = 100.0 * power["idle"][0] / power["load"][0]
    verdict = "PASS" if share <= arguments.limit_pct else "FAIL"
    print(f"standard-cell power: idle share {share:.1f}% of full load against {arguments.limit_pct:.0f}%: {verdict}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
