// Readout word serializer

module readout_serializer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        valid,
  input  logic [31:0] result,
  input  logic        last,
  input  logic        flush,

  output logic        ro_clk,
  output logic [15:0] ro_data_functional,
  output logic        ro_valid,
  output logic        ro_last,
  output logic        readout_finished,
  output logic        last_word_pending
);

  logic        data_clock;
  logic        data_enable;
  logic        falling;
  logic [31:0] buffer;
  logic        buffer_last;
  logic        upper_pending;
  logic        lower_pending;
  logic [15:0] next_data;
  logic        next_valid;
  logic        next_last;

  // Divide the clock, running from the first cycle out of reset
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ro_clk <= 1'b0;
    end else begin
      ro_clk <= ~ro_clk;
    end
  end

  assign falling = ro_clk;

  // Gate the data path while no bin is in flight
  // The gate also stays open during reset. A register behind it then resets on
  // a clock edge even where reset_n was never seen to fall, as in a simulation
  // that starts from an arbitrary state.
  assign data_enable = valid | upper_pending | lower_pending | ro_valid | readout_finished | flush | ~reset_n;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .scan_enable (scan_enable),
    .gated_clk   (data_clock)
  );

  // Hold the bin until its words are sent
  always_ff @(posedge data_clock) begin
    if (valid) begin
      buffer <= result;
    end
  end

  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer_last <= 1'b0;
      upper_pending <= 1'b0;
      lower_pending <= 1'b0;
    end else if (flush) begin
      buffer_last <= 1'b0;
      upper_pending <= 1'b0;
      lower_pending <= 1'b0;
    end else if (valid) begin
      buffer_last <= last;
      upper_pending <= ~falling;
      lower_pending <= falling;
    end else if (falling) begin
      upper_pending <= 1'b0;
      lower_pending <= upper_pending;
    end
  end

  // Pick the next word, a bin arriving on a falling edge goes out at once
  always_comb begin
    next_data = 16'd0;
    next_valid = 1'b0;
    next_last = 1'b0;
    if (flush) begin
      next_valid = 1'b0;
    end else if (valid) begin
      next_data = result[31:16];
      next_valid = 1'b1;
    end else if (upper_pending) begin
      next_data = buffer[31:16];
      next_valid = 1'b1;
    end else if (lower_pending) begin
      next_data = buffer[15:0];
      next_valid = 1'b1;
      next_last = buffer_last;
    end
  end

  // Load the outputs only on the edge where ro_clk falls
  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      ro_data_functional <= 16'd0;
      ro_valid <= 1'b0;
      ro_last <= 1'b0;
      readout_finished <= 1'b0;
    end else begin
      readout_finished <= falling & ro_last;
      if (falling) begin
        ro_data_functional <= next_data;
        ro_valid <= next_valid;
        ro_last <= next_last;
      end
    end
  end

  // Flag the last word from its lower half pending until the readout finishes
  assign last_word_pending = (lower_pending & buffer_last) | ro_last | readout_finished;

  // Out of reset ro_clk toggles on every edge, so a cycle without a toggle
  // is a reset and is skipped
  property outputs_change_on_falling_edge;
    @(posedge clk)
      (ro_clk != $past(ro_clk))
        && ((ro_data_functional != $past(ro_data_functional)) || (ro_valid != $past(ro_valid)) || (ro_last != $past(ro_last)))
        |-> !ro_clk;
  endproperty

  assert property (outputs_change_on_falling_edge);

endmodule
