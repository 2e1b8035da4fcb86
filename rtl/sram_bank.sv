// Single-port 256x128 entry memory of one bank.
module sram_bank
  import pool_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [INDEX_W-1:0] address,
  input  logic [ENTRY_W-1:0] write_data,
  output logic [ENTRY_W-1:0] read_data
);

  fakeram_256x128 macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(enable)
  );

endmodule
