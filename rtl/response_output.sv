// Response output registers at one end of the spine.
module response_output
  import pool_pkg::*;
#(
  parameter int COUNT = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [COUNT*RSP_W-1:0] north,
  input  logic [COUNT*RSP_W-1:0] south,
  output logic [COUNT*RSP_W-1:0] rsp
);

  localparam int VALID = RSP_W - 1;
  localparam int HIT = RSP_W - 2;

  // HALF OR AND RESET
  // Reset reaches only the valid and hit bits, and the entry is cleared through
  // its hit bit, which keeps the registered reset off 1,040 flops.
  logic [COUNT*RSP_W-1:0] merged;
  logic [COUNT-1:0] valid;
  logic [COUNT-1:0] hit;
  logic [COUNT*RSP_W-1:0] response;

  assign merged = north | south;

  always_comb begin
    for (int port = 0; port < COUNT; port++) begin
      valid[port] = rst_n & merged[port*RSP_W+VALID];
      hit[port] = rst_n & merged[port*RSP_W+HIT];
      response[port*RSP_W +: RSP_W] = {valid[port], hit[port], merged[port*RSP_W +: ENTRY_W] & {ENTRY_W{hit[port]}}};
    end
  end

  // OUTPUT REGISTERS
  // Held inverted because the kit's flip-flops have only an inverted output,
  // so the pins need no inverter.
  logic [COUNT*RSP_W-1:0] rsp_n;

  always_ff @(posedge clk) begin
    rsp_n <= ~response;
  end

  assign rsp = ~rsp_n;

endmodule
