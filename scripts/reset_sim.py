#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

NAME = "reset_sim"
LANES = range(8)
RESET_CYCLES = 40
RUN_CYCLES = 300

# the kit cells and the SRAM that the RTL instantiates, from their Liberty functions
CELL_MODELS = """module ICGx1_ASAP7_75t_L (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule

module AO22x2_ASAP7_75t_L (A1, A2, B1, B2, Y);
  input A1;
  input A2;
  input B1;
  input B2;
  output Y;
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx2_ASAP7_75t_L (A, Y);
  input A;
  output Y;
  assign Y = ~A;
endmodule

module fakeram_32x46 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input clk;
  input ce_in;
  input we_in;
  input [4:0] addr_in;
  input [45:0] wd_in;
  output reg [45:0] rd_out;
  reg [45:0] memory [0:31];
  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
endmodule
"""


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


def concatenation(names):
    return "{" + ", ".join(names) + "}"


GROUPS = {
    "lrx_valid": concatenation(f"lrx_valid{lane}" for lane in LANES),
    "ltx_ready": concatenation(f"ltx_ready{lane}" for lane in LANES),
    "axi_ready": "{s_axi_awready, s_axi_wready, s_axi_arready}",
    "axi_response": "{s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp}",
    "lock_status": concatenation(f"dut.u_lane{lane}.sts_packet_lock, dut.u_lane{lane}.sts_codeword_lock" for lane in LANES),
    "sd_tx_data": concatenation(f"sd_tx_data{lane}" for lane in LANES),
    "scan_out": "scan_out",
}


