#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import collections
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402

TAG = "scan"
CHAINS = 8

TESTBENCH = r"""
`timescale 1ns/1ps
module testbench;
  localparam real SHIFT_PERIOD = 50.0;
  localparam real TCK_PERIOD = 100.0;
  localparam integer CYCLES = @CYCLES@;

  reg clk = 1'b0, adc_clk = 1'b0, tck = 1'b0;
  reg rst_n = 1'b0, trst_n = 1'b0, test_mode = 1'b1;
  reg [23:0] adc_data = 24'd0;
  reg push_in = 1'b0;
  reg spi_sclk = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  reg tms = 1'b1, tdi = 1'b0;
  wire spi_miso, tdo, ro_clk, ro_valid, ro_last, irq;
  wire [15:0] ro_data;
  reg [7:0] vectors [0:CYCLES-1];

  darlingtonia dut (
    .clk(clk), .rst_n(rst_n), .adc_clk(adc_clk), .adc_data(adc_data), .push_in(push_in),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .tck(tck), .tms(tms), .tdi(tdi), .trst_n(trst_n), .tdo(tdo), .test_mode(test_mode),
    .ro_clk(ro_clk), .ro_data(ro_data), .ro_valid(ro_valid), .ro_last(ro_last), .irq(irq));

  // Run TCK only while the TAP is loaded
  reg tck_running = 1'b0;
  always begin
    #(TCK_PERIOD / 2);
    if (tck_running)
      tck = ~tck;
  end
@TAP_TASKS@
  reg [63:0] tap_value;
  reg out;
  integer index, cycle;
  initial begin
    $readmemh("@VECTORS@", vectors);
    $display("scan: test_mode 1, resets low");
    #200 trst_n = 1'b1;
    rst_n = 1'b1;
    $display("scan: resets released at %0.1f ns", $realtime);

    // Set the scan enable through the SCAN instruction
    tck_running = 1'b1;
    for (index = 0; index < 5; index = index + 1)
      tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_shift(1'b1, 4, 64'h2, tap_value);
    tap_shift(1'b0, 1, 64'h1, tap_value);
    @(negedge tck);
    tck_running = 1'b0;
    $display("scan: SCAN loaded with 1 at %0.1f ns, scan enable %b", $realtime, @SCAN_ENABLE@);

    // Shift at 20 MHz, scan-in driven and scan-out sampled in the low phase of clk
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #10;
      $display("shift cycle %0d in %h out %b", cycle, vectors[cycle], ro_data[7:0]);
      adc_data[7:0] = vectors[cycle];
      #(SHIFT_PERIOD / 2 - 10) clk = 1'b1;
      #(SHIFT_PERIOD / 2) clk = 1'b0;
    end
    $display("scan: %0d shift cycles ended at %0.1f ns", CYCLES, $realtime);
    $finish;
  end
endmodule
"""


def chain_lengths(path):
    lengths = collections.Counter()
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        for line in stream:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if row["kind"] == "flop":
                lengths[int(row["chain"])] += 1
    return lengths


def scan_enable_net(path):
    with open(path) as stream:
        text = stream.read()
    match = re.search(r"sg13g2_and2_\d+\s+\\\S*u_scan_enable\s+\((.*?)\);", text, re.S)
    output = re.search(r"\.X\(\s*(\\\S+ |[^\s)]+)\s*\)", match.group(1)) if match else None
    return output.group(1).strip() if output else None


