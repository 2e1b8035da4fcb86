// Half merge of the responses of the two clusters on one side of the spine middle.
module response_merge
  import pool_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PORTS-1:0] first_valid,
  input  logic [PORTS-1:0] first_hit,
  input  logic [PORTS*ENTRY_W-1:0] first_entry,
  input  logic [PORTS-1:0] second_valid,
  input  logic [PORTS-1:0] second_hit,
  input  logic [PORTS*ENTRY_W-1:0] second_entry,
  output logic [PORTS*RSP_W-1:0] response
);

  logic [PORTS-1:0] valid;
  logic [PORTS-1:0] hit;
  logic [PORTS*ENTRY_W-1:0] entry;

  // Only the addressed cluster answers, and the other one drives zeros.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      hit <= '0;
    end else begin
      valid <= first_valid | second_valid;
      hit <= first_hit | second_hit;
    end
  end

  // The entries have no reset, because the output registers clear every entry
  // whose hit bit is 0.
  always_ff @(posedge clk) begin
    entry <= first_entry | second_entry;
  end

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      response[port*RSP_W +: RSP_W] = {valid[port], hit[port], entry[port*ENTRY_W +: ENTRY_W]};
    end
  end

endmodule
