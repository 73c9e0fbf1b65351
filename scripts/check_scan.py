#!/usr/bin/env python3
# Scan shift through every chain of a level's netlist, with the kit's cell models

# Chain lengths and inversions come from tracing the DEF of the same stage,
# so the netlist and the DEF must come from one run. A top chain through a
# slice takes that slice's chain length.

import argparse
import os
import random
import re
import sys

import check_floorplan as floorplan
from layout_db import Def, LayoutError, platform_lefs, read_lef

SLICES = 8
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


def chains_of(def_file, chain_count, macros, slice_chains=None):
    layout = Def(def_file)
    netlist = floorplan.Netlist(layout, macros)
    chains = []
    for k in range(chain_count):
        block_pin = None
        if slice_chains is not None and k >= 2:
            block_pin = (f"u_slice_{(k - 2) // 2}", f"scan_in[{(k - 2) % 2}]")
        traced = floorplan.trace_chain(netlist, k, block_pin)
        if traced is None:
            raise LayoutError("; ".join(floorplan.failures))
        length, inverters = len(traced[0]), traced[1]
        invert = (length + inverters) % 2
        # A slice's inversion already counts its own flops, each of which
        # inverts, so only its length is added to the chain's.
        if block_pin is not None:
            inner_length, inner_invert = slice_chains[(k - 2) % 2]
            length += inner_length
            invert = (invert + inner_invert) % 2
        chains.append((length, invert))
    return chains


# SRAM clock pins of the level: each slice's macros, times the slice instances at the top
def macro_pins(slice_def, top_def=None):
    count = sum(1 for c in Def(slice_def).components.values() if c.master.startswith("fakeram"))
    if top_def is not None:
        count *= sum(1 for c in Def(top_def).components.values() if c.master == "mre_slice")
    return count


# The kit ships its cell models for RVT only. The LVT and SLVT cells have the
# same logic, so their models are the RVT files under the other suffix.
def cell_library(platform, out):
    folder = os.path.join(platform, "verilog/stdcell")
    files = []
    for name in CELL_FILES:
        path = os.path.join(folder, name)
        if not os.path.exists(path):
            raise LayoutError(f"cell model {path} is missing")
        files.append(path)
        with open(path) as text:
            source = text.read()
        for flavour in ("L", "SL"):
            renamed = os.path.join(out, f"{flavour}_{name}")
            with open(renamed, "w") as text:
                text.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source))
            files.append(renamed)
    return files


def bench(level, chains, cycles, seed, memories):
    count = len(chains)
    lengths = ", ".join(str(length) for length, _ in chains)
    inverts = ", ".join(str(invert) for _, invert in chains)
    if level == "slice":
        ports = ".clk(clk), .rst(1'b0), .slice_id(3'd0), .spn_valid(1'b0), .spn_token(1'b0), .spn_data('0), " \
                ".lst_valid(1'b0), .lst_lag(8'd0), .lst_down(1'b0), .ctl_valid(1'b0), .ctl_write(1'b0), " \
                ".ctl_addr(8'd0), .ctl_wdata(32'd0), .cpy_ready('1), .scan_en(1'b1)"
    else:
        ports = ".clk(clk), .rst_n(1'b1), .fab_valid(1'b0), .fab_desc('0), .lnk_valid(1'b0), .lnk_lag(8'd0), " \
                ".lnk_down(1'b0), .cpy_ready('1), .reg_clk(clk), .reg_rst_n(1'b1), .reg_req(1'b0), .reg_wr(1'b0), " \
                ".reg_addr(16'd0), .reg_wdata(32'd0), .scan_en(1'b1), .test_mode(1'b1)"
    top = "mre_slice" if level == "slice" else "mre_top"
    return f"""`timescale 1ns/10ps
module scan_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  int length [CHAINS] = '{{{lengths}}};
  bit invert [CHAINS] = '{{{inverts}}};
  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];

  {top} dut ({ports}, .scan_in(scan_in), .scan_out(scan_out));

  final $display("SCAN MACRO PINS %0d", {memories});

  // Both clocks shift at 100 MHz, data changes on the falling edge.
  initial begin
    void'($urandom({seed}));
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      pattern[cycle] = {{$urandom, $urandom}};
      scan_in = pattern[cycle];
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle + 1 >= length[k]) begin
          checked[k]++;
          if (scan_out[k] !== (pattern[cycle + 1 - length[k]][k] ^ invert[k])) begin
            if (errors[k] < 3) $display("SCAN MISMATCH chain %0d cycle %0d out %b", k, cycle, scan_out[k]);
            errors[k]++;
          end
        end
      end
    end
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN CHAIN %0d length %0d invert %0d checked %0d errors %0d", k, length[k], invert[k], checked[k], errors[k]);
    end
    $display("SCAN DONE");
    $finish;
  end
endmodule

// Edges at a memory clock pin while the chains shift, which is the whole run.
// A pin that goes unknown may toggle, so it is counted apart.
module scan_macro_clock (input wire clk);
  longint edges = 0;
  longint unknown = 0;
  always @(posedge clk)
    if (clk === 1'b1) edges++;
    else unknown++;
  final $display("SCAN MACRO CLOCK %m edges %0d unknown %0d", edges, unknown);
endmodule

bind fakeram_256x64 scan_macro_clock u_scan_macro_clock (.clk(clk));
bind fakeram_256x128 scan_macro_clock u_scan_macro_clock (.clk(clk));
"""


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    lefs = [args.slice_lef] if args.slice_lef else []
    macros, _ = read_lef(platform_lefs(args.platform, lefs))
    slice_chains = chains_of(args.slice_def, 2, macros)
    if args.level == "slice":
        chains = slice_chains
        netlists = [args.slice_netlist]
        memories = macro_pins(args.slice_def)
    else:
        chains = chains_of(args.top_def, 2 + 2 * SLICES, macros, slice_chains)
        netlists = [args.top_netlist, args.slice_netlist]
        memories = macro_pins(args.slice_def, args.top_def)
    for path in netlists:
        if not os.path.exists(path):
            raise LayoutError(f"netlist {path} is missing")
    # Each chain is filled once and then checked over as many cycles again.
    cycles = 2 * max(length for length, _ in chains) + 16
    with open(os.path.join(args.out, "scan_tb.sv"), "w") as text:
        text.write(bench(args.level, chains, cycles, random.Random(args.seed).randrange(1 << 30), memories))
    with open(os.path.join(args.out, "files.f"), "w") as text:
        text.write("--timescale 1ns/10ps\n")
        for path in netlists + [os.path.join(args.models, f) for f in ("fakeram_256x64.v", "fakeram_256x128.v")]:
            text.write(os.path.abspath(path) + "\n")
        for path in cell_library(args.platform, args.out):
            text.write(f"-v {os.path.abspath(path)}\n")
        text.write(os.path.abspath(os.path.join(args.out, "scan_tb.sv")) + "\n")
    for k, (length, invert) in enumerate(chains):
        print(f"chain {k}: {length} flops, {'inverting' if invert else 'not inverting'}")
    print(f"SRAM clock pins: {memories}")


