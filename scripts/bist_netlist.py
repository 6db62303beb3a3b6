#!/usr/bin/env python3
"""Memory BIST through the TAP on a netlist."""

import argparse
import concurrent.futures
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402

TAG = "bist"

TESTBENCH = r"""
`timescale 1ns/1ps
module testbench;
  localparam real CLK_PERIOD = 9.708;
  localparam real ADC_PERIOD = 10.0;
  localparam real TCK_PERIOD = 100.0;
  localparam integer NUM_BANKS = @NUM_BANKS@;
  localparam integer STATUS_BITS = NUM_BANKS + 3;
  localparam real TIMEOUT_NS = @TIMEOUT_NS@;

  reg clk = 1'b0, adc_clk = 1'b0, tck = 1'b0;
  reg rst_n = 1'b0, trst_n = 1'b0, test_mode = 1'b0;
  reg [23:0] adc_data = 24'd0;
  reg push_in = 1'b0;
  reg spi_sclk = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  reg tms = 1'b1, tdi = 1'b0;
  wire spi_miso, tdo, ro_clk, ro_valid, ro_last, irq;
  wire [15:0] ro_data;

  darlingtonia dut (
    .clk(clk), .rst_n(rst_n), .adc_clk(adc_clk), .adc_data(adc_data), .push_in(push_in),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .tck(tck), .tms(tms), .tdi(tdi), .trst_n(trst_n), .tdo(tdo), .test_mode(test_mode),
    .ro_clk(ro_clk), .ro_data(ro_data), .ro_valid(ro_valid), .ro_last(ro_last), .irq(irq));

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(ADC_PERIOD / 2) adc_clk = ~adc_clk;
  initial begin
    #(TCK_PERIOD / 4);
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  // Place the stuck cell named by the plusargs
  integer stuck_bank = -1, stuck_row = 0, stuck_bit = 0, stuck_value = 0;
  initial begin
    if ($value$plusargs("stuck_bank=%d", stuck_bank)) begin
      void'($value$plusargs("stuck_row=%d", stuck_row));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      $display("bist: bank %0d row %0d bit %0d stuck at %0d", stuck_bank, stuck_row, stuck_bit, stuck_value);
    end
    #1;
@STUCK_CASES@
  end

@TAP_TASKS@

  reg [63:0] value;
  reg [STATUS_BITS-1:0] status;
  reg [NUM_BANKS-1:0] expected_fail;
  reg out;
  integer index, polls = 0;
  real started;
  initial begin
    #300;
    trst_n = 1'b1;
    rst_n = 1'b1;
    $display("bist: resets released at %0.1f ns", $realtime);

    // Wait for the bank clear after reset, then request a start
    #(1200 * CLK_PERIOD);
    for (index = 0; index < 5; index = index + 1)
      tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_shift(1'b1, 4, 64'h3, value);
    tap_shift(1'b0, 1, 64'h1, value);
    started = $realtime;
    $display("bist: BIST_CTRL start at %0.1f ns", started);

    // Poll BIST_STATUS until done
    tap_shift(1'b1, 4, 64'h4, value);
    status = 0;
    while (status[0] !== 1'b1 && $realtime < started + TIMEOUT_NS) begin
      tap_shift(1'b0, STATUS_BITS, 64'h0, value);
      status = value[STATUS_BITS-1:0];
      polls = polls + 1;
    end
    $display("bist: status %b after %0d polls, %0.1f us from the start",
             status, polls, ($realtime - started) / 1000.0);
    $display("bist: done %b pass %b refused %b fail %b (bank %0d first)",
             status[0], status[1], status[2], status[STATUS_BITS-1:3], NUM_BANKS - 1);

    expected_fail = 0;
    if (stuck_bank >= 0)
      expected_fail[stuck_bank] = 1'b1;
    if (status[0] === 1'b1 && status[2] === 1'b0 && status[1] === (stuck_bank < 0)
        && status[STATUS_BITS-1:3] === expected_fail)
      $display("bist: RESULT PASS");
    else
      $display("bist: RESULT FAIL expected pass %0d and fail %b", stuck_bank < 0, expected_fail);
    $finish;
  end
endmodule
"""


def stuck_cases(macros):
    lines = []
    for bank, path in sorted(macros.items()):
        target = netlist_sim.reference("dut", path)
        lines.append(f"    if (stuck_bank == {bank}) begin")
        lines.append(f"      {target}.stuck_row = stuck_row;")
        lines.append(f"      {target}.stuck_bit = stuck_bit;")
        lines.append(f"      {target}.stuck_value = stuck_value;")
        lines.append("    end")
    return "\n".join(lines)


def run(binary, work, name, plusargs):
    log_path = os.path.join(work, f"{name}.log")
    lines = netlist_sim.vvp(TAG, binary, log_path, plusargs, timeout=3600, label=f"[{name}] ")
    return f"{TAG}: RESULT PASS" in lines


