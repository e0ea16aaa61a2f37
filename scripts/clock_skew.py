import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys

from verilog_netlist import Netlist, NetlistError, is_output, pin_directions

MEMORY_INPUT = re.compile(r"^([AB])_(ADDR|DIN|MEN|WEN|REN)(\[\d+\])?$")
NUMBER = r"(-?[\d.]+(?:e-?\d+)?)"


def fail(message):
    print(f"clock skew: FAIL: {message}")
    sys.exit(1)


def driving_register(netlist, directions, net):
    for _ in range(8):
        drivers = [(name, pin) for name, pin in netlist.pins_on_net.get(net, [])
                   if is_output(directions, netlist.instances[name][0], pin)]
        if len(drivers) != 1:
            return None
        name = drivers[0][0]
        cell, pins = netlist.instances[name]
        if "CLK" in pins and "GCLK" not in pins and not cell.startswith("RM_"):
            return name
        if not re.match(r"sg13g2_(buf|inv|dlygate)", cell):
            return None
        net = pins.get("A")
    return None


def memory_registers(netlist, directions):
    groups = {}
    for name, (cell, pins) in netlist.instances.items():
        if not cell.startswith("RM_"):
            continue
        for pin, net in pins.items():
            found = MEMORY_INPUT.match(pin)
            if found and net is not None:
                register = driving_register(netlist, directions, net)
                if register:
                    groups.setdefault(f"{name}/{found.group(1)}_CLK", set()).add(register)
    return groups