def testbench():
    lines = ["`timescale 1ns/1ps", "module reset_tb;"]
    lines += ["  reg core_clk = 1'b0;", "  reg cfg_clk = 1'b0;", "  reg core_rst_n = 1'b0;", "  reg cfg_rst_n = 1'b0;"]
    for lane in LANES:
        lines += [f"  reg rx_clk{lane} = 1'b0;", f"  reg tx_clk{lane} = 1'b0;",
                  f"  reg rx_rst_n{lane} = 1'b0;", f"  reg tx_rst_n{lane} = 1'b0;",
                  f"  reg [29:0] sd_rx_data{lane} = 30'd0;", f"  wire [29:0] sd_tx_data{lane};",
                  f"  wire lrx_valid{lane};", f"  wire [129:0] lrx_data{lane};",
                  f"  reg ltx_valid{lane} = 1'b0;", f"  reg [31:0] ltx_data{lane} = 32'd0;",
                  f"  reg ltx_prim{lane} = 1'b0;", f"  wire ltx_ready{lane};"]
    lines += ["  reg scan_clk = 1'b0;", "  reg scan_mode = 1'b0;", "  reg scan_en = 1'b0;",
              "  reg [34:0] scan_in = 35'd0;", "  wire [34:0] scan_out;",
              "  reg s_axi_awvalid = 1'b0;", "  wire s_axi_awready;", "  reg [11:0] s_axi_awaddr = 12'd0;",
              "  reg s_axi_wvalid = 1'b0;", "  wire s_axi_wready;", "  reg [31:0] s_axi_wdata = 32'd0;",
              "  reg [3:0] s_axi_wstrb = 4'd0;", "  wire s_axi_bvalid;", "  reg s_axi_bready = 1'b1;",
              "  wire [1:0] s_axi_bresp;", "  reg s_axi_arvalid = 1'b0;", "  wire s_axi_arready;",
              "  reg [11:0] s_axi_araddr = 12'd0;", "  wire s_axi_rvalid;", "  reg s_axi_rready = 1'b1;",
              "  wire [31:0] s_axi_rdata;", "  wire [1:0] s_axi_rresp;"]

    ports = ["core_clk", "core_rst_n", "cfg_clk", "cfg_rst_n", "scan_clk", "scan_mode", "scan_en", "scan_in",
             "scan_out", "s_axi_awvalid", "s_axi_awready", "s_axi_awaddr", "s_axi_wvalid", "s_axi_wready",
             "s_axi_wdata", "s_axi_wstrb", "s_axi_bvalid", "s_axi_bready", "s_axi_bresp", "s_axi_arvalid",
             "s_axi_arready", "s_axi_araddr", "s_axi_rvalid", "s_axi_rready", "s_axi_rdata", "s_axi_rresp"]
    for lane in LANES:
        ports += [f"{name}{lane}" for name in ("rx_clk", "tx_clk", "rx_rst_n", "tx_rst_n", "sd_rx_data", "sd_tx_data",
                                               "lrx_valid", "lrx_data", "ltx_valid", "ltx_data", "ltx_prim", "ltx_ready")]
    lines.append("  pcs_tile dut (" + ", ".join(f".{port}({port})" for port in ports) + ");")

    # cfg_clk is core_clk/2 with aligned edges and the serdes clocks run free
    lines.append("  always #0.5 core_clk = ~core_clk;")
    lines.append("  always @(posedge core_clk) cfg_clk <= ~cfg_clk;")
    for lane in LANES:
        lines.append(f"  initial begin #{0.07 * lane + 0.03:.2f}; forever #0.6666 rx_clk{lane} = ~rx_clk{lane}; end")
        lines.append(f"  initial begin #{0.05 * lane + 0.11:.2f}; forever #0.66665 tx_clk{lane} = ~tx_clk{lane}; end")

    # x and z counts per group, one sample each core cycle while checking
    lines.append("  reg checking = 1'b0;")
    lines.append("  reg [7:0] phase = 8'd0;")
    for group, expression in GROUPS.items():
        lines.append(f"  integer unknown_{group} [0:2];")
        lines.append(f"  wire [{width_of(group) - 1}:0] sample_{group} = {expression};")
    lines.append("  integer index;")
    lines.append("  initial for (index = 0; index < 3; index = index + 1) begin")
    for group in GROUPS:
        lines.append(f"    unknown_{group}[index] = 0;")
    lines.append("  end")
    lines.append("  always @(negedge core_clk) if (checking) begin")
    for group in GROUPS:
        lines.append(f"    if ((^sample_{group}) === 1'bx) unknown_{group}[phase] = unknown_{group}[phase] + 1;")
    lines.append("  end")

    lines += [
        "  integer wait_cycles;",
        "  task axi_write(input [11:0] address, input [31:0] data);",
        "    begin",
        "      @(posedge cfg_clk) #0.1;",
        "      s_axi_awvalid = 1'b1; s_axi_awaddr = address; s_axi_wvalid = 1'b1; s_axi_wdata = data; s_axi_wstrb = 4'hf;",
        "      wait_cycles = 0;",
        "      while ((s_axi_awvalid || s_axi_wvalid) && wait_cycles < 64) begin",
        "        @(posedge cfg_clk);",
        "        if (s_axi_awready === 1'b1) s_axi_awvalid <= 1'b0;",
        "        if (s_axi_wready === 1'b1) s_axi_wvalid <= 1'b0;",
        "        wait_cycles = wait_cycles + 1;",
        "        #0.1;",
        "      end",
        "      while (s_axi_bvalid !== 1'b1 && wait_cycles < 64) begin",
        "        @(posedge cfg_clk) #0.1;",
        "        wait_cycles = wait_cycles + 1;",
        "      end",
        "      $display(\"write %h %h bresp %b after %0d cycles\", address, data, s_axi_bresp, wait_cycles);",
        "      @(posedge cfg_clk) #0.1;",
        "    end",
        "  endtask",
        "  task axi_read(input [11:0] address);",
        "    begin",
        "      @(posedge cfg_clk) #0.1;",
        "      s_axi_arvalid = 1'b1; s_axi_araddr = address;",
        "      wait_cycles = 0;",
        "      while (s_axi_arvalid && wait_cycles < 64) begin",
        "        @(posedge cfg_clk);",
        "        if (s_axi_arready === 1'b1) s_axi_arvalid <= 1'b0;",
        "        wait_cycles = wait_cycles + 1;",
        "        #0.1;",
        "      end",
        "      while (s_axi_rvalid !== 1'b1 && wait_cycles < 64) begin",
        "        @(posedge cfg_clk) #0.1;",
        "        wait_cycles = wait_cycles + 1;",
        "      end",
        "      $display(\"read %h %b rresp %b after %0d cycles\", address, s_axi_rdata, s_axi_rresp, wait_cycles);",
        "      @(posedge cfg_clk) #0.1;",
        "    end",
        "  endtask",
    ]

    # resets with clocks running, release, then the lanes enabled through the register port
    lines += [
        "  initial begin",
        f"    repeat ({RESET_CYCLES}) @(posedge core_clk);",
        "    #0.2;",
        "    core_rst_n = 1'b1;",
        "    cfg_rst_n = 1'b1;",
    ]
    for lane in LANES:
        lines.append(f"    rx_rst_n{lane} = 1'b1;")
        lines.append(f"    tx_rst_n{lane} = 1'b1;")
    lines += [
        "    checking = 1'b1;",
        f"    repeat ({RUN_CYCLES}) @(posedge core_clk);",
        "    phase = 8'd1;",
        "    axi_write(12'h004, 32'h0000_00ff);",
        f"    repeat ({RUN_CYCLES}) @(posedge core_clk);",
        "    phase = 8'd2;",
        "    axi_read(12'h004);",
        "    axi_read(12'h008);",
        "    axi_read(12'h000);",
        "    checking = 1'b0;",
    ]
    for group in GROUPS:
        lines.append(f"    $display(\"unknown {group} %0d %0d %0d\", unknown_{group}[0], unknown_{group}[1], unknown_{group}[2]);")
    lines += ["    $display(\"ltx_ready %b\", sample_ltx_ready);", "    $display(\"done\");", "    $finish;", "  end", "endmodule"]
    return "\n".join(lines) + "\n"


