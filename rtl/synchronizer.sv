// Two-flop synchronizer

module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] metastable;

  always_ff @(posedge clk) begin
    metastable <= data_in;
    data_out <= metastable;
  end

endmodule