def spread(values):
    return f"mean {statistics.mean(values):.3f}, {min(values):.3f} to {max(values):.3f}, spread {max(values) - min(values):.3f} ns"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "SPEF", "LIBS"), required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lead-corner", default="slow")
    parser.add_argument("--lead-ns", type=float, default=0.8)
    parser.add_argument("--lead-tolerance-ns", type=float, default=0.2)
    parser.add_argument("--hold-corner", default="fast")
    parser.add_argument("--clock-slew-limit-ns", type=float)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for corner in (arguments.lead_corner, arguments.hold_corner):
        if corner not in [given[0] for given in arguments.corner]:
            fail(f"no corner {corner} to judge at")

    # arrivals at each corner, side by side
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_arrival.tcl")
    jobs = {}
    for corner, spef, libs in arguments.corner:
        for path in [arguments.layout, spef, arguments.sdc] + libs.split() + arguments.lef:
            if not os.path.isfile(path):
                fail(f"no file {path}")
        environment = dict(os.environ, CLOCK_LEFS=" ".join(arguments.lef), CLOCK_LIBS=libs,
                           CLOCK_DEF=arguments.layout, CLOCK_SPEF=spef, CLOCK_SDC=arguments.sdc,
                           CLOCK_OUT=os.path.join(arguments.out, f"{corner}.arrivals"))
        log = open(os.path.join(arguments.out, f"{corner}.log"), "w")
        jobs[corner] = subprocess.Popen(shlex.split(arguments.openroad) + [script], stdout=log,
                                        stderr=subprocess.STDOUT, env=environment)
    try:
        netlist = Netlist(arguments.netlist)
        groups = memory_registers(netlist, pin_directions(
            [path for corner in arguments.corner for path in corner[2].split()]))
    except (NetlistError, OSError) as error:
        fail(error)
    if not groups:
        fail("no memory clock pin with registers at its inputs")

    print(f"clock skew: layout {arguments.layout}, netlist {arguments.netlist}, arrivals and slews without derates, margins with them")
    failed = False
    for corner, spef, libs in arguments.corner:
        log_path = os.path.join(arguments.out, f"{corner}.log")
        if jobs[corner].wait() != 0:
            fail(f"the {corner} run exited with {jobs[corner].returncode}; see {log_path}")
        text = open(log_path).read()
        parasitics = re.search(r"Found (\d+) unannotated drivers.*?Found (\d+) partially unannotated drivers", text, re.S)
        if "CLOCK ARRIVALS WRITTEN" not in text or not parasitics:
            fail(f"the {corner} run did not finish; see {log_path}")
        # unused spare cells drive no wire either
        spares = sum(1 for name in netlist.instances if name.startswith("spare_"))
        if int(parasitics.group(1)) + int(parasitics.group(2)) > 0.01 * len(netlist.instances) + spares:
            fail(f"{corner}: parasitics missing on {parasitics.groups()} drivers, so {spef} is of another layout")

        registers = {}
        memories = {}
        arrival = {}
        slew = {}
        margins = {}
        for line in open(os.path.join(arguments.out, f"{corner}.arrivals")):
            found = re.fullmatch(rf"(register|memory) (\S+) (\S+) {NUMBER} {NUMBER}\n", line)
            margin = re.fullmatch(rf"(read|hold) {NUMBER} (\S+) (\S+)\n", line)
            if margin and margin.group(1) not in margins:
                margins[margin.group(1)] = (float(margin.group(2)), margin.group(3), margin.group(4))
                continue
            if not found:
                fail(f"{corner}: unread line '{line.strip()}'")
            kind, clock, pin, value, pin_slew = found.groups()
            (registers if kind == "register" else memories).setdefault(clock, []).append(float(value))
            arrival[pin] = float(value)
            slew[pin] = float(pin_slew)
        for kind in ("read", "hold"):
            if kind not in margins:
                fail(f"{corner}: no {kind} margin in {corner}.arrivals")
        print(f"clock skew: corner {corner}, parasitics {spef}")
        for clock in sorted(registers):
            print(f"clock skew: {corner} {clock}: {len(registers[clock])} register clock pins, {spread(registers[clock])}")
        for clock in sorted(memories):
            print(f"clock skew: {corner} {clock}: {len(memories[clock])} memory clock pins, {spread(memories[clock])}")

        # memory clock lead over the registers at its inputs
        leads = []
        outside = 0
        for pin, drivers in sorted(groups.items()):
            if pin not in arrival or any(f"{register}/CLK" not in arrival for register in drivers):
                fail(f"{corner}: no arrival for {pin} or for one of its {len(drivers)} registers")
            lead = statistics.mean(arrival[f"{register}/CLK"] for register in drivers) - arrival[pin]
            leads.append(lead)
            if corner == arguments.lead_corner and abs(lead - arguments.lead_ns) > arguments.lead_tolerance_ns:
                outside += 1
                print(f"clock skew: {corner} {pin} leads its {len(drivers)} registers by {lead:.3f} ns: FAIL")
        verdict = ""
        if corner == arguments.lead_corner:
            verdict = f" against {arguments.lead_ns:.1f} +- {arguments.lead_tolerance_ns:.1f} ns: " + ("FAIL" if outside else "PASS")
            failed = failed or outside > 0
        print(f"clock skew: {corner} memory clock lead over their input registers, {len(leads)} pins: {spread(leads)}{verdict}")

        # clock slew at the same pins
        worst = max(slew, key=slew.get)
        verdict = "no limit in the constraints"
        if arguments.clock_slew_limit_ns is not None:
            verdict = f"against {arguments.clock_slew_limit_ns:.3f} ns: " + ("FAIL" if slew[worst] > arguments.clock_slew_limit_ns else "PASS")
            failed = failed or slew[worst] > arguments.clock_slew_limit_ns
        print(f"clock skew: {corner} worst clock slew {slew[worst]:.3f} ns at {worst}, {verdict}")

        # memory read and hold margins, derates on
        for kind, judged, check in (("read", arguments.lead_corner, "setup"), ("hold", arguments.hold_corner, "hold")):
            slack, start, end = margins[kind]
            verdict = ""
            if corner == judged:
                verdict = ": " + ("FAIL" if slack < 0 else "PASS")
                failed = failed or slack < 0
            print(f"clock skew: {corner} memory {kind} margin, worst {check} slack {slack:.3f} ns from {start} to {end}{verdict}")
    print(f"clock skew: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