def width_of(group):
    return {"lrx_valid": 8, "ltx_ready": 8, "axi_ready": 3, "axi_response": 6, "lock_status": 16,
            "sd_tx_data": 240, "scan_out": 35}[group]


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of pcs_tile")
    parser.add_argument("--design", default="designs/pcs_tile.json", help="design record with the RTL file list")
    parser.add_argument("--netlist", help="a generic gate netlist already written by an earlier run")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=OTHER",
                        help="simulate OTHER in place of the RTL file FILE")
    parser.add_argument("--work", default="build/scripts/reset_sim")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "cells.v").write_text(CELL_MODELS)
    for stale in ("reset_sim", "sim.log"):
        if (work / stale).exists():
            (work / stale).unlink()

    if args.netlist:
        netlist = Path(args.netlist)
        if not netlist.is_file():
            fail(f"netlist {netlist} is missing")
    else:
        if not os.path.isfile(args.design):
            fail(f"design record {args.design} is missing")
        record = json.loads(Path(args.design).read_text())
        files = list(record["files"])
        for replacement in args.replace:
            original, _, other = replacement.partition("=")
            if original not in files or not os.path.isfile(other):
                fail(f"cannot put {other} in place of {original}")
            files[files.index(original)] = other
        missing = [name for name in files if not os.path.isfile(name)]
        if missing:
            fail(f"RTL file {missing[0]} is missing")
        includes = " ".join(f"-I {folder}" for folder in record.get("inc", []))

        # generic gates, hierarchy kept so that lane status pins can be probed
        netlist = work / "pcs_tile_gates.v"
        if netlist.exists():
            netlist.unlink()
        script = (f"read_verilog -lib {work / 'cells.v'}; "
                  f"read_slang {' '.join(files)} {includes} --top {record['top']} --keep-hierarchy; "
                  f"hierarchy -top {record['top']}; synth -top {record['top']}; "
                  f"write_verilog -noattr {netlist}")
        result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script],
                                capture_output=True, text=True)
        if result.returncode != 0 or not netlist.exists():
            fail("yosys could not synthesize the RTL, see " + str(work / "yosys.log"))

    # an initial value would hide the very unknowns that the check looks for
    if re.search(r"^\s*initial\b", Path(netlist).read_text(), flags=re.M):
        fail(f"{netlist} gives registers initial values")

    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    libraries = [os.path.join(datdir, "simlib.v"), os.path.join(datdir, "simcells.v")]
    for library in libraries:
        if not os.path.isfile(library):
            fail(f"yosys simulation library {library} is missing")

    (work / "reset_tb.v").write_text(testbench())
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", str(work / "reset_sim"), str(work / "reset_tb.v"),
                                  str(netlist), str(work / "cells.v")] + libraries, capture_output=True, text=True)
    if compile_run.returncode != 0:
        fail("iverilog could not compile the netlist: " + (compile_run.stderr.strip().splitlines() or ["?"])[-1])
    try:
        sim = subprocess.run(["vvp", "-n", str(work / "reset_sim")], capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        fail("simulation timed out after an hour")
    (work / "sim.log").write_text(sim.stdout + sim.stderr)
    if "done" not in sim.stdout.split():
        fail("simulation did not finish, see " + str(work / "sim.log"))

    counts = {}
    for group, released, enabled, reads in re.findall(r"^unknown (\w+) (\d+) (\d+) (\d+)$", sim.stdout, flags=re.M):
        counts[group] = (int(released), int(enabled), int(reads))
    reads = {address: (data, response) for address, data, response
             in re.findall(r"^read (\w+) (\S+) rresp (\S+)", sim.stdout, flags=re.M)}
    writes = re.findall(r"^write (\w+) \w+ bresp (\S+)", sim.stdout, flags=re.M)

    problems = []
    print(f"{NAME}: pcs_tile from {netlist}, all registers start at X")
    print(f"resets held {RESET_CYCLES} core cycles with clocks running, then {RUN_CYCLES} cycles idle "
          f"and {RUN_CYCLES} with every lane enabled")
    print(f"{'group':<13} {'bits':>4} {'released':>9} {'enabled':>8} {'reads':>6}")
    for group in GROUPS:
        if group not in counts:
            problems.append(f"no count for {group}")
            continue
        released, enabled, read_phase = counts[group]
        print(f"{group:<13} {width_of(group):>4} {released:>9} {enabled:>8} {read_phase:>6}")
        if released or enabled or read_phase:
            problems.append(f"{group} is unknown in {released + enabled + read_phase} sampled cycles")
    print("(cycles in which any bit of the group was X or Z)")

    for address, label in (("004", "LANE_ENABLE"), ("008", "LOCK_STATUS"), ("000", "ID")):
        if address not in reads:
            problems.append(f"no read of {label}")
            continue
        data, response = reads[address]
        print(f"read {label:<12} {data} rresp {response}")
        if re.search(r"[xz]", data + response, flags=re.I):
            problems.append(f"{label} reads unknown bits")
    if len(writes) != 1 or writes[0][1] != "00":
        problems.append(f"the LANE_ENABLE write was answered {writes[0][1] if writes else 'never'}")
    elif reads.get("004", ("",))[0][-8:] != "11111111":
        problems.append("LANE_ENABLE does not read back the eight lanes enabled")
    if reads.get("000", ("",))[0] != format(0x50435331, "032b"):
        problems.append("ID does not read 32'h50435331")

    if problems:
        for problem in problems:
            print(f"error: {problem}")
        fail(problems[0])
    print(f"PASS {NAME}")


if __name__ == "__main__":
    try:
        main()
    except FileNotFoundError as error:
        fail(f"cannot run, {error.filename} is missing")
