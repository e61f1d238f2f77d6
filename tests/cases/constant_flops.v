// Flops with constant and undriven data inputs

module constant_flops (clk, d, q);
  input clk;
  input d;
  output [4:0] q;
  wire low;
  wire high;
  wire floating;
  wire d_n;
  wire [4:0] q;
  TIELOx1_ASAP7_75t_L tie_low (
    .L(low)
  );
  TIEHIx1_ASAP7_75t_L tie_high (
    .H(high)
  );
  INVx1_ASAP7_75t_L invert (
    .A(d),
    .Y(d_n)
  );
  DFFHQNx1_ASAP7_75t_L \driven_flop  (
    .CLK(clk),
    .D(d_n),
    .QN(q[0])
  );
  DFFHQNx1_ASAP7_75t_L \low_flop  (
    .CLK(clk),
    .D(low),
    .QN(q[1])
  );
  DFFHQNx1_ASAP7_75t_L high_flop (
    .CLK(clk),
    .D(high),
    .QN(q[2])
  );
  DFFHQNx1_ASAP7_75t_L literal_flop (
    .CLK(clk),
    .D(1'h0),
    .QN(q[3])
  );
  DFFHQNx1_ASAP7_75t_L undriven_flop (
    .CLK(clk),
    .D(floating),
    .QN(q[4])
  );
endmodule
