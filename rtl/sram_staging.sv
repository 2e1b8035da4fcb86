// One 64-bit slice of the staging buffer, a two-port 64x64 register file.
module sram_staging (
  input  logic clk,
  input  logic read_enable,
  input  logic [5:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [5:0] write_address,
  input  logic [63:0] write_data
);

  fakeregfile_64x64 macro (
    .rdata_out(read_data),
    .raddr_in(read_address),
    .rclk(clk),
    .ren_in(read_enable),
    .waddr_in(write_address),
    .wclk(clk),
    .wdata_in(write_data),
    .wen_in(write_enable),
    .wmask_in({64{1'b1}})
  );

endmodule
