// Registers the write and plane-copy port and decodes it for the banks.
module update_port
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
  input  logic wr_valid,
  input  logic wr_copy,
  input  logic [2:0] wr_bank,
  input  logic wr_set,
  input  logic [INDEX_W-1:0] wr_slot,
  input  logic wr_clear,
  input  logic [INDEX_W-1:0] wr_clear_slot,
  input  logic [PLANE_W-1:0] wr_plane,
  input  logic [PLANE_W-1:0] wr_src_plane,
  input  logic [ENTRY_W-1:0] wr_data,

  // BANKS
  output logic [BANKS-1:0] write_entry,                // memory write
  output logic [BANKS-1:0] write_update,               // plane update
  output logic [INDEX_W-1:0] write_slot,
  output logic [ENTRY_W-1:0] write_data,
  output logic [PLANES-1:0] write_plane,
  output logic [PLANES-1:0] copy_to,
  output logic [PLANES-1:0] copy_from,
  output logic [WORDS-1:0][WORD_BITS-1:0] set_line,
  output logic [WORDS-1:0][WORD_BITS-1:0] keep_line
);

  logic valid;
  logic copy;
  logic [2:0] bank;
  logic set;
  logic [INDEX_W-1:0] clear_slot;
  logic clear;
  logic [PLANE_W-1:0] plane;
  logic [PLANE_W-1:0] source_plane;
  logic write;
  logic same_slot;

  // OPERATION REGISTER (edge 4)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    copy <= wr_copy;
    bank <= wr_bank;
    set <= wr_set;
    write_slot <= wr_slot;
    clear <= wr_clear;
    clear_slot <= wr_clear_slot;
    plane <= wr_plane;
    source_plane <= wr_src_plane;
    write_data <= wr_data;
  end

  // BANK SELECT
  assign write = valid && !copy;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_update[b] = write && bank == 3'(b);
      write_entry[b] = write_update[b] && set;
    end
  end

  // PLANE ENABLES
  always_comb begin
    for (int k = 0; k < PLANES; k++) begin
      write_plane[k] = (set || clear) && plane == PLANE_W'(k);
      copy_to[k] = valid && copy && plane == PLANE_W'(k);
      copy_from[k] = rst_n && valid && copy && source_plane == PLANE_W'(k);
    end
  end

  // SLOT LINES
  // The lines are shared by every bank and plane, and only the planes whose gate is open take
  // them. A clear of the slot being set wins, so the slot ends clear.
  assign same_slot = clear && clear_slot == write_slot;

  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      for (int i = 0; i < WORD_BITS; i++) begin
        set_line[w][i] = rst_n && !copy && set && !same_slot && write_slot == INDEX_W'(WORD_BITS * w + i);
        keep_line[w][i] = rst_n && !copy && !(clear && clear_slot == INDEX_W'(WORD_BITS * w + i));
      end
    end
  end

endmodule
