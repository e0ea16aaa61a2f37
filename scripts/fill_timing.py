#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
PARASITICS = ("fill", "plain")
NUMBER = r"(-?\d+\.\d+(?:e[-+]?\d+)?)"
LINES = {
    "parasitics": re.compile(r"parasitics (\d+) unannotated drivers without loads"),
    "group": re.compile(rf"group (setup|hold) (\S+) {NUMBER} (\S+) (\S+)"),
    "worst": re.compile(rf"worst (setup|hold) {NUMBER}"),
    "done": re.compile(r"done"),
}
# half a picosecond, as the figures are compared to the picosecond
TOLERANCE = 0.0005


def fail(message):
    print(f"fill timing: FAIL: {message}")
    sys.exit(1)


def read_session(log_path, returncode):
    text = open(log_path).read()
    for line in text.splitlines():
        if re.match(r"^(\[ERROR|Error:|ERROR)", line):
            fail(f"{log_path}: {line}")
    result = {"groups": {check: {} for check in CHECKS}, "worst": {}}
    done = False
    for line in text.splitlines():
        if not line.startswith("fill timing: "):
            continue
        body = line[len("fill timing: "):]
        if body.startswith("FAIL: "):
            fail(f"{log_path}: {body[len('FAIL: '):]}")
        for kind, pattern in LINES.items():
            found = pattern.fullmatch(body)
            if found:
                break
        else:
            fail(f"{log_path}: unparsed line '{line}'")
        if kind == "group":
            check, group, slack, start, end = found.groups()
            result["groups"][check][group] = (float(slack), start, end)
        elif kind == "worst":
            result["worst"][found.group(1)] = float(found.group(2))
        elif kind == "done":
            done = True
    if returncode != 0:
        fail(f"the session exited with {returncode}; see {log_path}")
    if not done:
        fail(f"the session did not finish; see {log_path}")
    for check in CHECKS:
        groups = result["groups"][check]
        if check not in result["worst"] or not groups:
            fail(f"{log_path}: no {check} slack")
        worst = result["worst"][check]
        if abs(min(slack for slack, _, _ in groups.values()) - worst) > TOLERANCE:
            fail(f"{log_path}: the worst {check} slack {worst:.6f} ns is none of its path groups'")
    return result


