#!/usr/bin/env python3
# Four-state reset check of the RTL: no control output is unknown once the resets are applied

import argparse
import os
import re
import sys

CYCLES_AFTER_RELEASE = 600

# Outputs are checked from a few cycles into the reset, once it has passed
# the synchronizer and the retiming stages, to the end of the run.
BENCH = {
    "slice": """
module reset_tb;
  import mre_pkg::*;
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [LANES-1:0] cpy_valid;
  logic [LANES*COPY_BITS-1:0] cpy_data;
  logic crd_return, tok_done, ctl_rvalid;
  logic [31:0] ctl_rdata;
  logic [1:0] scan_out;
  int errors = 0;
  int cycle = 0;
  bit watch = 1'b0;

  always #0.5 clk = ~clk;

  mre_slice dut (
    .clk(clk), .rst(rst), .slice_id(3'd5),
    .spn_valid(1'b0), .spn_token(1'b0), .spn_data('0), .crd_return(crd_return), .tok_done(tok_done),
    .lst_valid(1'b0), .lst_lag(8'd0), .lst_down(1'b0),
    .ctl_valid(1'b0), .ctl_write(1'b0), .ctl_addr(8'd0), .ctl_wdata(32'd0), .ctl_rvalid(ctl_rvalid), .ctl_rdata(ctl_rdata),
    .cpy_valid(cpy_valid), .cpy_data(cpy_data), .cpy_ready('1),
    .scan_en(1'b0), .scan_in(2'b00), .scan_out(scan_out));

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (watch) begin
      if ($isunknown(crd_return)) report("crd_return");
      if ($isunknown(tok_done)) report("tok_done");
      if ($isunknown(ctl_rvalid)) report("ctl_rvalid");
      if ($isunknown(cpy_valid)) report("cpy_valid");
    end
  end

  task automatic report(string name);
    if (errors < 20) $display("RESET X %s at cycle %0d", name, cycle);
    errors++;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #0.1 watch = 1'b1;
    repeat (20) @(posedge clk);
    #0.1 rst = 1'b0;
    repeat (CYCLES) @(posedge clk);
    $display("RESET DONE cycles %0d unknown %0d", cycle, errors);
    $finish;
  end
endmodule
""",
    "top": """
module reset_tb;
  import mre_pkg::*;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic fab_ready, reg_ack;
  logic [COPY_PORTS-1:0] cpy_valid;
  logic [COPY_PORTS*COPY_BITS-1:0] cpy_data;
  logic [31:0] reg_rdata;
  logic [2*SLICES+1:0] scan_out;
  int errors = 0;
  int cycle = 0;
  bit watch = 1'b0;

  always #0.5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  mre_top dut (
    .clk(clk), .rst_n(rst_n),
    .fab_valid(1'b0), .fab_desc('0), .fab_ready(fab_ready),
    .lnk_valid(1'b0), .lnk_lag(8'd0), .lnk_down(1'b0),
    .cpy_valid(cpy_valid), .cpy_data(cpy_data), .cpy_ready('1),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(1'b0), .reg_wr(1'b0), .reg_addr(16'd0), .reg_wdata(32'd0),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in('0), .scan_out(scan_out));

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (watch) begin
      if ($isunknown(fab_ready)) report("fab_ready");
      if ($isunknown(cpy_valid)) report("cpy_valid");
      if ($isunknown(reg_ack)) report("reg_ack");
    end
  end

  task automatic report(string name);
    if (errors < 20) $display("RESET X %s at cycle %0d", name, cycle);
    errors++;
  endtask

  // Both resets are held for 40 ns, over the specification's minimum of 30 ns.
  initial begin
    #25 watch = 1'b1;
    #15.2 rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (CYCLES) @(posedge clk);
    $display("RESET DONE cycles %0d unknown %0d", cycle, errors);
    $finish;
  end
endmodule
""",
}


def rtl_files(rtl, level):
    folders = ["common", "slice"] + (["top"] if level == "top" else [])
    files = [os.path.join(rtl, "mre_pkg.sv")]
    for folder in folders:
        path = os.path.join(rtl, folder)
        files += sorted(os.path.join(path, f) for f in os.listdir(path) if f.endswith(".sv"))
    return files


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    bench = os.path.join(args.out, "reset_tb.sv")
    with open(bench, "w") as text:
        text.write("`timescale 1ns/10ps\n")
        text.write(BENCH[args.level].replace("CYCLES", str(CYCLES_AFTER_RELEASE)))
    # Revision D's memory gates put a kit buffer into the RTL.
    cells = [os.path.join(args.platform, "verilog/stdcell", name)
             for name in ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v")]
    models = [os.path.join(args.models, f) for f in ("fakeram_256x64.v", "fakeram_256x128.v")]
    for path in cells + models:
        if not os.path.exists(path):
            sys.exit(f"FAIL reset {args.level}: {path} is missing")
    with open(os.path.join(args.out, "files.f"), "w") as text:
        text.write("--timescale 1ns/10ps\n")
        for path in rtl_files(args.rtl, args.level) + models:
            text.write(os.path.abspath(path) + "\n")
        for path in cells:
            text.write(f"-v {path}\n")
        text.write(os.path.abspath(bench) + "\n")


def judge(args):
    if not os.path.exists(args.log):
        sys.exit(f"FAIL reset {args.level}: no log {args.log}")
    with open(args.log) as text:
        log = text.read()
    failures = [f"{name} unknown at cycle {cycle}" for name, cycle in re.findall(r"RESET X (\w+) at cycle (\d+)", log)]
    done = re.search(r"RESET DONE cycles (\d+) unknown (\d+)", log)
    status = re.search(r"^simulator exit (\d+)$", log, re.M)
    if done is None:
        failures.append("the simulation did not reach its end")
    elif int(done.group(2)) > 0:
        failures.append(f"{done.group(2)} unknown samples in all")
    if status is None or status.group(1) != "0":
        failures.append(f"the simulator exited with {status.group(1) if status else 'no status'}")
    for message in failures:
        print(f"FAIL reset {args.level}: {message}")
    if failures:
        sys.exit(1)
    print(f"PASS reset {args.level}: control outputs known over {done.group(1)} cycles")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--out")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--models", default="models")
    parser.add_argument("--platform")
    parser.add_argument("--log")
    args = parser.parse_args()
    prepare(args) if args.step == "prepare" else judge(args)


if __name__ == "__main__":
    main()
