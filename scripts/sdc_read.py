import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
MESSAGE = re.compile(r"^(Warning|Error)\b")


def fail(message):
    print(f"sdc read: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="read a delivered SDC in a fresh timer without the sign-off's installation")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--slacks", required=True)
    parser.add_argument("--top", default="bazarduzu_icic")
    parser.add_argument("--hide", default="/opt/signoff")
    parser.add_argument("--tolerance", default="0.001")
    parser.add_argument("--log", required=True)
    arguments = parser.parse_args()

    for path in [arguments.sdc, arguments.netlist, arguments.spef, arguments.slacks, *arguments.lib]:
        if not os.path.isfile(path):
            fail(f"no file {path}")

    # the installation's folder is covered by an empty one, in a mount
    # namespace of this process alone
    empty = tempfile.mkdtemp(prefix="sdc_read_")
    hide = shlex.quote(arguments.hide)
    script = shlex.quote(os.path.join(HERE, "sdc_read.tcl"))
    if os.path.exists(arguments.hide):
        inner = (f"mount --bind {shlex.quote(empty)} {hide} && test -z \"$(ls -A {hide})\" && "
                 f"exec sta -no_init -no_splash -exit {script}")
    else:
        inner = f"exec sta -no_init -no_splash -exit {script}"
    environment = dict(os.environ, READ_LIBS=" ".join(os.path.abspath(lib) for lib in arguments.lib),
                       READ_NETLIST=os.path.abspath(arguments.netlist), READ_SPEF=os.path.abspath(arguments.spef),
                       READ_SDC=os.path.abspath(arguments.sdc), READ_SLACKS=os.path.abspath(arguments.slacks),
                       READ_TOP=arguments.top, READ_TOLERANCE=arguments.tolerance)
    try:
        result = subprocess.run(["unshare", "--mount", "sh", "-c", inner], env=environment, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(error)
    finally:
        os.rmdir(empty)
    with open(arguments.log, "w") as handle:
        handle.write(result.stdout)

    lines = result.stdout.splitlines()
    start = [number for number, line in enumerate(lines) if line.startswith("sdc read: reading ")]
    end = [number for number, line in enumerate(lines) if line == "sdc read: read"]
    if start and end:
        for line in lines[start[0]:end[0]]:
            if MESSAGE.match(line):
                fail(f"{arguments.sdc}: {line}")
    for line in lines:
        if line.startswith("sdc read: ") and not line.startswith("sdc read: reading "):
            print(line)
    if result.returncode != 0:
        fail(f"{arguments.sdc}: the timer exited with {result.returncode}, see {arguments.log}")
    if not start or not end or "sdc read: done" not in lines:
        fail(f"{arguments.sdc}: the read did not finish, see {arguments.log}")
    print(f"sdc read: PASS {arguments.sdc}")


if __name__ == "__main__":
    main()
