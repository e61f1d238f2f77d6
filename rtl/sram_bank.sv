// SRAM bank wrapper

module sram_bank (
  input  logic clk,
  input  logic scan_enable,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic chip_enable;

  // Keep the macro disabled in scan shift, so that shift patterns in the
  // command registers neither write nor read it.
  assign chip_enable = enable & ~scan_enable;

  fakeram_256x128 u_ram (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(chip_enable)
  );

endmodule
