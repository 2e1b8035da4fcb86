// Simulation model of the 256x32 single-port memory, with the pins of its abstract.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic we_in,
  input  logic [31:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [31:0] mem [256];

  // ACCESS
  // A write stores the word and returns the old contents, and the output holds
  // while ce_in is low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
