// The three valid planes of one bank, one flip-flop per slot and epoch.
module valid_planes
  import pool_pkg::*;
#(
  localparam int PLANES = 3,
  localparam int WORDS = 8,
  localparam int WORD_BITS = 32
)
(
  input  logic clk,
  input  logic scan_en,
  input  logic clear_all,                              // reset, clears every plane

  // UPDATE
  input  logic update,                                 // write operation in this bank
  input  logic [PLANES-1:0] write_plane,               // plane changed by the write
  input  logic [PLANES-1:0] copy_to,
  input  logic [PLANES-1:0] copy_from,
  input  logic [WORDS-1:0][WORD_BITS-1:0] set_line,
  input  logic [WORDS-1:0][WORD_BITS-1:0] keep_line,

  // LOOKUP
  input  logic [INDEX_W-1:0] lookup_index,
  input  logic [PLANE_W-1:0] lookup_plane,
  output logic lookup_bit,

  // RETIRE
  input  logic [PLANES-1:0][WORDS-1:0] retire_select,
  output logic [WORD_BITS-1:0] retire_used
);

  logic [PLANES-1:0][WORDS-1:0][WORD_BITS-1:0] bits;
  logic [WORDS-1:0][WORD_BITS-1:0] copy_source;
  logic [PLANES-1:0][WORDS-1:0] lookup_word;
  logic [WORD_BITS-1:0] lookup_position;
  logic [WORD_BITS-1:0] lookup_column;

  // COPY SOURCE
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      copy_source[w] = '0;
      for (int k = 0; k < PLANES; k++) begin
        copy_source[w] = copy_source[w] | (bits[k][w] & {WORD_BITS{copy_from[k]}});
      end
    end
  end

  // PLANES
  // Each plane of a bank has one clock gate, and the next state only merges the shared set,
  // keep and copy lines. A clocked word that the operation does not touch sees keep high and
  // the other lines low. Reset opens every gate with all three lines low.
  for (genvar k = 0; k < PLANES; k++) begin : plane
    logic enable;
    logic plane_clk;
    logic [WORDS-1:0][WORD_BITS-1:0] value;

    assign enable = clear_all || copy_to[k] || (update && write_plane[k]);

    clock_gate gate (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(plane_clk)
    );

    always_ff @(posedge plane_clk) begin
      value <= (value & keep_line) | set_line | copy_source;
    end

    assign bits[k] = value;
  end

  // LOOKUP READ
  always_comb begin
    for (int k = 0; k < PLANES; k++) begin
      for (int w = 0; w < WORDS; w++) begin
        lookup_word[k][w] = lookup_plane == PLANE_W'(k) && lookup_index[7:5] == 3'(w);
      end
    end
    for (int i = 0; i < WORD_BITS; i++) begin
      lookup_position[i] = lookup_index[4:0] == 5'(i);
    end
  end

  always_comb begin
    lookup_column = '0;
    for (int k = 0; k < PLANES; k++) begin
      for (int w = 0; w < WORDS; w++) begin
        lookup_column = lookup_column | (bits[k][w] & {WORD_BITS{lookup_word[k][w]}});
      end
    end
  end

  assign lookup_bit = |(lookup_column & lookup_position);

  // RETIRE READ
  always_comb begin
    retire_used = '0;
    for (int k = 0; k < PLANES; k++) begin
      for (int w = 0; w < WORDS; w++) begin
        retire_used = retire_used | (bits[k][w] & {WORD_BITS{retire_select[k][w]}});
      end
    end
  end

endmodule
