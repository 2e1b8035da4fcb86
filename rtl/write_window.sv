// Lookahead window of the four oldest packets, with their relative age.
module write_window
  import pool_pkg::*;
#(
  localparam int SLOTS = 4,
  localparam int BANK_COUNT = CLUSTERS * BANKS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // STAGING BUFFER
  input  logic packet_valid,
  input  logic [3:0] packet_opcode,
  input  logic [15:0] packet_tag,
  input  logic [1:0] packet_cluster,
  input  logic [2:0] packet_bank,
  input  logic packet_insert,
  input  logic packet_supersede,
  input  logic [INDEX_W-1:0] packet_old_index,
  input  logic [ENTRY_W-1:0] packet_entry,
  output logic take,

  // SCHEDULER
  input  logic [SLOTS-1:0] vacate,                     // at most one bit set
  input  logic leaving,                                 // vacate is not zero
  output logic [SLOTS-1:0] slot_valid,
  output logic [SLOTS-1:0][3:0] slot_opcode,
  output logic [SLOTS-1:0][15:0] slot_tag,
  output logic [SLOTS-1:0][1:0] slot_cluster,
  output logic [SLOTS-1:0][2:0] slot_bank,
  output logic [SLOTS-1:0] slot_insert,
  output logic [SLOTS-1:0] slot_supersede,
  output logic [SLOTS-1:0][INDEX_W-1:0] slot_old_index,
  output logic [SLOTS-1:0][ENTRY_W-1:0] slot_entry,
  output logic [SLOTS-1:0][BANK_COUNT-1:0] slot_select,  // bank of a write that is not in error
  output logic [SLOTS-1:0][BANK_COUNT-1:0] slot_select_copy,
  output logic [SLOTS-1:0][SLOTS-1:0] slot_older      // [k][j]: slot k is older than slot j
);

  // TARGET SLOT
  // An empty slot is filled first. A full window refills the slot that the
  // scheduler vacates, in the same cycle.
  logic [SLOTS-1:0] empty;
  logic [SLOTS-1:0] first_empty;
  logic [SLOTS-1:0] target;
  logic [SLOTS-1:0] load;

  assign empty = ~slot_valid;

  always_comb begin
    first_empty = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (empty[slot]) begin
        first_empty = '0;
        first_empty[slot] = 1'b1;
      end
    end
  end

  assign target = (empty != '0) ? first_empty : vacate;
  assign take = packet_valid & (empty != '0 || leaving);
  assign load = target & {SLOTS{packet_valid}};

  // VALID AND AGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_older <= '0;
    end else begin
      slot_valid <= load | (slot_valid & ~vacate);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (load[slot]) begin
          for (int other = 0; other < SLOTS; other++) begin
            slot_older[slot][other] <= 1'b0;
            slot_older[other][slot] <= other != slot;
          end
        end
      end
    end
  end

  // BANK DECODE
  // The bank is decoded on the way in, so that the scheduler reads it from a
  // register. A second copy serves the slot choice, which would otherwise
  // load the register that sets the busy check.
  logic [BANK_COUNT-1:0] packet_select;

  always_comb begin
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        packet_select[cluster*BANKS+bank] = packet_opcode == 4'd1 && packet_cluster == 2'(cluster) && packet_bank == 3'(bank);
      end
    end
  end

  // SLOT CONTENTS
  for (genvar slot = 0; slot < SLOTS; slot++) begin : entry
    logic slot_clk;
    logic [3:0] opcode;
    logic [15:0] tag;
    logic [1:0] cluster;
    logic [2:0] bank;
    logic insert;
    logic supersede;
    logic [INDEX_W-1:0] old_index;
    logic [ENTRY_W-1:0] data;
    logic [BANK_COUNT-1:0] select;
    logic [BANK_COUNT-1:0] select_copy;

    clock_gate gate (
      .clk(clk),
      .enable(load[slot]),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      opcode <= packet_opcode;
      tag <= packet_tag;
      cluster <= packet_cluster;
      bank <= packet_bank;
      insert <= packet_insert;
      supersede <= packet_supersede;
      old_index <= packet_old_index;
      data <= packet_entry;
      select <= packet_select;
      select_copy <= packet_select;
    end

    assign slot_opcode[slot] = opcode;
    assign slot_tag[slot] = tag;
    assign slot_cluster[slot] = cluster;
    assign slot_bank[slot] = bank;
    assign slot_insert[slot] = insert;
    assign slot_supersede[slot] = supersede;
    assign slot_old_index[slot] = old_index;
    assign slot_entry[slot] = data;
    assign slot_select[slot] = select;
    assign slot_select_copy[slot] = select_copy;
  end

endmodule