def measured_delay(sent, received, minimum_overlap):
    """The shift count after which the received stream repeats the sent one, or None."""
    for delay in range(len(sent) - minimum_overlap + 1):
        if all(received[cycle] == str(sent[cycle - delay]) for cycle in range(delay, len(sent))):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", default="build/flow/reports/scan_chains.tsv", help="chain map of the stitch stage")
    parser.add_argument("--model", default=netlist_sim.SRAM_MODEL)
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--margin", type=int, default=64, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains, arguments.model):
        if not os.path.isfile(path):
            netlist_sim.log(TAG, f"FAIL: {path} does not exist")
            return 1
    os.makedirs(arguments.work, exist_ok=True)
    lengths = chain_lengths(arguments.chains)
    if sorted(lengths) != list(range(CHAINS)):
        netlist_sim.log(TAG, f"FAIL: chain map lists chains {sorted(lengths)}")
        return 1
    netlist_sim.log(TAG, "expected lengths " + " ".join(f"{chain}:{lengths[chain]}" for chain in range(CHAINS)))

    # Check the netlist and write the cell models
    netlist_sim.log(TAG, f"netlist {arguments.netlist}")
    structure = netlist_sim.Netlist(arguments.netlist)
    enable = scan_enable_net(arguments.netlist)
    if structure.top != "darlingtonia" or enable is None:
        netlist_sim.log(TAG, f"FAIL: top {structure.top}, scan enable net {enable}")
        return 1
    cells = os.path.join(arguments.work, "cells.v")
    modelled = netlist_sim.write_cell_models(cells)
    empty, physical = netlist_sim.physical_models(arguments.netlist, modelled)
    with open(cells, "a") as stream:
        stream.write(empty)
    modelled |= physical
    with open(arguments.netlist) as stream:
        used = {match.group(1) for match in netlist_sim.STATEMENT.finditer(stream.read())} - set(structure.modules)
    missing = sorted(used - modelled - {netlist_sim.SRAM_CELL, "module"})
    if missing:
        netlist_sim.log(TAG, f"FAIL: no model for {', '.join(missing)}")
        return 1
    netlist_sim.log(TAG, f"{len(modelled)} cell models from Liberty, scan enable on {enable}")

    # Draw a pseudo-random sequence for each chain
    cycles = max(lengths.values()) + arguments.margin
    generators = [random.Random(arguments.seed * 1000 + chain) for chain in range(CHAINS)]
    sent = [[generator.randint(0, 1) for _ in range(cycles)] for generator in generators]
    vectors = os.path.join(os.path.abspath(arguments.work), "vectors.hex")
    with open(vectors, "w") as stream:
        for cycle in range(cycles):
            stream.write(f"{sum(sent[chain][cycle] << chain for chain in range(CHAINS)):02x}\n")

    testbench = os.path.join(arguments.work, "testbench.v")
    reference = "dut." + (enable + " " if enable.startswith("\\") else enable)
    text = (TESTBENCH.replace("@CYCLES@", str(cycles)).replace("@VECTORS@", vectors)
            .replace("@SCAN_ENABLE@", reference).replace("@TAP_TASKS@", netlist_sim.TAP_TASKS))
    with open(testbench, "w") as stream:
        stream.write(text.lstrip())

    # Simulate
    binary = os.path.join(arguments.work, "scan_shift.vvp")
    try:
        netlist_sim.icarus(TAG, [testbench, cells, arguments.model, arguments.netlist], binary,
                           os.path.join(arguments.work, "compile.log"))
        lines = netlist_sim.vvp(TAG, binary, os.path.join(arguments.work, "simulation.log"))
    except RuntimeError as error:
        netlist_sim.log(TAG, f"FAIL: {error}")
        return 1

    # Compare each scan-out stream with its scan-in stream
    received = {}
    enabled = False
    for line in lines:
        match = re.match(r"shift cycle (\d+) in \S+ out ([01xz]{8})", line)
        if match:
            received[int(match.group(1))] = match.group(2)
        if re.search(r"scan enable 1$", line):
            enabled = True
    if len(received) != cycles:
        netlist_sim.log(TAG, f"FAIL: {len(received)} of {cycles} cycles simulated")
        return 1
    failures = 0 if enabled else 1
    if not enabled:
        netlist_sim.log(TAG, "FAIL: the scan enable did not rise")
    for chain in range(CHAINS):
        stream = [received[cycle][CHAINS - 1 - chain] for cycle in range(cycles)]
        delay = measured_delay(sent[chain], stream, arguments.margin // 2)
        known = next((cycle for cycle, value in enumerate(stream) if value in "01"), None)
        verdict = "PASS" if delay == lengths[chain] else "FAIL"
        failures += verdict == "FAIL"
        shown = "no match" if delay is None else f"{delay} cycles"
        print(f"{TAG}: chain {chain}: expected {lengths[chain]} cycles, pattern back after {shown}, "
              f"first known output at cycle {known}: {verdict}", flush=True)
    if failures:
        print(f"{TAG}: FAIL {failures} of {CHAINS} chains")
        return 1
    print(f"{TAG}: PASS every chain returns its pattern after exactly its length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
