import argparse
import os
import re
import shlex
import subprocess
import sys

BENCH = """`timescale 1ns/1ps
module reset_unknowns_bench;
  localparam integer CORE_CYCLES = {cycles};
  localparam integer SEGMENT = 16;
  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg core_rst_n = 1'b1;
  reg ahb_hresetn = 1'b1;
  reg in_valid = 1'b0;
  reg [213:0] in_data = 214'd0;
  reg out_ready = 1'b0;
  reg ahb_hsel = 1'b0;
  reg [11:0] ahb_haddr = 12'd0;
  reg [1:0] ahb_htrans = 2'd0;
  reg ahb_hwrite = 1'b0;
  reg [31:0] ahb_hwdata = 32'd0;
  wire in_ready;
  wire out_valid;
  wire [31:0] out_data;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [7:0] scan_out;
  reg checking = 1'b0;
  integer unknowns = 0;
  integer edges = 0;
  integer columns = 0;
  integer words = 0;
  integer cycle;

  bazarduzu_icic dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .in_valid(in_valid), .in_ready(in_ready),
    .in_data(in_data), .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data),
    .fabric_clk(fabric_clk), .ahb_hresetn(ahb_hresetn), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(3'd2), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(1'b1), .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
  );

  always #4.2735 core_clk = ~core_clk;
  always #10 fabric_clk = ~fabric_clk;

  task check(input [8*8-1:0] clock_name);
    begin
      edges = edges + 1;
      if ($isunknown({in_ready, out_valid, ahb_hreadyout, ahb_hresp, scan_out})) begin
        unknowns = unknowns + 1;
        if (unknowns <= 20)
          $display("UNKNOWN at %0.3f ns on %0s: in_ready %b out_valid %b ahb_hreadyout %b ahb_hresp %b scan_out %b",
                   $realtime, clock_name, in_ready, out_valid, ahb_hreadyout, ahb_hresp, scan_out);
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (checking)
      check("core");
    if (in_valid === 1'b1 && in_ready === 1'b1)
      columns = columns + 1;
    if (out_valid === 1'b1 && out_ready === 1'b1)
      words = words + 1;
  end

  always @(posedge fabric_clk)
    if (checking)
      check("fabric");

  task ahb_write(input [11:0] address, input [31:0] data);
    begin
      @(negedge fabric_clk);
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_hwrite = 1'b1;
      ahb_haddr = address;
      @(negedge fabric_clk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_hwdata = data;
    end
  endtask

  // outputs are judged from the minimum reset width on, through a short
  // stream of one-segment symbols with random stalls on both sides
  initial begin
    #5;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    #80;
    checking = 1'b1;
    #40;
    @(negedge fabric_clk);
    core_rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    ahb_write(12'h00C, SEGMENT);
    ahb_write(12'h010, SEGMENT);
    ahb_write(12'h014, 1);
    ahb_write(12'h004, 1);
    for (cycle = 0; cycle < CORE_CYCLES; cycle = cycle + 1) begin
      @(negedge core_clk);
      in_valid = ($urandom % 8) != 0;
      in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      in_data[208] = columns % SEGMENT == 0;
      out_ready = ($urandom % 4) != 0;
    end
    $display("RESULT edges %0d unknowns %0d columns %0d words %0d", edges, unknowns, columns, words);
    $finish;
  end
endmodule
"""


def fail(message):
    print(f"reset unknowns: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=1500)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    bench_path = os.path.join(arguments.out, "reset_unknowns_bench.sv")
    with open(bench_path, "w") as file:
        file.write(BENCH.replace("{cycles}", str(arguments.cycles)))
    files = arguments.rtl + arguments.models + [bench_path]
    command = arguments.simulator.format(files=" ".join(files), top="reset_unknowns_bench", plusargs="")
    log_path = os.path.join(arguments.out, "run.log")
    with open(log_path, "w") as log:
        result = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT)
    text = open(log_path).read()
    found = re.search(r"^RESULT edges (\d+) unknowns (\d+) columns (\d+) words (\d+)$", text, re.M)
    if result.returncode != 0 or not found:
        fail(f"the run did not finish (exit {result.returncode}); see {log_path}")
    edges, unknowns, columns, words = map(int, found.groups())
    for line in re.findall(r"^UNKNOWN .*$", text, re.M)[:5]:
        print(f"reset unknowns: {line}")
    print(f"reset unknowns: RTL run of {arguments.cycles} core cycles, {edges} clock edges checked, "
          f"{columns} columns taken, {words} words taken, {unknowns} edges with an unknown control output")
    if unknowns:
        fail(f"{unknowns} edges with an unknown control output; see {log_path}")
    if columns == 0 or words == 0:
        fail("the stream never moved, so the outputs were judged only at rest")
    print("reset unknowns: PASS")


if __name__ == "__main__":
    main()
