// Cluster partition with BANKS table banks, their valid planes and the lookup crossbars.

// CELL NAME
// The eight-bank derivative (BANKS_8) names its cell apart, so that its views never carry
// a release cell's name.
`ifdef BANKS_8
module cluster_b8
`else
module cluster
`endif
  import pool_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // LOOKUP REQUESTS
  input  logic [PORTS-1:0] req_valid,
  input  logic [3*PORTS-1:0] req_bank,
  input  logic [INDEX_W*PORTS-1:0] req_index,
  input  logic [PLANE_W*PORTS-1:0] req_plane,
  input  logic [PORTS-1:0] req_live,

  // LOOKUP RESPONSES
  output logic [PORTS-1:0] rsp_valid,
  output logic [PORTS-1:0] rsp_hit,
  output logic [ENTRY_W*PORTS-1:0] rsp_entry,

  // WRITES AND PLANE COPIES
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

  // RETIRE READS
  input  logic ret_valid,
  input  logic [2:0] ret_bank,
  input  logic [2:0] ret_word,
  input  logic [PLANE_W-1:0] ret_plane_cur,
  input  logic [PLANE_W-1:0] ret_plane_next,
  output logic ret_free_valid,
  output logic [31:0] ret_free,

  // SCAN
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CLUSTER_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CLUSTER_CHAINS-1:0] scan_out
);

  localparam int PLANES = 3;
  localparam int WORDS = 8;
  localparam int WORD_BITS = 32;

  logic [PORTS-1:0] request_valid;
  logic [PORTS-1:0][2:0] request_bank;
  logic [PORTS-1:0][INDEX_W-1:0] request_index;
  logic [PORTS-1:0][PLANE_W-1:0] request_plane;
  logic [PORTS-1:0] request_live;
  logic [PORTS-1:0] bank_stage_valid;
  logic [PORTS-1:0] read_stage_valid;

  logic [BANKS-1:0][PORTS-1:0] grant;
  logic [BANKS-1:0][INDEX_W-1:0] bank_index;
  logic [BANKS-1:0][PLANE_W-1:0] bank_plane;
  logic [BANKS-1:0][PORTS-1:0] select;
  logic [BANKS-1:0][ENTRY_W-1:0] read_data;

  logic [BANKS-1:0] write_entry;
  logic [BANKS-1:0] write_update;
  logic [INDEX_W-1:0] write_slot;
  logic [ENTRY_W-1:0] write_data;
  logic [PLANES-1:0] write_plane;
  logic [PLANES-1:0] copy_to;
  logic [PLANES-1:0] copy_from;
  logic [WORDS-1:0][WORD_BITS-1:0] set_line;
  logic [WORDS-1:0][WORD_BITS-1:0] keep_line;

  logic [PLANES-1:0][WORDS-1:0] retire_select;
  logic [BANKS-1:0][WORD_BITS-1:0] retire_used;

  // REQUEST PORT (edge 3)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_bank <= req_bank;
    request_index <= req_index;
    request_plane <= req_plane;
    request_live <= req_live;
  end

  // LOOKUP VALID PIPELINE
  // Every lookup is answered three edges later, served or not.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_stage_valid <= '0;
      read_stage_valid <= '0;
    end else begin
      bank_stage_valid <= request_valid;
      read_stage_valid <= bank_stage_valid;
    end
  end

  // REQUEST CROSSBAR
  request_crossbar requests (
    .valid(request_valid),
    .bank(request_bank),
    .index(request_index),
    .plane(request_plane),
    .live(request_live),
    .grant(grant),
    .bank_index(bank_index),
    .bank_plane(bank_plane)
  );

  // WRITE PORT
  update_port updates (
    .clk(clk),
    .rst_n(rst_n),
    .wr_valid(wr_valid),
    .wr_copy(wr_copy),
    .wr_bank(wr_bank),
    .wr_set(wr_set),
    .wr_slot(wr_slot),
    .wr_clear(wr_clear),
    .wr_clear_slot(wr_clear_slot),
    .wr_plane(wr_plane),
    .wr_src_plane(wr_src_plane),
    .wr_data(wr_data),
    .write_entry(write_entry),
    .write_update(write_update),
    .write_slot(write_slot),
    .write_data(write_data),
    .write_plane(write_plane),
    .copy_to(copy_to),
    .copy_from(copy_from),
    .set_line(set_line),
    .keep_line(keep_line)
  );

  // BANKS
  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [WORDS-1:0][WORD_BITS-1:0] bank_set_line;
    logic [WORDS-1:0][WORD_BITS-1:0] bank_keep_line;

    // SLOT LINES
    // Shared slot lines pull the same bit of every bank's planes together, so at eight
    // banks the placer spread each bank's planes over the whole strip (R16). There each
    // bank keeps its own copy of the operation registers (edge 4) and decodes its own
    // lines, which equal the shared ones whenever the bank's plane gates are open.
    if (BANK_SLOT_LINES) begin : own_lines
      logic copy;
      logic set;
      logic clear;
      logic [INDEX_W-1:0] slot;
      logic [INDEX_W-1:0] clear_slot;
      logic same_slot;

      always_ff @(posedge clk) begin
        copy <= wr_copy;
        set <= wr_set;
        clear <= wr_clear;
        slot <= wr_slot;
        clear_slot <= wr_clear_slot;
      end

      assign same_slot = clear && clear_slot == slot;

      always_comb begin
        for (int w = 0; w < WORDS; w++) begin
          for (int i = 0; i < WORD_BITS; i++) begin
            bank_set_line[w][i] = rst_n && !copy && set && !same_slot && slot == INDEX_W'(WORD_BITS * w + i);
            bank_keep_line[w][i] = rst_n && !copy && !(clear && clear_slot == INDEX_W'(WORD_BITS * w + i));
          end
        end
      end
    end else begin : shared_lines
      assign bank_set_line = set_line;
      assign bank_keep_line = keep_line;
    end

    cluster_bank table_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .request_grant(grant[b]),
      .request_index(bank_index[b]),
      .request_plane(bank_plane[b]),
      .select(select[b]),
      .read_data(read_data[b]),
      .write_entry(write_entry[b]),
      .write_update(write_update[b]),
      .write_slot(write_slot),
      .write_data(write_data),
      .write_plane(write_plane),
      .copy_to(copy_to),
      .copy_from(copy_from),
      .set_line(bank_set_line),
      .keep_line(bank_keep_line),
      .retire_select(retire_select),
      .retire_used(retire_used[b])
    );
  end

  // RESPONSE CROSSBAR
  response_crossbar responses (
    .clk(clk),
    .rst_n(rst_n),
    .lookup_valid(read_stage_valid),
    .select(select),
    .read_data(read_data),
    .rsp_valid(rsp_valid),
    .rsp_hit(rsp_hit),
    .rsp_entry(rsp_entry)
  );

  // RETIRE PORT
  retire_port retires (
    .clk(clk),
    .rst_n(rst_n),
    .ret_valid(ret_valid),
    .ret_bank(ret_bank),
    .ret_word(ret_word),
    .ret_plane_cur(ret_plane_cur),
    .ret_plane_next(ret_plane_next),
    .ret_free_valid(ret_free_valid),
    .ret_free(ret_free),
    .retire_select(retire_select),
    .bank_used(retire_used)
  );

  // SCAN
  // The chains are stitched after placement, so the RTL leaves scan_in open.
  assign scan_out = '0;

endmodule
