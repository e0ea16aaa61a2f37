import argparse
import os
import random
import re
import shlex
import subprocess
import sys

from verilog_netlist import Netlist, NetlistError, is_output, pin_directions

BENCH = """`timescale 1ns/1ps
module scan_shift_bench;
  localparam integer CYCLES = {cycles};
  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  reg [7:0] pattern [0:CYCLES-1];
  integer cycle;

  bazarduzu_icic dut (
    .core_clk(core_clk), .core_rst_n(1'b1), .in_valid(1'b0), .in_ready(), .in_data(214'd0),
    .out_valid(), .out_ready(1'b0), .out_data(), .fabric_clk(fabric_clk), .ahb_hresetn(1'b1),
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0), .ahb_hready(1'b1), .ahb_hrdata(), .ahb_hreadyout(), .ahb_hresp(),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // both clocks at the shift period of 50 ns; scan_in changes and scan_out
  // is read half a period away from the rising edges
  initial begin
    $readmemh("{pattern}", pattern);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #25;
      core_clk = 1'b1;
      fabric_clk = 1'b1;
      #25;
      core_clk = 1'b0;
      fabric_clk = 1'b0;
      $display("SHIFT %0d %b", cycle, scan_out);
    end
    $display("SHIFT END");
    $finish;
  end
endmodule
"""


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def trace_chains(netlist, directions, chain_count):
    def outputs(name):
        cell, pins = netlist.instances[name]
        return [net for pin, net in pins.items() if net is not None and is_output(directions, cell, pin)]

    def is_repeater(name):
        cell, pins = netlist.instances[name]
        inputs = [pin for pin in pins if not is_output(directions, cell, pin)]
        return len(inputs) == 1 and len(outputs(name)) == 1 and re.match(r"sg13g2_(buf|inv|dlygate)", cell)

    # every scan input or scan data pin reachable through buffers and inverters
    def next_stops(net):
        stops = []
        front = [(net, 0)]
        while front:
            current, inversions = front.pop()
            if current.startswith("scan_out[") and netlist.ports.get(current) == "output":
                stops.append(("port", current, inversions))
            for name, pin in netlist.pins_on_net.get(current, []):
                cell = netlist.instances[name][0]
                if pin == "SCD":
                    stops.append(("flop", name, inversions))
                elif is_repeater(name) and not is_output(directions, cell, pin):
                    front.append((outputs(name)[0], inversions + ("inv" in cell)))
        return stops

    chains = []
    seen = set()
    for index in range(chain_count):
        flops = []
        inversions = 0
        net = f"scan_in[{index}]"
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                where = flops[-1] if flops else net
                raise NetlistError(f"chain {index} after {where}: {len(stops)} scan successors {[stop[1] for stop in stops][:4]}")
            kind, name, count = stops[0]
            inversions += count
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise NetlistError(f"chain {index} ends at {name}")
                break
            if name in seen:
                raise NetlistError(f"chain {index} reaches {name} a second time")
            seen.add(name)
            flops.append(name)
            net = netlist.instances[name][1].get("Q")
            if net is None:
                raise NetlistError(f"chain {index}: {name} has no Q connection")
        chains.append((flops, inversions % 2))
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins}

    # unused spare flops have their clock on a tie cell and belong to no chain
    def tied(net):
        drivers = [inst for inst, pin in netlist.pins_on_net.get(net, [])
                   if is_output(directions, netlist.instances[inst][0], pin)]
        return len(drivers) == 1 and re.match(r"sg13g2_tie(lo|hi)$", netlist.instances[drivers[0]][0])
    unclocked = {name for name in scan_flops - seen if tied(netlist.instances[name][1].get("CLK"))}
    if unclocked:
        print(f"scan shift: {len(unclocked)} flops with a tied-off clock belong to no chain, such as {sorted(unclocked)[0]}")
    missing = scan_flops - seen - unclocked
    if missing:
        raise NetlistError(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    return chains


def clock_port(netlist, directions, name, memo):
    net = netlist.instances[name][1].get("CLK")
    path = []
    while net is not None and net not in netlist.ports:
        if net in memo:
            break
        path.append(net)
        drivers = [(inst, pin) for inst, pin in netlist.pins_on_net.get(net, [])
                   if is_output(directions, netlist.instances[inst][0], pin)]
        if len(drivers) != 1:
            net = None
            break
        pins = netlist.instances[drivers[0][0]][1]
        net = pins.get("CLK", pins.get("A"))
    port = memo.get(net, net)
    for item in path:
        memo[item] = port
    return port


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--core-chains", type=int, default=7)
    parser.add_argument("--extra-cycles", type=int, default=64)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # chains from the netlist
    try:
        netlist = Netlist(arguments.netlist)
        directions = pin_directions(arguments.liberty)
        chains = trace_chains(netlist, directions, arguments.chains)
    except (NetlistError, OSError) as error:
        fail(error)
    memo = {}
    for index, (flops, inversions) in enumerate(chains):
        clocks = {clock_port(netlist, directions, flop, memo) for flop in flops}
        expected = "core_clk" if index < arguments.core_chains else "fabric_clk"
        if clocks != {expected}:
            fail(f"chain {index} is clocked from {sorted(map(str, clocks))}, not {expected} alone")

    # pattern and bench
    cycles = max(len(flops) for flops, _ in chains) + arguments.extra_cycles
    generator = random.Random(1)
    pattern = [generator.randrange(256) for _ in range(cycles)]
    pattern_path = os.path.abspath(os.path.join(arguments.out, "pattern.hex"))
    with open(pattern_path, "w") as file:
        file.write("".join(f"{value:02x}\n" for value in pattern))
    bench_path = os.path.join(arguments.out, "scan_shift_bench.sv")
    with open(bench_path, "w") as file:
        file.write(BENCH.replace("{cycles}", str(cycles)).replace("{pattern}", pattern_path))

    # shift run
    files = [arguments.netlist, bench_path] + arguments.models
    command = arguments.simulator.format(files=" ".join(files), top="scan_shift_bench", plusargs="")
    log_path = os.path.join(arguments.out, "shift.log")
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)
    lines = open(log_path).read().splitlines()
    if result.returncode != 0 or "SHIFT END" not in lines:
        fail(f"the shift run did not finish (exit {result.returncode}); see {log_path}")
    observed = {}
    for line in lines:
        found = re.fullmatch(r"SHIFT (\d+) ([01xzXZ]{8})", line)
        if found:
            observed[int(found.group(1))] = found.group(2)
    if sorted(observed) != list(range(cycles)):
        fail(f"{log_path} holds {len(observed)} of {cycles} shift cycles")

    # each output against the pattern delayed by its chain length
    failed = False
    print(f"scan shift: netlist {arguments.netlist}, {cycles} shift cycles at 50 ns, pattern seed 1")
    for index, (flops, inversions) in enumerate(chains):
        length = len(flops)
        bits = [observed[cycle][7 - index] for cycle in range(cycles)]
        expected = [str(((pattern[cycle - length + 1] >> index) & 1) ^ inversions) for cycle in range(length - 1, cycles)]
        mismatches = sum(1 for got, want in zip(bits[length - 1:], expected) if got != want)
        first = next((f"first known output after {cycle + 1} edges" for cycle in range(cycles) if bits[cycle] in "01"),
                     "output never known")
        clock = "core_clk" if index < arguments.core_chains else "fabric_clk"
        verdict = "PASS" if mismatches == 0 else "FAIL"
        failed |= mismatches != 0
        print(f"scan shift: chain {index} on {clock}: {length} flops, {'inverting' if inversions else 'not inverting'}, "
              f"{first}, {mismatches} of {len(expected)} bits differ: {verdict}")
    print(f"scan shift: {'FAIL' if failed else 'PASS'}, {sum(len(flops) for flops, _ in chains)} scan flops on {len(chains)} chains")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
