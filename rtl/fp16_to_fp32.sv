// Binary16 to FP32 widening

module fp16_to_fp32 (
  input  logic [15:0] half,
  output logic [31:0] single
);

  logic sign;
  logic [4:0] exponent;
  logic [9:0] fraction;
  logic [3:0] leading_zeros;
  logic [9:0] normalized;

  assign sign = half[15];
  assign exponent = half[14:10];
  assign fraction = half[9:0];

  // Count leading zeros of a subnormal fraction
  always_comb begin
    leading_zeros = 4'd9;
    for (int i = 0; i < 10; i++) begin
      if (fraction[i]) begin
        leading_zeros = 4'(9 - i);
      end
    end
  end

  // Shift the leading one out of a subnormal
  assign normalized = fraction << (leading_zeros + 4'd1);

  // Select by class
  always_comb begin
    if (exponent == 5'h1F) begin
      single = {sign, 8'hFF, fraction, 13'd0};
    end else if (exponent != 5'd0) begin
      single = {sign, 8'(exponent) + 8'd112, fraction, 13'd0};
    end else if (fraction == 10'd0) begin
      single = {sign, 31'd0};
    end else begin
      single = {sign, 8'd112 - 8'(leading_zeros), normalized, 13'd0};
    end
  end

endmodule
