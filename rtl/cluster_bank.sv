// One table bank: its request register, entry memory, valid planes and hit select.
module cluster_bank
  import pool_pkg::*;
#(
  localparam int PLANES = 3,
  localparam int WORDS = 8,
  localparam int WORD_BITS = 32
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // LOOKUP
  input  logic [PORTS-1:0] request_grant,
  input  logic [INDEX_W-1:0] request_index,
  input  logic [PLANE_W-1:0] request_plane,
  output logic [PORTS-1:0] select,                     // port of a hit, edge 5
  output logic [ENTRY_W-1:0] read_data,

  // WRITE AND COPY
  input  logic write_entry,
  input  logic write_update,
  input  logic [INDEX_W-1:0] write_slot,
  input  logic [ENTRY_W-1:0] write_data,
  input  logic [PLANES-1:0] write_plane,
  input  logic [PLANES-1:0] copy_to,
  input  logic [PLANES-1:0] copy_from,
  input  logic [WORDS-1:0][WORD_BITS-1:0] set_line,
  input  logic [WORDS-1:0][WORD_BITS-1:0] keep_line,

  // RETIRE
  input  logic [PLANES-1:0][WORDS-1:0] retire_select,
  output logic [WORD_BITS-1:0] retire_used
);

  logic [PORTS-1:0] grant;
  logic access;
  logic [INDEX_W-1:0] index;
  logic [PLANE_W-1:0] plane;
  logic memory_enable;
  logic [INDEX_W-1:0] memory_address;
  logic lookup_bit;

  // BANK REQUEST (edge 4)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      access <= 1'b0;
    end else begin
      grant <= request_grant;
      access <= |request_grant;
    end
  end

  always_ff @(posedge clk) begin
    index <= request_index;
    plane <= request_plane;
  end

  // ENTRY MEMORY
  assign memory_enable = access || write_entry;
  assign memory_address = write_entry ? write_slot : index;

  sram_bank memory (
    .clk(clk),
    .enable(memory_enable),
    .write(write_entry),
    .address(memory_address),
    .write_data(write_data),
    .read_data(read_data)
  );

  // VALID PLANES
  valid_planes planes (
    .clk(clk),
    .scan_en(scan_en),
    .clear_all(!rst_n),
    .update(write_update),
    .write_plane(write_plane),
    .copy_to(copy_to),
    .copy_from(copy_from),
    .set_line(set_line),
    .keep_line(keep_line),
    .lookup_index(index),
    .lookup_plane(plane),
    .lookup_bit(lookup_bit),
    .retire_select(retire_select),
    .retire_used(retire_used)
  );

  // HIT SELECT (edge 5)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= grant & {PORTS{lookup_bit}};
    end
  end

endmodule
