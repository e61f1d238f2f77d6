// Write-back input and pairing

module writeback_input (
  input  logic clk,
  input  logic reset,
  input  logic scan_enable,
  input  logic [255:0] writeback_data,
  input  logic writeback_valid,
  input  logic tap_valid,
  input  logic [4:0] round_trip,
  input  logic first_odd,
  output logic [127:0] west_word,
  output logic [127:0] east_word,
  output logic accept,
  output logic error
);

  localparam int HISTORY = 25;

  logic input_clk;
  logic [255:0] data;
  logic valid;
  logic [7:0] outstanding;
  logic [7:0] outstanding_next;
  logic outstanding_nonzero;
  logic [HISTORY-1:0] tap_history;
  logic on_slot;

  // Capture at the south edge
  clock_gate u_input_gate (
    .clk(clk),
    .enable(writeback_valid),
    .test_enable(scan_enable),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    data <= writeback_data;
  end

  // Steer word 0 to its bank's wing
  assign west_word = first_odd ? data[255:128] : data[127:0];
  assign east_word = first_odd ? data[127:0] : data[255:128];

  // Pair each write-back with a bundle that reached the pins
  assign accept = valid && outstanding_nonzero;
  assign on_slot = tap_history[round_trip];
  assign error = valid && !(outstanding_nonzero && on_slot);
  assign outstanding_next = outstanding + 8'(tap_valid) - 8'(accept);

  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
      outstanding <= '0;
      outstanding_nonzero <= 1'b0;
      tap_history <= '0;
    end else begin
      valid <= writeback_valid;
      outstanding <= outstanding_next;
      outstanding_nonzero <= outstanding_next != '0;
      tap_history <= {tap_history[HISTORY-2:0], tap_valid};
    end
  end

endmodule
