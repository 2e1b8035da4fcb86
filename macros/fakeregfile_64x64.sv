// Simulation model of the 64x64 two-port register file, with the pins of its abstract.
module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0] raddr_in,
  input  logic rclk,
  input  logic ren_in,
  input  logic [5:0] waddr_in,
  input  logic wclk,
  input  logic [63:0] wdata_in,
  input  logic wen_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [64];

  // WRITE
  // A write stores the masked bits and keeps the others.
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ
  // The output holds while ren_in is low. A read of the word written at the
  // same edge returns the old contents.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