def main():
    parser = argparse.ArgumentParser(description="memory BIST through the TAP on a netlist")
    parser.add_argument("netlist", nargs="?", default="build/flow/synth/darlingtonia.v")
    parser.add_argument("--bank", default="3",
                        help="bank whose macro gets the stuck cell, or 'all' for one run per bank")
    parser.add_argument("--jobs", type=int, default=2, help="simulations run side by side")
    parser.add_argument("--row", type=int, default=517)
    parser.add_argument("--bit", type=int, default=13)
    parser.add_argument("--value", type=int, choices=(0, 1), default=1)
    parser.add_argument("--model", default=netlist_sim.SRAM_MODEL)
    parser.add_argument("--work", default="build/checks/bist")
    parser.add_argument("--timeout-us", type=float, default=300.0)
    parser.add_argument("--inject", type=int, metavar="BANK",
                        help="tie A_BIST_EN of this bank's macro low in a copy of the netlist")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.model):
        if not os.path.isfile(path):
            netlist_sim.log(TAG, f"FAIL: {path} does not exist")
            return 1
    os.makedirs(arguments.work, exist_ok=True)

    netlist = arguments.netlist
    if arguments.inject is not None:
        netlist = os.path.join(arguments.work, "injected.v")
        name = netlist_sim.tie_macro_pin(arguments.netlist, netlist, netlist_sim.SRAM_CELL,
                                         arguments.inject, "A_BIST_EN", "1'b0")
        netlist_sim.log(TAG, f"injected: A_BIST_EN of {name} in bank {arguments.inject} tied low in {netlist}")

    netlist_sim.log(TAG, f"netlist {arguments.netlist}")
    structure = netlist_sim.Netlist(netlist)
    macros = {}
    for path in structure.paths(netlist_sim.SRAM_CELL):
        macros[netlist_sim.bank_of(netlist_sim.plain(path))] = path
    if None in macros or sorted(macros) != list(range(len(macros))) or not macros:
        netlist_sim.log(TAG, f"FAIL: cannot number the macros: {sorted(macros, key=str)}")
        return 1
    if arguments.bank == "all":
        faulty_banks = sorted(macros)
    elif arguments.bank.isdigit() and int(arguments.bank) in macros:
        faulty_banks = [int(arguments.bank)]
    else:
        netlist_sim.log(TAG, f"FAIL: no bank {arguments.bank} among {len(macros)}")
        return 1
    for bank, path in sorted(macros.items()):
        netlist_sim.log(TAG, f"bank {bank}: {netlist_sim.plain(path)}")

    cells = os.path.join(arguments.work, "cells.v")
    modelled = netlist_sim.write_cell_models(cells)
    empty, physical = netlist_sim.physical_models(netlist, modelled)
    with open(cells, "a") as stream:
        stream.write(empty)
    modelled |= physical
    missing = sorted(structure.cell_types() - modelled - {netlist_sim.SRAM_CELL})
    if missing:
        netlist_sim.log(TAG, f"FAIL: no model for {', '.join(missing)}")
        return 1

    testbench = os.path.join(arguments.work, "testbench.v")
    text = (TESTBENCH.replace("@NUM_BANKS@", str(len(macros)))
            .replace("@TIMEOUT_NS@", f"{arguments.timeout_us * 1000:.1f}")
            .replace("@STUCK_CASES@", stuck_cases(macros))
            .replace("@TAP_TASKS@", netlist_sim.TAP_TASKS))
    with open(testbench, "w") as stream:
        stream.write(text.lstrip())

    binary = os.path.join(arguments.work, "bist.vvp")
    try:
        netlist_sim.icarus(TAG, [testbench, cells, arguments.model, netlist], binary,
                           os.path.join(arguments.work, "compile.log"))

        # Run the good macros and each faulty bank side by side
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            runs = {"good macros pass": pool.submit(run, binary, arguments.work, "good", [])}
            for bank in faulty_banks:
                faulty = [f"+stuck_bank={bank}", f"+stuck_row={arguments.row}",
                          f"+stuck_bit={arguments.bit}", f"+stuck_value={arguments.value}"]
                runs[f"stuck cell named as bank {bank} alone"] = pool.submit(
                    run, binary, arguments.work, f"bank{bank}", faulty)
            results = {what: future.result() for what, future in runs.items()}
    except RuntimeError as error:
        netlist_sim.log(TAG, f"FAIL: {error}")
        return 1
    for what, passed in results.items():
        print(f"{TAG}: {'ok  ' if passed else 'FAIL'} {what}")
    named = ", ".join(str(bank) for bank in faulty_banks)
    if all(results.values()):
        print(f"{TAG}: PASS BIST passes with good macros and names each faulty bank alone ({named})")
        return 0
    failed = sum(not passed for passed in results.values())
    print(f"{TAG}: FAIL {failed} of {len(results)} runs")
    return 1


if __name__ == "__main__":
    sys.exit(main())
