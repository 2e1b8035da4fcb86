// Picks the oldest window packet that can go this cycle and registers the write operation.
module write_scheduler
  import pool_pkg::*;
#(
  localparam int SLOTS = 4,
  localparam int BANK_COUNT = CLUSTERS * BANKS,
  localparam int RECORD_W = 41
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // WINDOW
  input  logic [SLOTS-1:0] slot_valid,
  input  logic [SLOTS-1:0][3:0] slot_opcode,
  input  logic [SLOTS-1:0][15:0] slot_tag,
  input  logic [SLOTS-1:0][1:0] slot_cluster,
  input  logic [SLOTS-1:0][2:0] slot_bank,
  input  logic [SLOTS-1:0] slot_insert,
  input  logic [SLOTS-1:0] slot_supersede,
  input  logic [SLOTS-1:0][INDEX_W-1:0] slot_old_index,
  input  logic [SLOTS-1:0][ENTRY_W-1:0] slot_entry,
  input  logic [SLOTS-1:0][BANK_COUNT-1:0] slot_select,
  input  logic [SLOTS-1:0][BANK_COUNT-1:0] slot_select_copy,
  input  logic [SLOTS-1:0][SLOTS-1:0] slot_older,
  output logic [SLOTS-1:0] vacate,
  output logic leaving,                               // a slot is vacated in this cycle

  // BANK STATE
  input  logic [BANK_COUNT-1:0] lookup_busy,
  input  logic [BANK_COUNT-1:0] bank_ready,           // a prepared free slot
  input  logic [BANK_COUNT-1:0] bank_none,            // no free slot anywhere
  input  logic [BANK_COUNT-1:0][INDEX_W-1:0] bank_slot,
  output logic [BANK_COUNT-1:0] allocate,             // the bank allocates in this cycle
  output logic allocating_any,
  output logic [BANK_COUNT-1:0] wanted,               // an insert waits in the window

  // EPOCHS
  input  logic commit_allowed,
  input  logic [EPOCH_W-1:0] current_epoch,
  input  logic [PLANE_W-1:0] plane_next,
  input  logic [PLANE_W-1:0] plane_drain,
  output logic commit,                                // the commit taken at the last edge

  // COMPLETIONS
  input  logic completion_room,
  output logic completion_valid,
  output logic [RECORD_W-1:0] completion_record,

  // WRITE OPERATION (edge 3)
  output logic [CLUSTERS-1:0] wr_valid,
  output logic wr_copy,
  output logic [2:0] wr_bank,
  output logic wr_set,
  output logic [INDEX_W-1:0] wr_slot,
  output logic wr_clear,
  output logic [INDEX_W-1:0] wr_clear_slot,
  output logic [PLANE_W-1:0] wr_plane,
  output logic [PLANE_W-1:0] wr_src_plane,
  output logic [ENTRY_W-1:0] wr_data
);

  localparam logic [3:0] OPCODE_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_COMMIT = 4'd2;
  localparam logic [3:0] STATUS_DONE = 4'd0;
  localparam logic [3:0] STATUS_NO_SLOT = 4'd1;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd2;
  localparam logic [3:0] STATUS_BAD_BANK = 4'd3;

  // PACKET DECODE
  logic [SLOTS-1:0] is_write;
  logic [SLOTS-1:0] is_commit;
  logic [SLOTS-1:0] bad_opcode;
  logic [SLOTS-1:0] bad_bank;
  logic [SLOTS-1:0] write_ok;
  logic [SLOTS-1:0] changes;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      is_write[slot] = slot_opcode[slot] == OPCODE_WRITE;
      is_commit[slot] = slot_opcode[slot] == OPCODE_COMMIT;
      bad_opcode[slot] = !is_write[slot] && !is_commit[slot];
      bad_bank[slot] = is_write[slot] && 4'(slot_bank[slot]) >= 4'(BANKS);
      write_ok[slot] = is_write[slot] && !bad_bank[slot];
      changes[slot] = write_ok[slot] && (slot_insert[slot] || slot_supersede[slot]);
    end
  end

  // WAITING INSERTS
  always_comb begin
    wanted = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      wanted |= slot_select_copy[slot] & {BANK_COUNT{slot_valid[slot] && slot_insert[slot]}};
    end
  end

  // BANK STATE OF EACH SLOT
  // Every bank flag is a register, so only the busy vector arrives late here.
  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] none;
  logic [SLOTS-1:0][INDEX_W-1:0] offered;
  logic [SLOTS-1:0] same_slot;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      busy[slot] = |(slot_select[slot] & lookup_busy);
      ready[slot] = |(slot_select[slot] & bank_ready);
      none[slot] = |(slot_select[slot] & bank_none);
      offered[slot] = '0;
      for (int index = 0; index < BANK_COUNT; index++) begin
        offered[slot] |= bank_slot[index] & {INDEX_W{slot_select_copy[slot][index]}};
      end
    end
  end

  // The cluster leaves a slot clear when one operation sets and clears it, so
  // a supersede of the very slot that is allocated is dropped. That slot was
  // free, so the supersede had nothing to remove.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      same_slot[slot] = slot_insert[slot] && slot_old_index[slot] == offered[slot];
    end
  end

  // WRITES IN FLIGHT
  // A commit waits until no write is left between the operation register and
  // the planes.
  logic write_issued;
  logic write_landing;
  logic write_in_flight;

  assign write_issued = wr_valid != '0 && !wr_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_landing <= 1'b0;
    end else begin
      write_landing <= write_issued;
    end
  end

  assign write_in_flight = write_issued || write_landing;

  // ELIGIBILITY
  // A write waits for an idle bank, and an insert also for a prepared slot.
  // Packets that change nothing complete without waiting. A commit goes only
  // as the oldest packet, and every packet behind a commit waits for it. In
  // the cycle after a commit is taken the port carries its plane copy, so
  // nothing is picked.
  logic [SLOTS-1:0] no_slot;
  logic [SLOTS-1:0] place;
  logic [SLOTS-1:0] placing;
  logic [SLOTS-1:0] allocating;
  logic [SLOTS-1:0] finish;
  logic [SLOTS-1:0] has_older;
  logic [SLOTS-1:0] behind_commit;
  logic [SLOTS-1:0] commit_now;
  logic [SLOTS-1:0] eligible;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      no_slot[slot] = write_ok[slot] && slot_insert[slot] && none[slot];
      placing[slot] = changes[slot] && !no_slot[slot];
      allocating[slot] = placing[slot] && slot_insert[slot];
      place[slot] = placing[slot] && !busy[slot] && (!slot_insert[slot] || ready[slot]);
      finish[slot] = bad_opcode[slot] || bad_bank[slot] || no_slot[slot] || (write_ok[slot] && !slot_insert[slot] && !slot_supersede[slot]);
      has_older[slot] = 1'b0;
      behind_commit[slot] = 1'b0;
      for (int other = 0; other < SLOTS; other++) begin
        has_older[slot] |= slot_valid[other] && slot_older[other][slot];
        behind_commit[slot] |= slot_valid[other] && is_commit[other] && slot_older[other][slot];
      end
      commit_now[slot] = is_commit[slot] && !has_older[slot] && commit_allowed && !write_in_flight;
      eligible[slot] = slot_valid[slot] && completion_room && !commit && !behind_commit[slot] && (place[slot] || finish[slot] || commit_now[slot]);
    end
  end

  // OLDEST ELIGIBLE
  logic [SLOTS-1:0] pick;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      pick[slot] = eligible[slot];
      for (int other = 0; other < SLOTS; other++) begin
        if (eligible[other] && slot_older[other][slot]) begin
          pick[slot] = 1'b0;
        end
      end
    end
  end

  assign vacate = pick;
  assign leaving = eligible != '0;

  // SELECTED PACKET
  // The pick drives three groups of fields, each through a select of its
  // own: the write operation for a placed write, the slot for an allocation,
  // and the completion record for any packet. This splits the load of the
  // pick, which is the latest signal here.
  logic [SLOTS-1:0] place_pick;
  logic [SLOTS-1:0] allocate_pick;
  logic placed;
  logic committing;
  logic op_supersede;
  logic op_same;
  logic [CLUSTERS-1:0] op_cluster;
  logic [2:0] op_bank;
  logic [INDEX_W-1:0] op_old_index;
  logic [ENTRY_W-1:0] op_entry;
  logic [INDEX_W-1:0] picked_slot;
  logic [1:0] picked_cluster;
  logic [2:0] picked_bank;

  assign place_pick = pick & placing;
  assign allocate_pick = pick & allocating;

  always_comb begin
    placed = 1'b0;
    committing = 1'b0;
    op_supersede = 1'b0;
    op_same = 1'b0;
    op_cluster = '0;
    op_bank = '0;
    op_old_index = '0;
    op_entry = '0;
    picked_slot = '0;
    picked_cluster = '0;
    picked_bank = '0;
    allocate = '0;
    allocating_any = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      placed |= place_pick[slot];
      committing |= pick[slot] && is_commit[slot];
      op_supersede |= place_pick[slot] && slot_supersede[slot];
      op_same |= place_pick[slot] && same_slot[slot];
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        op_cluster[cluster] |= place_pick[slot] && slot_cluster[slot] == 2'(cluster);
      end
      op_bank |= slot_bank[slot] & {3{place_pick[slot]}};
      op_old_index |= slot_old_index[slot] & {INDEX_W{place_pick[slot]}};
      op_entry |= slot_entry[slot] & {ENTRY_W{place_pick[slot]}};
      picked_slot |= offered[slot] & {INDEX_W{allocate_pick[slot]}};
      allocate |= slot_select_copy[slot] & {BANK_COUNT{allocate_pick[slot]}};
      allocating_any |= allocate_pick[slot];
      picked_cluster |= slot_cluster[slot] & {2{pick[slot]}};
      picked_bank |= slot_bank[slot] & {3{pick[slot]}};
    end
  end

  // COMMIT
  // The commit takes effect one edge after it is picked, with its completion
  // and plane copy, so that epoch_cur changes in the cycle in which the
  // completion can first be offered.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= 1'b0;
    end else begin
      commit <= committing;
    end
  end

  // WRITE OPERATION REGISTER
  logic [CLUSTERS-1:0] cluster_select;

  assign cluster_select = op_cluster | {CLUSTERS{commit}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= '0;
      wr_copy <= 1'b0;
      wr_bank <= '0;
      wr_set <= 1'b0;
      wr_slot <= '0;
      wr_clear <= 1'b0;
      wr_clear_slot <= '0;
      wr_plane <= '0;
      wr_src_plane <= '0;
    end else begin
      wr_valid <= cluster_select;
      if (placed || commit) begin
        wr_copy <= commit;
        wr_bank <= op_bank;
        wr_set <= allocating_any;
        wr_slot <= picked_slot;
        wr_clear <= op_supersede && !op_same;
        wr_clear_slot <= op_old_index;
        wr_plane <= commit ? plane_drain : plane_next;
        wr_src_plane <= plane_next;
      end
    end
  end

  // The entry register loads only with a write, so it has a clock gate of its own.
  logic data_clk;

  clock_gate data_gate (
    .clk(clk),
    .enable(placed),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    wr_data <= op_entry;
  end

  // COMPLETION RECORD
  // {status, opcode, tag, cluster, bank, inserted, slot, epoch}, pushed into
  // the completion buffer one edge later.
  logic [SLOTS-1:0][3:0] status;
  logic [RECORD_W-1:0] record;
  logic [EPOCH_W-1:0] epoch_next;
  logic [3:0] picked_status;
  logic [3:0] picked_opcode;
  logic [15:0] picked_tag;
  logic picked_is_write;

  assign epoch_next = current_epoch + EPOCH_W'(1);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (bad_opcode[slot]) begin
        status[slot] = STATUS_BAD_OPCODE;
      end else if (bad_bank[slot]) begin
        status[slot] = STATUS_BAD_BANK;
      end else if (no_slot[slot]) begin
        status[slot] = STATUS_NO_SLOT;
      end else begin
        status[slot] = STATUS_DONE;
      end
    end
  end

  always_comb begin
    picked_status = '0;
    picked_opcode = '0;
    picked_tag = '0;
    picked_is_write = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      picked_status |= status[slot] & {4{pick[slot]}};
      picked_opcode |= slot_opcode[slot] & {4{pick[slot]}};
      picked_tag |= slot_tag[slot] & {16{pick[slot]}};
      picked_is_write |= pick[slot] && is_write[slot];
    end
  end

  assign record = {
    picked_status,
    picked_opcode,
    picked_tag,
    picked_is_write ? picked_cluster : 2'd0,
    picked_is_write ? picked_bank : 3'd0,
    allocating_any,
    picked_slot,
    (picked_is_write || committing) ? epoch_next : 3'd0
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= pick != '0;
    end
  end

  always_ff @(posedge clk) begin
    completion_record <= record;
  end

endmodule
