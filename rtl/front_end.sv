// Baseline, threshold and local-maximum front end

module front_end (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [5:0]  baseline,
  input  logic [5:0]  threshold,

  input  logic        fifo_valid,
  input  logic [24:0] fifo_word,

  output logic        word_valid,
  output logic [3:0]  arrival,
  output logic        word_push
);

  logic [3:0][5:0] incoming;
  logic [3:0][5:0] held;
  logic            held_full;
  logic            held_push;
  logic            last_push;
  logic [5:0]      previous;
  logic            previous_rising;
  logic [5:0]      next_first;
  logic [3:0][5:0] left;
  logic [3:0][5:0] right;
  logic [3:0]      rising;
  logic [3:0]      peak;

  // Subtract the baseline, clamping at zero
  for (genvar lane = 0; lane < 4; lane++) begin : g_baseline
    assign incoming[lane] = (fifo_word[6*lane+:6] > baseline) ? fifo_word[6*lane+:6] - baseline : 6'd0;
  end

  // Hold each word until the next valid word gives its right neighbour.
  // Empty FIFO cycles are not samples, so nothing moves without a new word.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held_full <= 1'b0;
      held_push <= 1'b0;
      last_push <= 1'b0;
      previous <= 6'd0;
      previous_rising <= 1'b0;
    end else if (fifo_valid) begin
      held_full <= 1'b1;
      held_push <= fifo_word[24] & ~last_push;
      last_push <= fifo_word[24];
      if (held_full) begin
        previous <= held[3];
        previous_rising <= rising[3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_valid) begin
      held <= incoming;
    end
  end

  // Find local maxima, the first sample of the next word closes lane 3
  assign next_first = incoming[0];
  assign left = {held[2], held[1], held[0], previous};
  assign right = {next_first, held[3], held[2], held[1]};

  // Track whether the last change of value was a rise
  // A flat run keeps the trend before it, so a step on a rising edge is no
  // peak. The peak of a plateau is its last sample, where the value falls.
  for (genvar lane = 0; lane < 4; lane++) begin : g_rising
    if (lane == 0) begin : g_first
      assign rising[lane] = (held[lane] > left[lane]) | ((held[lane] == left[lane]) & previous_rising);
    end else begin : g_next
      assign rising[lane] = (held[lane] > left[lane]) | ((held[lane] == left[lane]) & rising[lane-1]);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_peak
    assign peak[lane] = (held[lane] > threshold) & rising[lane] & (held[lane] > right[lane]);
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      arrival <= 4'd0;
      word_push <= 1'b0;
    end else begin
      word_valid <= fifo_valid & held_full;
      arrival <= (fifo_valid & held_full) ? peak : 4'd0;
      word_push <= fifo_valid & held_full & held_push;
    end
  end

endmodule
