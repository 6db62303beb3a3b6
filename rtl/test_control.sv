// Test mode, reset and BIST start control

module test_control (
  input  logic clk,
  input  logic adc_clock,
  input  logic tck,
  input  logic rst_n,
  input  logic trst_n,
  input  logic test_mode,

  input  logic scan_request,
  input  logic bist_request,

  output logic reset_n,
  output logic adc_reset_n,
  output logic tap_reset_n,
  output logic scan_enable,
  output logic test_mode_sync,
  output logic bist_start,
  output logic bist_acknowledge
);

  logic request_synchronized;
  logic request_history;

  // Synchronize the resets
  reset_sync u_reset_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (reset_n)
  );

  reset_sync u_reset_adc (
    .clk       (adc_clock),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (adc_reset_n)
  );

  reset_sync u_reset_tap (
    .clk       (tck),
    .rst_n     (trst_n),
    .test_mode (test_mode),
    .reset_n   (tap_reset_n)
  );

  // Take the scan request into clk without a synchronizer. It is written
  // through the TAP before test_mode is raised and stays constant while the
  // chains run.
  (* keep *)
  sg13g2_and2_1 u_scan_enable (
    .A (scan_request),
    .B (test_mode),
    .X (scan_enable)
  );

  // Synchronize test_mode for functional use
  synchronizer #(
    .STAGES      (2),
    .RESET_VALUE (1'b0)
  ) u_test_mode_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (test_mode),
    .data_out (test_mode_sync)
  );

  // Reset both ends of the start handshake to 1. A reset of either side
  // alone then gives no rising edge and cannot start BIST again.
  synchronizer #(
    .STAGES      (2),
    .RESET_VALUE (1'b1)
  ) u_bist_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (bist_request),
    .data_out (request_synchronized)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_history <= 1'b1;
      bist_start <= 1'b0;
    end else begin
      request_history <= request_synchronized;
      bist_start <= request_synchronized & ~request_history;
    end
  end

  assign bist_acknowledge = request_synchronized;

  // The constraints time the scan-data pins only in scan shift, which needs
  // the scan enable low whenever test_mode is low
  property scan_enable_only_in_test_mode;
    @(posedge clk) !test_mode |-> !scan_enable;
  endproperty

  assert property (scan_enable_only_in_test_mode);

endmodule
