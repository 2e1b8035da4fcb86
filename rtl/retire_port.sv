// Reads the free set of one 32-slot word for the free-slot bitmap.
module retire_port
  import pool_pkg::*;
#(
  localparam int PLANES = 3,
  localparam int WORDS = 8,
  localparam int WORD_BITS = 32
)
(
  input  logic clk,
  input  logic rst_n,

  // PORT
  input  logic ret_valid,
  input  logic [2:0] ret_bank,
  input  logic [2:0] ret_word,
  input  logic [PLANE_W-1:0] ret_plane_cur,
  input  logic [PLANE_W-1:0] ret_plane_next,
  output logic ret_free_valid,
  output logic [WORD_BITS-1:0] ret_free,

  // BANKS
  output logic [PLANES-1:0][WORDS-1:0] retire_select,
  input  logic [BANKS-1:0][WORD_BITS-1:0] bank_used
);

  logic valid;
  logic [2:0] bank;
  logic [2:0] word;
  logic [PLANE_W-1:0] plane_current;
  logic [PLANE_W-1:0] plane_next;
  logic [WORD_BITS-1:0] used;
  logic known_bank;
  logic [WORD_BITS-1:0] free_next;

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank <= ret_bank;
    word <= ret_word;
    plane_current <= ret_plane_cur;
    plane_next <= ret_plane_next;
  end

  // PLANE AND WORD SELECT
  always_comb begin
    for (int k = 0; k < PLANES; k++) begin
      for (int w = 0; w < WORDS; w++) begin
        retire_select[k][w] = (plane_current == PLANE_W'(k) || plane_next == PLANE_W'(k)) && word == 3'(w);
      end
    end
  end

  // BANK SELECT
  always_comb begin
    used = '0;
    for (int b = 0; b < BANKS; b++) begin
      used = used | (bank_used[b] & {WORD_BITS{bank == 3'(b)}});
    end
  end

  // A bank beyond BANKS returns no free slot.
  assign known_bank = 4'(bank) < 4'(BANKS);
  assign free_next = ~used & {WORD_BITS{valid && known_bank}};

  // FREE SET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_free_valid <= 1'b0;
      ret_free <= '0;
    end else begin
      ret_free_valid <= valid;
      ret_free <= free_next;
    end
  end

endmodule