def main():
    parser = argparse.ArgumentParser(description="Times the block with and without fill in every mode and corner.")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--mode", nargs=2, action="append", metavar=("NAME", "SDC"), required=True)
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "SPEF_STEM", "LIBS"), required=True,
                        help="corner, name of its SPEF without .spef, and its Liberty files")
    parser.add_argument("--fill-parasitics", required=True, help="folder of the SPEFs with fill")
    parser.add_argument("--plain-parasitics", required=True, help="folder of the sign-off's SPEFs without fill")
    parser.add_argument("--signoff-report", help="sign-off report.json, whose slacks the figures without fill must repeat")
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    modes = dict(arguments.mode)
    corners = {name: (stem, libs.split()) for name, stem, libs in arguments.corner}
    for mode in MODES:
        if mode not in modes:
            fail(f"no mode {mode}")
    for corner in CORNERS:
        if corner not in corners:
            fail(f"no corner {corner}")
    folders = {"fill": arguments.fill_parasitics, "plain": arguments.plain_parasitics}
    sessions = []
    for mode, sdc in modes.items():
        for corner, (stem, libs) in corners.items():
            for kind in PARASITICS:
                spef = os.path.join(folders[kind], f"{stem}.spef")
                for path in [arguments.netlist, sdc, spef] + libs + arguments.lef:
                    if not os.path.isfile(path):
                        fail(f"no file {path}")
                sessions.append((mode, corner, kind, sdc, spef, libs))
    os.makedirs(arguments.out, exist_ok=True)

    # one session a mode, corner and parasitics, a few side by side
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "fill_timing.tcl")
    waiting = list(sessions)
    running = {}
    finished = {}
    while waiting or running:
        while waiting and len(running) < arguments.jobs:
            mode, corner, kind, sdc, spef, libs = session = waiting.pop(0)
            log_path = os.path.join(arguments.out, f"{mode}_{corner}_{kind}.log")
            environment = dict(os.environ, FILL_TIMING_LEFS=" ".join(arguments.lef), FILL_TIMING_LIBS=" ".join(libs),
                               FILL_TIMING_NETLIST=arguments.netlist, FILL_TIMING_SPEF=spef, FILL_TIMING_SDC=sdc)
            with open(log_path, "w") as log:
                process = subprocess.Popen(shlex.split(arguments.openroad) + [script], stdout=log,
                                           stderr=subprocess.STDOUT, env=environment)
            running[process.pid] = (process, session, log_path, time.monotonic())
        pid, status, usage = os.wait4(-1, 0)
        if pid not in running:
            continue
        process, session, log_path, start = running.pop(pid)
        process.returncode = os.waitstatus_to_exitcode(status)
        finished[session[:3]] = (log_path, process.returncode, time.monotonic() - start, usage.ru_maxrss / 1024 ** 2)

    results = {}
    for key, (log_path, returncode, _, _) in finished.items():
        results[key] = read_session(log_path, returncode)

    # figures without fill against the sign-off's
    if arguments.signoff_report:
        figures = json.load(open(arguments.signoff_report))["figures"]
        for mode in MODES:
            for corner in CORNERS:
                stem = corners[corner][0]
                for check in CHECKS:
                    name = f"{check}_slack_{mode}_{stem}_ns"
                    if name not in figures:
                        fail(f"no figure {name} in {arguments.signoff_report}")
                    own = results[(mode, corner, "plain")]["worst"][check]
                    if abs(own - figures[name]) > TOLERANCE:
                        fail(f"{mode} {corner} {check} slack without fill is {own:.6f} ns, the sign-off's {figures[name]:.6f} ns")
        print(f"fill timing: slacks without fill equal {arguments.signoff_report} to the picosecond")

    # table
    print(f"fill timing: netlist {arguments.netlist}, fill SPEFs {arguments.fill_parasitics}, "
          f"plain SPEFs {arguments.plain_parasitics}")
    print(f"{'mode':6} {'corner':6} {'check':6} {'path group':14} {'fill ns':>9} {'plain ns':>9} {'change':>8}")
    failures = []
    for mode in MODES:
        for corner in CORNERS:
            for check in CHECKS:
                filled = results[(mode, corner, "fill")]
                plain = results[(mode, corner, "plain")]
                groups = sorted(set(filled["groups"][check]) | set(plain["groups"][check]))
                rows = [(group, filled["groups"][check].get(group, (None,))[0], plain["groups"][check].get(group, (None,))[0])
                        for group in groups]
                rows.append(("worst", filled["worst"][check], plain["worst"][check]))
                for group, with_fill, without_fill in rows:
                    if with_fill is None or without_fill is None:
                        failures.append(f"{mode} {corner} {check}: path group {group} is timed in one run only")
                        cells = ["-" if value is None else f"{value:.3f}" for value in (with_fill, without_fill)]
                        print(f"{mode:6} {corner:6} {check:6} {group:14} {cells[0]:>9} {cells[1]:>9} {'-':>8}")
                        continue
                    print(f"{mode:6} {corner:6} {check:6} {group:14} {with_fill:9.3f} {without_fill:9.3f} "
                          f"{with_fill - without_fill:+8.3f}")
                    if with_fill < 0 and group != "worst":
                        failures.append(f"{mode} {corner} {check} slack {with_fill:.3f} ns in {group} with fill")
    for (mode, corner, kind), (log_path, _, seconds, gigabytes) in sorted(finished.items()):
        print(f"fill timing: {mode} {corner} {kind}: {seconds:.0f} s, {gigabytes:.2f} GB peak, {log_path}")
    for failure in failures:
        print(f"fill timing: FAIL: {failure}")
    print(f"fill timing: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
