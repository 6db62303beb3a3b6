// Dead-time corrector

module dead_time_corrector (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        flush,
  input  logic [20:0] pushes,
  input  logic [31:0] reciprocal,
  input  logic [4:0]  recip_shift,
  input  logic        valid,
  input  logic [20:0] difference,
  input  logic        saturate,
  input  logic        zero,
  input  logic        last,
  output logic        result_valid,
  output logic [31:0] result,
  output logic        result_last,
  output logic        busy
);

  localparam int STAGES = 10;

  // ln 2 with 32 fraction bits, equal to the table's last knot
  localparam logic [31:0] LN2 = 32'd2977044472;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_last;
  logic [STAGES-2:0] stage_saturate;
  logic [STAGES-2:0] stage_zero;

  logic [20:0] local_pushes;
  logic [31:0] local_reciprocal;
  logic [4:0]  local_shift;

  logic [4:0]  lead;
  logic [20:0] normalized;
  logic [4:0]  normalized_lead;

  logic [28:0] product_part [4];
  logic [4:0]  product_lead;
  logic        product_top;

  logic [31:0] mantissa;
  logic [4:0]  exponent;
  logic [31:0] table_value_next;
  logic [22:0] table_slope_next;

  logic [22:0] table_offset_early;
  logic [4:0]  table_exponent;

  logic [31:0] table_value;
  logic [22:0] table_slope;
  logic [22:0] table_offset;
  logic [35:0] exponent_term;

  logic [30:0] interpolation_part [3];
  logic [35:0] base;

  logic [35:0] z;

  logic [29:0] scaled_part [4];
  logic [32:0] rounded;

  // Keep the low bits of the wide sums only for their carries
  /* verilator lint_off UNUSEDSIGNAL */
  logic [52:0] product;
  logic [58:0] difference_sum;
  logic [56:0] scaled_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // Carry valid and last, cleared by a flush
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_last <= '0;
    end else if (flush) begin
      stage_valid <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], valid};
      stage_last <= {stage_last[STAGES-2:0], valid & last};
    end
  end

  // Carry the special cases
  always_ff @(posedge clk) begin
    stage_saturate <= {stage_saturate[STAGES-3:0], saturate};
    stage_zero <= {stage_zero[STAGES-3:0], zero};
  end

  // Copy the configuration next to the multipliers.
  // It is static during readout, so the copy only moves the long wires
  // from the register file out of the multiplier stages.
  always_ff @(posedge clk) begin
    local_pushes <= pushes;
    local_reciprocal <= reciprocal;
    local_shift <= recip_shift;
  end

  // Normalize the difference
  always_comb begin
    lead = 5'd0;
    for (int position = 0; position < 21; position++) begin
      if (difference[position]) begin
        lead = 5'(20 - position);
      end
    end
  end

  always_ff @(posedge clk) begin
    normalized <= difference << lead;
    normalized_lead <= lead;
  end

  // Multiply by each byte of the reciprocal
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      product_part[part] <= normalized * local_reciprocal[8*part +: 8];
    end
    product_lead <= normalized_lead;
  end

  // Add the parts and take the mantissa and exponent of y
  assign product = {product_part[3], 24'd0} + {8'd0, product_part[2], 16'd0} + {16'd0, product_part[1], 8'd0} + {24'd0, product_part[0]};
  assign product_top = product[52];

  always_ff @(posedge clk) begin
    mantissa <= product_top ? product[51:20] : product[50:19];
    exponent <= product_lead + local_shift - 5'd20 - {4'd0, product_top};
  end

  // Read the table over two cycles
  ln_table u_ln_table (
    .clk   (clk),
    .index (mantissa[31:23]),
    .value (table_value_next),
    .slope (table_slope_next)
  );

  always_ff @(posedge clk) begin
    table_offset_early <= mantissa[22:0];
    table_exponent <= exponent;
  end

  // Select the table entry and form e ln 2
  always_ff @(posedge clk) begin
    table_value <= table_value_next;
    table_slope <= table_slope_next;
    table_offset <= table_offset_early;
    exponent_term <= table_exponent * LN2;
  end

  // Multiply the slope by three slices of the offset, take the table value from e ln 2
  always_ff @(posedge clk) begin
    interpolation_part[2] <= table_slope * table_offset[22:15];
    interpolation_part[1] <= table_slope * table_offset[14:7];
    interpolation_part[0] <= table_slope * table_offset[6:0];
    base <= exponent_term - {4'd0, table_value};
  end

  // Subtract the rounded interpolation in the same sum that adds its slices.
  // Adding 2^22 - 1 in place of the rounding constant 2^22 makes the upper
  // 36 bits equal base minus the rounded interpolation.
  assign difference_sum = {base, 23'd0} - {13'd0, interpolation_part[2], 15'd0} - {21'd0, interpolation_part[1], 7'd0} - {28'd0, interpolation_part[0]} + 59'd4194303;

  always_ff @(posedge clk) begin
    z <= difference_sum[58:23];
  end

  // Multiply P by four slices of z
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      scaled_part[part] <= local_pushes * z[9*part +: 9];
    end
  end

  // Add the parts and round to 24.8
  assign scaled_sum = {scaled_part[3], 27'd0} + {9'd0, scaled_part[2], 18'd0} + {18'd0, scaled_part[1], 9'd0} + {27'd0, scaled_part[0]} + 57'd8388608;

  always_ff @(posedge clk) begin
    rounded <= scaled_sum[56:24];
  end

  // Saturate
  always_ff @(posedge clk) begin
    if (stage_zero[STAGES-2]) begin
      result <= 32'd0;
    end else if (stage_saturate[STAGES-2] | rounded[32]) begin
      result <= 32'hFFFF_FFFF;
    end else begin
      result <= rounded[31:0];
    end
  end

  assign result_valid = stage_valid[STAGES-1];
  assign result_last = stage_last[STAGES-1];
  assign busy = |stage_valid;

endmodule