def judge(args):
    if not os.path.exists(args.log):
        sys.exit(f"FAIL scan {args.level}: no log {args.log}")
    with open(args.log) as text:
        log = text.read()
    failures = []
    chains = re.findall(r"SCAN CHAIN (\d+) length (\d+) invert (\d) checked (\d+) errors (\d+)", log)
    expected = 2 if args.level == "slice" else 2 + 2 * SLICES
    if len(chains) != expected or "SCAN DONE" not in log:
        failures.append(f"the simulation reported {len(chains)} of {expected} chains")
    for k, length, _, checked, errors in chains:
        print(f"chain {k}: {length} flops, {checked} cycles checked, {errors} mismatches")
        if int(errors) > 0 or int(checked) == 0:
            failures.append(f"chain {k} does not shift the pattern through {length} flops ({errors} mismatches)")
    status = re.search(r"^simulator exit (\d+)$", log, re.M)
    if status is None or status.group(1) != "0":
        failures.append(f"the simulator exited with {status.group(1) if status else 'no status'}")
    failures += macro_clocks(log, args.macro_clock_edges)
    for message in failures:
        print(f"FAIL scan {args.level}: {message}")
    if failures:
        sys.exit(1)
    print(f"PASS scan {args.level}: {len(chains)} chains shift")


# Memory clock edges in shift, judged only against a given limit. Revisions A
# to D clock their memories while the chains shift, so there they are only reported.
def macro_clocks(log, limit):
    pins = re.findall(r"^SCAN MACRO CLOCK (\S+) edges (\d+) unknown (\d+)$", log, re.M)
    expected = re.search(r"^SCAN MACRO PINS (\d+)$", log, re.M)
    edges = sum(int(count) for _, count, _ in pins)
    unknown = sum(int(count) for _, _, count in pins)
    toggling = [(name, int(count) + int(other)) for name, count, other in pins if int(count) + int(other)]
    print(f"SRAM clock pins in shift: {len(pins)} of {expected.group(1) if expected else 'an unknown number'} counted, "
          f"{len(toggling)} toggling, {edges} edges and {unknown} unknown edges in all")
    for name, count in sorted(toggling, key=lambda item: -item[1])[:5]:
        print(f"  {name.removesuffix('.u_scan_macro_clock')}: {count} edges")
    if limit is None:
        print("SRAM clock edges in shift are not judged here")
        return []
    failures = []
    if expected is None or len(pins) != int(expected.group(1)):
        failures.append(f"the simulation counted {len(pins)} SRAM clock pins, the layout holds "
                        f"{expected.group(1) if expected else 'an unknown number'}")
    elif not pins:
        failures.append("the layout holds no SRAM clock pin to count")
    if edges + unknown > limit:
        failures.append(f"SRAM clock pins toggle {edges} times and go unknown {unknown} times in shift, "
                        f"at most {limit} edges may; {len(toggling)} of {len(pins)} pins toggle")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "judge"))
    parser.add_argument("--level", choices=("slice", "top"), required=True)
    parser.add_argument("--out")
    parser.add_argument("--platform")
    parser.add_argument("--models", default="models")
    parser.add_argument("--slice-def")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-lef")
    parser.add_argument("--top-def")
    parser.add_argument("--top-netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--log")
    parser.add_argument("--macro-clock-edges", type=int, help="most SRAM clock edges allowed in shift; reported only without it")
    args = parser.parse_args()
    if args.step == "judge":
        judge(args)
        return
    try:
        prepare(args)
    except LayoutError as error:
        sys.exit(f"FAIL scan {args.level}: cannot prepare: {error}")


if __name__ == "__main__":
    main()
