// Filters the bank reads and returns each one to the port that asked for it.
module response_crossbar
  import pool_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [PORTS-1:0] lookup_valid,                // edge 5
  input  logic [BANKS-1:0][PORTS-1:0] select,           // edge 5, one-hot port of a hit
  input  logic [BANKS-1:0][ENTRY_W-1:0] read_data,
  output logic [PORTS-1:0] rsp_valid,
  output logic [PORTS-1:0] rsp_hit,
  output logic [PORTS-1:0][ENTRY_W-1:0] rsp_entry
);

  (* keep *) logic [BANKS-1:0][PORTS-1:0] data_select;
  logic [PORTS-1:0] hit_next;
  logic [PORTS-1:0][ENTRY_W-1:0] entry_next;
  logic [PORTS-1:0][ENTRY_W-1:0] entry_inverted;

  // The entry register has no reset. Reset gates the 64 selects instead, so the register
  // takes zeros from the first reset edge on, while the select registers are still unknown.
  // The keep stops synthesis from moving this gate onto the 1,024 entry bits.
  assign data_select = select & {BANKS * PORTS{rst_n}};

  // AND-OR SELECT
  // This is the far bank's path to the spine edge. The select already holds the valid-plane
  // bit and the live bit, so the data passes one AND-OR level and no decode.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      hit_next[p] = 1'b0;
      entry_next[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        hit_next[p] = hit_next[p] || select[b][p];
        entry_next[p] = entry_next[p] | (read_data[b] & {ENTRY_W{data_select[b][p]}});
      end
    end
  end

  // RESPONSE PORT (edge 6)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
      rsp_hit <= '0;
    end else begin
      rsp_valid <= lookup_valid;
      rsp_hit <= hit_next;
    end
  end

  // The entry is stored inverted. The library flip-flops have only an inverted output, which
  // then drives the port directly instead of through 1,024 inverters.
  always_ff @(posedge clk) begin
    entry_inverted <= ~entry_next;
  end

  assign rsp_entry = ~entry_inverted;

endmodule
