// Internal checks of the RTL

// Core checks

module core_checks #(
  parameter int NUM_BANKS = 8
) (
  input logic                      clk,
  input logic                      reset_n,
  input logic                      test_mode,
  input logic                      scan_request,
  input logic                      readout_active,
  input logic                      corrector_busy,
  input logic                      corrector_clock,
  input logic                      serializer_clock,
  input logic                      configuration_clock,
  input logic                      engine_clock,
  input logic                      functional_hold,
  input logic [NUM_BANKS-1:0]      update_valid,
  input logic [NUM_BANKS-1:0][9:0] update_row,
  input logic                      clear_valid,
  input logic [9:0]                clear_row,
  input logic                      readout_valid,
  input logic [3:0]                readout_bank,
  input logic [9:0]                readout_row
);

  import darlingtonia_bench_pkg::*;

  logic [3:0]                gate_pulses = '0;
  bit                        scan_shift_before = 1'b0;
  bit                        scan_shift_now = 1'b0;
  bit                        corrector_idle = 1'b0;
  logic [NUM_BANKS-1:0]      updated = '0;
  logic [NUM_BANKS-1:0][9:0] updated_row = '0;
  int                        reports [4] = '{0, 0, 0, 0};

  initial internal_checks_bound++;

  // Judge nothing until the reset has acted once
  bit reset_seen = 1'b0;
  always @(reset_n) if (reset_n === 1'b0) reset_seen = 1'b1;

  function automatic void report(int index, string message);
    if (!reset_seen) return;
    if (reports[index] < 3) internal_error(message);
    reports[index]++;
  endfunction

  // Count the pulses of each gated clock
  always @(posedge corrector_clock) gate_pulses[0] = 1'b1;
  always @(posedge serializer_clock) gate_pulses[1] = 1'b1;
  always @(posedge configuration_clock) gate_pulses[2] = 1'b1;
  always @(posedge engine_clock) gate_pulses[3] = 1'b1;

  // Stop the corrector's clock while it is idle
  always @(posedge corrector_clock) begin
    if (corrector_idle && reset_n) report(0, "corrector clock pulsed while no bin was in readout or in flight");
  end

  // Sample at the falling edge of clk, where the gate latches are open and every enable has settled
  always @(negedge clk) begin
    logic request;
    logic [9:0] row;

    // Hold every gate open in scan shift
    scan_shift_before = scan_shift_now;
    scan_shift_now = test_mode && scan_request && reset_n;
    if (scan_shift_before && scan_shift_now) begin
      open_gate_cycles++;
      if (gate_pulses != 4'b1111) report(1, $sformatf("gated clocks %04b missed a clk edge with test_mode and SCAN high", gate_pulses));
    end
    gate_pulses = '0;
    corrector_idle = reset_n && !readout_active && !corrector_busy && !(test_mode && scan_request);

    // Check that no bank request meets the BIST hold
    if (reset_n && functional_hold && ((|update_valid) || clear_valid || readout_valid))
      report(2, "a bank request was issued while BIST holds the functional ports");

    // Check that no row of bank 4 or above is taken in the cycle after its update
    for (int bank = 4; bank < NUM_BANKS; bank++) begin
      request = update_valid[bank] || clear_valid || (readout_valid && readout_bank == 4'(bank));
      row = update_valid[bank] ? update_row[bank] : clear_valid ? clear_row : readout_row;
      if (updated[bank] && request && row == updated_row[bank])
        report(3, $sformatf("bank %0d row %0d taken again in the cycle after its update", bank, row));
    end
    updated = update_valid;
    updated_row = update_row;
  end

endmodule

// Bank checks

module bank_checks (
  input logic clk,
  input logic reset_n,
  input logic functional_hold,
  input logic count_valid,
  input logic read_enable,
  input logic write_enable
);

  import darlingtonia_bench_pkg::*;

  int reports = 0;

  initial internal_checks_bound++;

  // Judge nothing until the reset has acted once
  bit reset_seen = 1'b0;
  always @(reset_n) if (reset_n === 1'b0) reset_seen = 1'b1;

  // Keep the macro's functional ports quiet while BIST holds them
  always @(negedge clk) begin
    if (reset_seen && reset_n && functional_hold) begin
      if (count_valid) held_clear_writes++;
      if (read_enable || write_enable) begin
        if (reports < 3) internal_error($sformatf("%m: functional access to the macro while BIST holds the banks"));
        reports++;
      end
    end
  end

endmodule

// Bind the checks into the RTL by module name
// The bench itself never reaches inside the design, so these checks are compiled only by
// scripts/bench_internal.py. Netlists have no modules of these names.
bind hist_core core_checks #(
  .NUM_BANKS (NUM_BANKS)
) u_core_checks (
  .clk                 (clk),
  .reset_n             (reset_n),
  .test_mode           (test_mode),
  .scan_request        (scan_request),
  .readout_active      (readout_active),
  .corrector_busy      (corrector_busy),
  .corrector_clock     (corrector_clock),
  .serializer_clock    (u_readout_serializer.data_clock),
  .configuration_clock (u_register_file.configuration_clock),
  .engine_clock        (u_mbist_controller.engine_clock),
  .functional_hold     (functional_hold),
  .update_valid        (update_valid),
  .update_row          (update_row),
  .clear_valid         (clear_valid),
  .clear_row           (clear_row),
  .readout_valid       (readout_valid),
  .readout_bank        (readout_bank),
  .readout_row         (readout_row)
);

bind bank_update bank_checks u_bank_checks (
  .clk             (clk),
  .reset_n         (reset_n),
  .functional_hold (functional_hold),
  .count_valid     (count_valid),
  .read_enable     (read_enable),
  .write_enable    (write_enable)
);
