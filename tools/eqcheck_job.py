import argparse
import pathlib
import re
import shutil

SCAN_FLOP = re.compile(r"^\s*sg13g2_sdfrbpq?_\d\s", re.MULTILINE)
SCAN_OUTPUTS = "scan_out"


def strip_output(text, port):
    # the port becomes an inner wire, so its drivers stay legal and unread
    header = re.search(r"module\s+bazarduzu_icic\s*\((.*?)\);", text, re.DOTALL)
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + port + r"\s*;)", re.MULTILINE)
    text, count = declaration.subn(r"\1wire\2", text)
    if count != 1:
        raise SystemExit(f"eqcheck_job: no single declaration of output {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Writes an eqcheck job for a netlist against the RTL.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--budget", type=int, default=3600)
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder).resolve()
    inputs = folder / "in"
    inputs.mkdir(parents=True, exist_ok=True)

    # netlist copy, without scan outputs where the layout has stitched chains
    text = pathlib.Path(arguments.netlist).read_text()
    removed = []
    if SCAN_FLOP.search(text):
        text = strip_output(text, SCAN_OUTPUTS)
        removed.append(SCAN_OUTPUTS)
    (inputs / "net.v").write_text(text)
    (inputs / "removed_ports").write_text("".join(f"{port}\n" for port in removed))

    # stages and hints of the same synthesis
    shutil.rmtree(inputs / "hints", ignore_errors=True)
    shutil.copytree(arguments.hints, inputs / "hints")

    libraries = [
        f"{arguments.kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
        f"{arguments.kit}/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
        f"{arguments.kit}/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_slow_1p08V_125C.lib",
        f"{arguments.kit}/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
    ]
    quoted = ", ".join(f"'{library}'" for library in libraries)

    # two clocks: the glitch and crossing rule can't judge them, so it is off;
    # the gates that synthesis infers stand for the enables of the RTL
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'bazarduzu_icic'
verilog_design2_top: 'bazarduzu_icic'
liberty_files: [{quoted}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fabric_clk']
control_rule: off
constants: {{scan_en: 0}}
clock_gates: as_enables
hints: ['in/hints']
threads: {arguments.threads}
budget_wall_s: {arguments.budget}
report_json: 'report.json'
log_file: 'eqcheck.log'
"""
    (folder / "job.yaml").write_text(job)


if __name__ == "__main__":
    main()
