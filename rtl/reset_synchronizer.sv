// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic reset_n_synced;

  // Sample the pin like any other asynchronous level, because no ASAP7 scan
  // flop has an asynchronous reset to assert with.
  synchronizer #(
    .WIDTH(1)
  ) u_synchronizer (
    .clk(clk),
    .data_in(reset_n),
    .data_out(reset_n_synced)
  );

  assign reset = ~reset_n_synced;

endmodule
