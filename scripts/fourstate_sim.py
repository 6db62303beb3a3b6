#!/usr/bin/env python3
"""Four-state netlist simulation after reset."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_sim  # noqa: E402

TAG = "fourstate"

TESTBENCH = r"""
`timescale 1ns/1ps
module testbench;
  localparam real CLK_PERIOD = 9.708;
  localparam real ADC_PERIOD = 10.0;
  localparam real TCK_PERIOD = 100.0;
  localparam real SCLK_HALF = 50.0;
  localparam real CHECK_FROM = @CHECK_FROM@;
  localparam integer NUM_BANKS = @NUM_BANKS@;

  reg clk = 1'b0, adc_clk = 1'b0, tck = 1'b0;
  reg rst_n = 1'b0, trst_n = 1'b0, test_mode = 1'b0;
  reg [23:0] adc_data = 24'd0;
  reg push_in = 1'b0;
  reg spi_sclk = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  reg tms = 1'b1, tdi = 1'b0;
  wire spi_miso, tdo, ro_clk, ro_valid, ro_last, irq;
  wire [15:0] ro_data;
  wire tdo_enable = @TDO_ENABLE@;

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

  // Random samples with a push marker the script raises
  integer seed = 7;
  reg push_request = 1'b0;
  always @(negedge adc_clk) begin
    adc_data <= $random(seed);
    push_in <= push_request;
  end

  // Check the control outputs 0.2 ns after every clock edge
  integer checks = 0, failures = 0, valid_words = 0, ro_clk_edges = 0, tdo_enabled = 0;
  integer unknown [0:7];
  real first_unknown [0:7];
  real last_unknown [0:7];
  reg [79:0] names [0:7];
  reg ro_clk_before = 1'b0;
  integer signal_index;
  initial begin
    names[0] = "ro_clk"; names[1] = "ro_valid"; names[2] = "ro_last"; names[3] = "irq";
    names[4] = "spi_miso"; names[5] = "tdo_enable"; names[6] = "tdo"; names[7] = "ro_data";
    for (signal_index = 0; signal_index < 8; signal_index = signal_index + 1)
      unknown[signal_index] = 0;
  end

  task check(input integer signal, input value);
    if (value !== 1'b0 && value !== 1'b1) begin
      failures = failures + 1;
      if (unknown[signal] == 0)
        first_unknown[signal] = $realtime;
      last_unknown[signal] = $realtime;
      unknown[signal] = unknown[signal] + 1;
      if (failures <= 5)
        $display("fourstate: FAIL %0s is %b at %0.3f ns", names[signal], value, $realtime);
    end
  endtask

  task check_all;
    integer bit_index;
    begin
      checks = checks + 1;
      check(0, ro_clk);
      check(1, ro_valid);
      check(2, ro_last);
      check(3, irq);
      check(4, spi_miso);
      check(5, tdo_enable);
      if (tdo_enable === 1'b1) begin
        check(6, tdo);
        tdo_enabled = tdo_enabled + 1;
      end
      if (ro_valid === 1'b1) begin
        valid_words = valid_words + 1;
        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
          check(7, ro_data[bit_index]);
      end
      if (ro_clk !== ro_clk_before)
        ro_clk_edges = ro_clk_edges + 1;
      ro_clk_before = ro_clk;
    end
  endtask

  always @(clk or tck) begin
    #0.2;
    if ($realtime >= CHECK_FROM)
      check_all;
  end

  // SPI mode 0, 40 bits MSB first
  task spi_frame(input [39:0] frame, output [31:0] read_data);
    integer index;
    begin
      spi_cs_n = 1'b0;
      #(2 * SCLK_HALF);
      for (index = 39; index >= 0; index = index - 1) begin
        spi_mosi = frame[index];
        #(SCLK_HALF);
        spi_sclk = 1'b1;
        if (index < 32)
          read_data[index] = spi_miso;
        #(SCLK_HALF);
        spi_sclk = 1'b0;
      end
      #(2 * SCLK_HALF);
      spi_cs_n = 1'b1;
      #(3 * SCLK_HALF);
    end
  endtask

  task spi_write(input [6:0] address, input [31:0] data);
    reg [31:0] unused;
    spi_frame({1'b0, address, data}, unused);
  endtask

  task spi_read(input [6:0] address, output [31:0] data);
    spi_frame({1'b1, address, 32'd0}, data);
  endtask

@TAP_TASKS@
  reg [31:0] spi_id;
  reg [63:0] tap_value;
  reg out;
  integer index, problems = 0;
  initial begin
    $display("fourstate: resets low, clocks running, checks from %0.1f ns", CHECK_FROM);
    #200 trst_n = 1'b1;
    #100 rst_n = 1'b1;
    $display("fourstate: resets released at %0.1f ns", $realtime);

    // Read the ID over SPI
    #500;
    spi_read(7'h00, spi_id);
    $display("fourstate: SPI ID %h at %0.1f ns", spi_id, $realtime);
    if (spi_id !== {16'hD47A, 8'h01, NUM_BANKS[7:0]}) begin
      $display("fourstate: FAIL SPI ID %h, expected d47a01%h", spi_id, NUM_BANKS[7:0]);
      problems = problems + 1;
    end

    // Read IDCODE through the TAP
    for (index = 0; index < 5; index = index + 1)
      tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_shift(1'b1, 4, 64'h1, tap_value);
    tap_shift(1'b0, 32, 64'h0, tap_value);
    $display("fourstate: IDCODE %h at %0.1f ns", tap_value[31:0], $realtime);
    if (tap_value[31:0] !== 32'h10D47001) begin
      $display("fourstate: FAIL IDCODE %h, expected 10d47001", tap_value[31:0]);
      problems = problems + 1;
    end

    if (`READOUT) begin
      // Program one push and start, once the clear after reset is over
      spi_write(7'h05, 32'd1);
      #(1100 * CLK_PERIOD);
      spi_write(7'h01, 32'd1);
      $display("fourstate: START at %0.1f ns", $realtime);
      #(1100 * CLK_PERIOD);

      // Open a record, then send the end-of-accumulation marker
      push_request = 1'b1;
      #(4 * ADC_PERIOD);
      push_request = 1'b0;
      #(20 * ADC_PERIOD);
      push_request = 1'b1;
      #(4 * ADC_PERIOD);
      push_request = 1'b0;
      $display("fourstate: end-of-accumulation marker at %0.1f ns", $realtime);
      #(`READOUT_NS);
      if (valid_words == 0) begin
        $display("fourstate: FAIL no readout word was seen");
        problems = problems + 1;
      end
    end else begin
      #2000;
    end

    if (ro_clk_edges < 10) begin
      $display("fourstate: FAIL ro_clk did not toggle");
      problems = problems + 1;
    end
    if (tdo_enabled == 0) begin
      $display("fourstate: FAIL tdo was never enabled");
      problems = problems + 1;
    end
    for (index = 0; index < 8; index = index + 1)
      if (unknown[index] > 0)
        $display("fourstate: FAIL %0s unknown in %0d samples from %0.3f to %0.3f ns",
                 names[index], unknown[index], first_unknown[index], last_unknown[index]);
    $display("fourstate: %0d samples, %0d with tdo enabled, %0d with ro_valid, %0d unknown, ended at %0.1f ns",
             checks, tdo_enabled, valid_words, failures, $realtime);
    if (failures == 0 && problems == 0)
      $display("fourstate: RESULT PASS");
    else
      $display("fourstate: RESULT FAIL");
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of a netlist after reset")
    parser.add_argument("netlist", nargs="?", default="build/flow/synth/darlingtonia.v")
    parser.add_argument("--model", default=netlist_sim.SRAM_MODEL)
    parser.add_argument("--work", default="build/checks/fourstate")
    parser.add_argument("--inject", nargs="?", const=r"readout_serializer\.ro_clk\$",
                        help="tie off the reset of the one flop whose name matches (default: the ro_clk register)")
    parser.add_argument("--check-from-ns", type=float, default=100.0)
    parser.add_argument("--short", action="store_true", help="leave out the readout")
    parser.add_argument("--readout-ns", type=float, default=3000.0)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.model):
        if not os.path.isfile(path):
            netlist_sim.log(TAG, f"FAIL: {path} does not exist")
            return 1
    os.makedirs(arguments.work, exist_ok=True)

    netlist = arguments.netlist
    if arguments.inject:
        netlist = os.path.join(arguments.work, "injected.v")
        name = netlist_sim.tie_reset(arguments.netlist, netlist, arguments.inject)
        netlist_sim.log(TAG, f"injected: RESET_B of {name} tied high in {netlist}")

    netlist_sim.log(TAG, f"netlist {arguments.netlist}")
    structure = netlist_sim.Netlist(netlist)
    macros = structure.paths(netlist_sim.SRAM_CELL)
    pads = structure.paths("sg13g2_IOPadTriOut4mA")
    if structure.top != "darlingtonia" or len(pads) != 1 or not macros:
        netlist_sim.log(TAG, f"FAIL: top {structure.top}, {len(pads)} tdo pads, {len(macros)} macros")
        return 1
    netlist_sim.log(TAG, f"top {structure.top}, {len(macros)} macros, tdo pad {netlist_sim.plain(pads[0])}")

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
    netlist_sim.log(TAG, f"{len(modelled)} cell models from Liberty in {cells}")

    testbench = os.path.join(arguments.work, "testbench.v")
    text = (TESTBENCH.replace("@CHECK_FROM@", f"{arguments.check_from_ns:.1f}")
            .replace("@NUM_BANKS@", str(len(macros)))
            .replace("@TDO_ENABLE@", netlist_sim.reference("dut", pads[0]) + ".c2p_en")
            .replace("@TAP_TASKS@", netlist_sim.TAP_TASKS))
    with open(testbench, "w") as stream:
        stream.write(text.lstrip())

    binary = os.path.join(arguments.work, "fourstate.vvp")
    defines = [f"READOUT={0 if arguments.short else 1}", f"READOUT_NS={arguments.readout_ns:.1f}"]
    try:
        netlist_sim.icarus(TAG, [testbench, cells, arguments.model, netlist], binary,
                           os.path.join(arguments.work, "compile.log"), defines)
        lines = netlist_sim.vvp(TAG, binary, os.path.join(arguments.work, "simulation.log"))
    except RuntimeError as error:
        netlist_sim.log(TAG, f"FAIL: {error}")
        return 1

    if f"{TAG}: RESULT PASS" in lines:
        print(f"{TAG}: PASS no control output unknown after reset")
        return 0
    print(f"{TAG}: FAIL control outputs unknown after reset or the run did not finish")
    return 1


if __name__ == "__main__":
    sys.exit(main())
