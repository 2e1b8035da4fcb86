// Routes the registered port lookups to their banks, lowest port first.
module request_crossbar
  import pool_pkg::*;
(
  input  logic [PORTS-1:0] valid,
  input  logic [PORTS-1:0][2:0] bank,
  input  logic [PORTS-1:0][INDEX_W-1:0] index,
  input  logic [PORTS-1:0][PLANE_W-1:0] plane,
  input  logic [PORTS-1:0] live,
  output logic [BANKS-1:0][PORTS-1:0] grant,          // one-hot port served by each bank
  output logic [BANKS-1:0][INDEX_W-1:0] bank_index,
  output logic [BANKS-1:0][PLANE_W-1:0] bank_plane
);

  logic [BANKS-1:0][PORTS-1:0] claim;
  logic [BANKS-1:0][PORTS-1:0] winner;

  // BANK DECODE
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        claim[b][p] = valid[p] && bank[p] == 3'(b);
      end
    end
  end

  // PRIORITY
  // A second lookup to one bank is a schedule error. The lower port keeps the bank and a
  // higher port gets no grant, so it is answered with a miss. A port that is not live
  // still holds the bank.
  always_comb begin : priority_chain
    logic taken;
    for (int b = 0; b < BANKS; b++) begin
      taken = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        winner[b][p] = claim[b][p] && !taken;
        taken = taken || claim[b][p];
      end
    end
  end

  assign grant = winner & {BANKS{live}};

  // INDEX AND PLANE SELECT
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_index[b] = '0;
      bank_plane[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        bank_index[b] = bank_index[b] | (index[p] & {INDEX_W{grant[b][p]}});
        bank_plane[b] = bank_plane[b] | (plane[p] & {PLANE_W{grant[b][p]}});
      end
    end
  end

endmodule
