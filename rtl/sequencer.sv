// Accumulation and readout sequencer

module sequencer #(
  parameter int NUM_BANKS = 8
) (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       start_request,
  input  logic       abort_request,
  input  logic       recip_busy,
  input  logic       bist_running,
  input  logic       eoa_marker,
  input  logic       readout_finished,
  input  logic       last_word_pending,

  output logic [1:0] state,
  output logic       locked,
  output logic       start_accepted,
  output logic       start_refused,
  output logic       readout_done,
  output logic       clear_valid,
  output logic [9:0] clear_row,
  output logic       accumulate,
  output logic       readout_active,
  output logic       readout_valid,
  output logic [3:0] readout_bank,
  output logic [9:0] readout_row,
  output logic       readout_last,
  output logic       flush,
  output logic       sequencer_idle
);

  localparam logic [1:0] STATE_IDLE       = 2'd0;
  localparam logic [1:0] STATE_CLEARING   = 2'd1;
  localparam logic [1:0] STATE_ACCUMULATE = 2'd2;
  localparam logic [1:0] STATE_READOUT    = 2'd3;

  localparam logic [3:0] LAST_BANK = 4'(NUM_BANKS - 1);
  localparam logic [9:0] LAST_ROW = 10'd1023;

  // Delay the clear sweep after an abort, because updates already past
  // the mapper still reach the banks and must not meet a clear.
  localparam logic [3:0] ABORT_DRAIN_CYCLES = 4'd8;

  logic       start_accept;
  logic       abort_accept;
  logic       accumulate_after_clear;
  logic [3:0] drain_count;
  logic [1:0] issue_phase;
  logic       issue_complete;
  logic       next_is_last;

  // Decide requests
  assign start_accept = start_request & ~abort_request & (state == STATE_IDLE) & ~bist_running & ~recip_busy;
  // Ignore an ABORT once the last word cannot be withdrawn, so that a sent
  // ro_last is always followed by the end of the readout
  assign abort_accept = abort_request & (state != STATE_IDLE) & ~last_word_pending;

  // A BIST start in the cycle in which START is accepted is refused.
  assign sequencer_idle = (state == STATE_IDLE) & ~start_accept;

  assign accumulate = (state == STATE_ACCUMULATE);
  assign readout_active = (state == STATE_READOUT);
  assign next_is_last = (readout_row == LAST_ROW) & (readout_bank == LAST_BANK - 4'd1);

  // Step the state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_CLEARING;
      locked <= 1'b0;
      accumulate_after_clear <= 1'b0;
      drain_count <= 4'd0;
      clear_valid <= 1'b0;
      clear_row <= 10'd0;
      issue_phase <= 2'd0;
      issue_complete <= 1'b0;
      readout_valid <= 1'b0;
      readout_last <= 1'b0;
      readout_bank <= 4'd0;
      readout_row <= 10'd0;
    end else begin
      readout_valid <= 1'b0;
      readout_last <= 1'b0;

      if (abort_accept) begin
        state <= STATE_CLEARING;
        locked <= 1'b0;
        accumulate_after_clear <= 1'b0;
        drain_count <= ABORT_DRAIN_CYCLES;
        clear_valid <= 1'b0;
        clear_row <= 10'd0;
      end else begin
        case (state)
          STATE_IDLE: begin
            if (start_accept) begin
              state <= STATE_CLEARING;
              locked <= 1'b1;
              accumulate_after_clear <= 1'b1;
              drain_count <= 4'd0;
            end
          end

          STATE_CLEARING: begin
            if (drain_count != 4'd0) begin
              drain_count <= drain_count - 4'd1;
            end else if (!clear_valid) begin
              clear_valid <= 1'b1;
              clear_row <= 10'd0;
            end else if (clear_row == LAST_ROW) begin
              clear_valid <= 1'b0;
              state <= accumulate_after_clear ? STATE_ACCUMULATE : STATE_IDLE;
            end else begin
              clear_row <= clear_row + 10'd1;
            end
          end

          STATE_ACCUMULATE: begin
            if (eoa_marker) begin
              state <= STATE_READOUT;
              readout_valid <= 1'b1;
              readout_bank <= 4'd0;
              readout_row <= 10'd0;
              issue_phase <= 2'd0;
              issue_complete <= 1'b0;
            end
          end

          default: begin
            if (readout_finished) begin
              state <= STATE_IDLE;
              locked <= 1'b0;
            end else if (!issue_complete) begin
              issue_phase <= issue_phase + 2'd1;
              if (issue_phase == 2'd3) begin
                readout_valid <= 1'b1;
                readout_last <= next_is_last;
                issue_complete <= next_is_last;
                if (readout_bank == LAST_BANK) begin
                  readout_bank <= 4'd0;
                  readout_row <= readout_row + 10'd1;
                end else begin
                  readout_bank <= readout_bank + 4'd1;
                end
              end
            end
          end
        endcase
      end
    end
  end

  // Pulse the events
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_accepted <= 1'b0;
      start_refused <= 1'b0;
      readout_done <= 1'b0;
      flush <= 1'b0;
    end else begin
      start_accepted <= start_accept;
      start_refused <= start_request & ~start_accept;
      readout_done <= (state == STATE_READOUT) & readout_finished;
      flush <= abort_accept;
    end
  end

endmodule
