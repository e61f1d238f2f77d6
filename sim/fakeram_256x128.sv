// SRAM macro model

module fakeram_256x128 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output logic [127:0] rd_out;
  input  logic [7:0] addr_in;
  input  logic we_in;
  input  logic [127:0] wd_in;
  input  logic clk;
  input  logic ce_in;

  logic [127:0] memory [256];

  // Write or read on an enabled edge, leaving rd_out as it was on a write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

  // Control pins known when enabled
  always @(posedge clk) begin
    if (ce_in) begin
      assert ((^{we_in, addr_in}) !== 1'bx)
        else $error("fakeram_256x128: unknown write enable or address while enabled");
    end
  end

endmodule
