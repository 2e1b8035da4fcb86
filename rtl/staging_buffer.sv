// Configuration input register and the 64-packet staging buffer in front of the window.
module staging_buffer
  import pool_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,
  input  logic scan_en,

  // CONFIGURATION STREAM
  input  logic cfg_in_valid,
  input  logic [CFG_W-1:0] cfg_in_data,
  output logic cfg_in_ready,
  input  logic accept_enable,          // free-slot bitmap initialised

  // WINDOW
  input  logic take,                   // the window loads the packet at the output
  input  logic leave,                  // a packet leaves the window
  output logic packet_valid,
  output logic [3:0] packet_opcode,
  output logic [15:0] packet_tag,
  output logic [1:0] packet_cluster,
  output logic [2:0] packet_bank,
  output logic packet_insert,
  output logic packet_supersede,
  output logic [INDEX_W-1:0] packet_old_index,
  output logic [ENTRY_W-1:0] packet_entry
);

  localparam int DEPTH = 64;
  localparam int ADDRESS_W = 6;
  localparam int COUNT_W = 7;

  // INPUT REGISTER
  // The data register loads whenever ready is high, so its gate enable comes
  // from a register and not from the late cfg_in_valid pin. in_ready is the
  // engine copy of cfg_in_ready, which drives the pin only.
  logic in_ready;
  logic in_valid;
  logic [3:0] in_opcode;
  logic [15:0] in_tag;
  logic [1:0] in_cluster;
  logic [2:0] in_bank;
  logic in_insert;
  logic in_supersede;
  logic [INDEX_W-1:0] in_old_index;
  logic [ENTRY_W-1:0] in_entry;
  logic in_clk;

  always_ff @(posedge clk) begin
    in_valid <= rst_n_pin & cfg_in_valid & in_ready;
  end

  clock_gate in_gate (
    .clk(clk),
    .enable(in_ready),
    .test_enable(scan_en),
    .gated_clk(in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_opcode <= cfg_in_data[255:252];
    in_tag <= cfg_in_data[251:236];
    in_cluster <= cfg_in_data[235:234];
    in_bank <= cfg_in_data[233:231];
    in_insert <= cfg_in_data[230];
    in_supersede <= cfg_in_data[229];
    in_old_index <= cfg_in_data[228:221];
    in_entry <= cfg_in_data[127:0];
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [CFG_W-1:0] unused_reserved;   // bits 220:128 carry nothing
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_reserved = cfg_in_data;

  // POINTERS AND COUNTS
  logic [ADDRESS_W-1:0] write_address;
  logic [3:0][ADDRESS_W-1:0] read_address;             // one copy for each memory
  logic [3:0][ADDRESS_W-1:0] read_address_next;
  logic [COUNT_W-1:0] pending;         // written and not yet in the window
  logic [COUNT_W-1:0] held;            // in the memories and the window
  logic [COUNT_W:0] held_bound;
  logic output_valid;

  // The memory output is the next packet for the window. When the window takes
  // it, the following address is read at the same edge, so the window refills
  // without a bubble. Each memory has its own copy of the read address,
  // because take arrives late and the address pins are a heavy load.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      read_address_next[slice] = take ? read_address[slice] + ADDRESS_W'(1) : read_address[slice];
    end
  end

  // The counts are formed for both values of the late take and leave.
  logic [COUNT_W-1:0] pending_kept;
  logic [COUNT_W-1:0] pending_taken;
  logic [COUNT_W-1:0] held_kept;
  logic [COUNT_W-1:0] held_left;

  assign pending_kept = pending + COUNT_W'(in_valid);
  assign pending_taken = pending - COUNT_W'(1) + COUNT_W'(in_valid);
  assign held_kept = held + COUNT_W'(in_valid);
  assign held_left = held - COUNT_W'(1) + COUNT_W'(in_valid);

  // A beat accepted at the coming edge is assumed whenever ready is high, so
  // ready never depends on the late valid pin.
  assign held_bound = (COUNT_W+1)'(held) + (COUNT_W+1)'(in_valid) + (COUNT_W+1)'(in_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= '0;
      read_address <= '0;
      pending <= '0;
      held <= '0;
      output_valid <= 1'b0;
    end else begin
      write_address <= write_address + ADDRESS_W'(in_valid);
      read_address <= read_address_next;
      pending <= take ? pending_taken : pending_kept;
      held <= leave ? held_left : held_kept;
      output_valid <= take ? pending > COUNT_W'(1) : pending != '0;
    end
  end

  // Ready falls with the raw pin so that no beat is taken while the pin is low.
  logic ready_next;

  assign ready_next = rst_n_pin & accept_enable & (held_bound < (COUNT_W+1)'(DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_in_ready <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      cfg_in_ready <= ready_next;
      in_ready <= ready_next;
    end
  end

  // MEMORIES
  // Slices 0 and 1 hold the entry, slice 2 the tag and slice 3 the fields
  // that the window schedules on.
  logic [3:0][63:0] write_data;
  logic [3:0][63:0] read_data;
  logic read_enable;

  assign write_data[0] = in_entry[63:0];
  assign write_data[1] = in_entry[127:64];
  assign write_data[2] = {48'd0, in_tag};
  assign write_data[3] = {45'd0, in_opcode, in_cluster, in_bank, in_insert, in_supersede, in_old_index};
  assign read_enable = pending != '0;

  for (genvar slice = 0; slice < 4; slice++) begin : memory
    sram_staging ram (
      .clk(clk),
      .read_enable(read_enable),
      .read_address(read_address_next[slice]),
      .read_data(read_data[slice]),
      .write_enable(in_valid),
      .write_address(write_address),
      .write_data(write_data[slice])
    );
  end

  // PACKET AT THE OUTPUT
  assign packet_valid = output_valid;
  assign packet_entry = {read_data[1], read_data[0]};
  assign packet_tag = read_data[2][15:0];
  assign {packet_opcode, packet_cluster, packet_bank, packet_insert, packet_supersede, packet_old_index} = read_data[3][18:0];

  /* verilator lint_off UNUSEDSIGNAL */
  logic [92:0] unused_read;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_read = {read_data[2][63:16], read_data[3][63:19]};

endmodule
