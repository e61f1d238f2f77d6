// Tap bundle assembly

module tap_assembly (
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,
  input  logic [1:0][127:0] west_slot,
  input  logic [1:0][127:0] east_slot,
  input  logic bundle_valid,
  input  logic first_odd,
  input  logic [1:0] step,
  output logic [511:0] tap_data,
  output logic tap_valid,
  output logic [1:0] tap_step
);

  logic tap_clk;
  logic [3:0][127:0] lane_words;
  logic bundle_out;

  // Interleave the wings in lane order
  assign lane_words[0] = first_odd ? east_slot[0] : west_slot[0];
  assign lane_words[1] = first_odd ? west_slot[0] : east_slot[0];
  assign lane_words[2] = first_odd ? east_slot[1] : west_slot[1];
  assign lane_words[3] = first_odd ? west_slot[1] : east_slot[1];

  clock_gate u_tap_gate (
    .clk(clk),
    .enable(bundle_valid),
    .test_enable(scan_enable),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_data <= lane_words;
    tap_step <= step;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bundle_out <= 1'b0;
    end else begin
      bundle_out <= bundle_valid;
    end
  end

  // Hold the output low from the first cycle of a reset, before the register clears.
  assign tap_valid = bundle_out && !reset;

endmodule
