// FP32 to binary16 narrowing

module fp32_to_fp16 (
  input  logic clk,
  input  logic enable,
  input  logic [31:0] single,
  output logic [15:0] half
);

  logic sign;
  logic [7:0] exponent;
  logic [22:0] fraction;
  logic is_nan;
  logic is_overflow;
  logic is_normal;
  logic is_tiny;
  logic [3:0] subnormal_shift;
  logic [23:0] shifted;
  logic shifted_sticky;
  logic [14:0] normal_truncated;
  logic normal_guard;
  logic normal_sticky;
  logic [9:0] subnormal_fraction;
  logic subnormal_guard;
  logic subnormal_sticky;
  logic [14:0] truncated;
  logic guard;
  logic sticky;

  logic sign_stage;
  logic nan_stage;
  logic overflow_stage;
  logic [14:0] truncated_stage;
  logic guard_stage;
  logic sticky_stage;

  logic round_up;
  logic [14:0] rounded;

  assign sign = single[31];
  assign exponent = single[30:23];
  assign fraction = single[22:0];

  // Classify by exponent. Values below 2^-26 (exponent 101) round to zero,
  // which limits the subnormal alignment to 11 places.
  assign is_nan = (exponent == 8'hFF) && (fraction != 23'd0);
  assign is_overflow = exponent >= 8'd143;
  assign is_normal = (exponent >= 8'd113) && !is_overflow;
  assign is_tiny = exponent < 8'd101;

  // Align a binary16 subnormal
  assign subnormal_shift = 4'(8'd112 - exponent);

  always_comb begin
    shifted = {1'b1, fraction};
    shifted_sticky = 1'b0;
    for (int level = 0; level < 4; level++) begin
      if (subnormal_shift[level]) begin
        shifted_sticky = shifted_sticky | (|(shifted & ((24'd1 << (1 << level)) - 24'd1)));
        shifted = shifted >> (1 << level);
      end
    end
  end

  // Split off the dropped bits
  assign normal_truncated = {5'(exponent - 8'd112), fraction[22:13]};
  assign normal_guard = fraction[12];
  assign normal_sticky = |fraction[11:0];
  assign subnormal_fraction = shifted[23:14];
  assign subnormal_guard = shifted[13];
  assign subnormal_sticky = shifted_sticky | (|shifted[12:0]);

  // Select the truncated result
  always_comb begin
    if (is_normal) begin
      truncated = normal_truncated;
      guard = normal_guard;
      sticky = normal_sticky;
    end else if (is_tiny) begin
      truncated = 15'd0;
      guard = 1'b0;
      sticky = 1'b0;
    end else begin
      truncated = {5'd0, subnormal_fraction};
      guard = subnormal_guard;
      sticky = subnormal_sticky;
    end
  end

  // First stage
  always_ff @(posedge clk) begin
    if (enable) begin
      sign_stage <= sign;
      nan_stage <= is_nan;
      overflow_stage <= is_overflow;
      truncated_stage <= truncated;
      guard_stage <= guard;
      sticky_stage <= sticky;
    end
  end

  // Round to nearest even, carrying into the exponent
  assign round_up = guard_stage & (sticky_stage | truncated_stage[0]);
  assign rounded = truncated_stage + 15'(round_up);

  // Second stage
  always_ff @(posedge clk) begin
    if (enable) begin
      if (nan_stage) begin
        half <= 16'h7E00;
      end else if (overflow_stage) begin
        half <= {sign_stage, 15'h7C00};
      end else begin
        half <= {sign_stage, rounded};
      end
    end
  end

endmodule
