// Update and epoch engine: staging, write scheduling, slot allocation, epochs and retire.
module update_engine
  import pool_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,
  input  logic scan_en,

  // CONFIGURATION AND COMPLETIONS
  input  logic cfg_in_valid,
  input  logic [CFG_W-1:0] cfg_in_data,
  output logic cfg_in_ready,
  output logic cfg_cpl_valid,
  output logic [CPL_W-1:0] cfg_cpl_data,
  input  logic cfg_cpl_ready,

  // EPOCH STROBES
  input  logic epoch_start_valid,
  input  logic [EPOCH_W-1:0] epoch_start_id,
  input  logic epoch_end_valid,
  input  logic [EPOCH_W-1:0] epoch_end_id,
  output logic [EPOCH_W-1:0] epoch_cur,

  // EPOCH RESOLUTION
  output logic [1:0][EPOCH_W-1:0] lookup_epoch,   // epoch_cur for the north and south halves
  output logic [PLANE_W-1:0] plane_cur,
  output logic [PLANE_W-1:0] plane_drain,
  output logic drain_live,

  // BUSY VECTOR (edge 2)
  input  logic [CLUSTERS*BANKS-1:0] lookup_busy,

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
  output logic [ENTRY_W-1:0] wr_data,

  // RETIRE READS
  output logic [CLUSTERS-1:0] ret_valid,
  output logic [2:0] ret_bank,
  output logic [2:0] ret_word,
  output logic [PLANE_W-1:0] ret_plane_cur,
  output logic [PLANE_W-1:0] ret_plane_next,
  input  logic [CLUSTERS-1:0] ret_free_valid,
  input  logic [CLUSTERS*32-1:0] ret_free
);

  localparam int SLOTS = 4;
  localparam int BANK_COUNT = CLUSTERS * BANKS;
  localparam int RECORD_W = 41;

  // STAGING BUFFER
  logic init_done;
  logic take;
  logic leave;
  logic packet_valid;
  logic [3:0] packet_opcode;
  logic [15:0] packet_tag;
  logic [1:0] packet_cluster;
  logic [2:0] packet_bank;
  logic packet_insert;
  logic packet_supersede;
  logic [INDEX_W-1:0] packet_old_index;
  logic [ENTRY_W-1:0] packet_entry;

  staging_buffer u_staging (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_n_pin        (rst_n_pin),
    .scan_en          (scan_en),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_data      (cfg_in_data),
    .cfg_in_ready     (cfg_in_ready),
    .accept_enable    (init_done),
    .take             (take),
    .leave            (leave),
    .packet_valid     (packet_valid),
    .packet_opcode    (packet_opcode),
    .packet_tag       (packet_tag),
    .packet_cluster   (packet_cluster),
    .packet_bank      (packet_bank),
    .packet_insert    (packet_insert),
    .packet_supersede (packet_supersede),
    .packet_old_index (packet_old_index),
    .packet_entry     (packet_entry)
  );

  // WINDOW
  logic [SLOTS-1:0] vacate;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0][3:0] slot_opcode;
  logic [SLOTS-1:0][15:0] slot_tag;
  logic [SLOTS-1:0][1:0] slot_cluster;
  logic [SLOTS-1:0][2:0] slot_bank;
  logic [SLOTS-1:0] slot_insert;
  logic [SLOTS-1:0] slot_supersede;
  logic [SLOTS-1:0][INDEX_W-1:0] slot_old_index;
  logic [SLOTS-1:0][ENTRY_W-1:0] slot_entry;
  logic [SLOTS-1:0][BANK_COUNT-1:0] slot_select;
  logic [SLOTS-1:0][BANK_COUNT-1:0] slot_select_copy;
  logic [SLOTS-1:0][SLOTS-1:0] slot_older;

  write_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .packet_valid     (packet_valid),
    .packet_opcode    (packet_opcode),
    .packet_tag       (packet_tag),
    .packet_cluster   (packet_cluster),
    .packet_bank      (packet_bank),
    .packet_insert    (packet_insert),
    .packet_supersede (packet_supersede),
    .packet_old_index (packet_old_index),
    .packet_entry     (packet_entry),
    .take             (take),
    .vacate           (vacate),
    .leaving          (leave),
    .slot_valid       (slot_valid),
    .slot_opcode      (slot_opcode),
    .slot_tag         (slot_tag),
    .slot_cluster     (slot_cluster),
    .slot_bank        (slot_bank),
    .slot_insert      (slot_insert),
    .slot_supersede   (slot_supersede),
    .slot_old_index   (slot_old_index),
    .slot_entry       (slot_entry),
    .slot_select      (slot_select),
    .slot_select_copy (slot_select_copy),
    .slot_older       (slot_older)
  );

  // SCHEDULER
  logic [BANK_COUNT-1:0] bank_ready;
  logic [BANK_COUNT-1:0] bank_none;
  logic [BANK_COUNT-1:0][INDEX_W-1:0] bank_slot;
  logic [BANK_COUNT-1:0] allocate;
  logic allocating;
  logic [BANK_COUNT-1:0] wanted;
  logic commit_allowed;
  logic commit;
  logic [EPOCH_W-1:0] current_epoch;
  logic [PLANE_W-1:0] plane_next;
  logic completion_room;
  logic completion_valid;
  logic [RECORD_W-1:0] completion_record;

  write_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .slot_valid        (slot_valid),
    .slot_opcode       (slot_opcode),
    .slot_tag          (slot_tag),
    .slot_cluster      (slot_cluster),
    .slot_bank         (slot_bank),
    .slot_insert       (slot_insert),
    .slot_supersede    (slot_supersede),
    .slot_old_index    (slot_old_index),
    .slot_entry        (slot_entry),
    .slot_select       (slot_select),
    .slot_select_copy  (slot_select_copy),
    .slot_older        (slot_older),
    .vacate            (vacate),
    .leaving           (leave),
    .lookup_busy       (lookup_busy),
    .bank_ready        (bank_ready),
    .bank_none         (bank_none),
    .bank_slot         (bank_slot),
    .allocate          (allocate),
    .allocating_any    (allocating),
    .wanted            (wanted),
    .commit_allowed    (commit_allowed),
    .current_epoch     (current_epoch),
    .plane_next        (plane_next),
    .plane_drain       (plane_drain),
    .commit            (commit),
    .completion_room   (completion_room),
    .completion_valid  (completion_valid),
    .completion_record (completion_record),
    .wr_valid          (wr_valid),
    .wr_copy           (wr_copy),
    .wr_bank           (wr_bank),
    .wr_set            (wr_set),
    .wr_slot           (wr_slot),
    .wr_clear          (wr_clear),
    .wr_clear_slot     (wr_clear_slot),
    .wr_plane          (wr_plane),
    .wr_src_plane      (wr_src_plane),
    .wr_data           (wr_data)
  );

  // SLOT ALLOCATOR
  logic [BANK_COUNT-1:0] blocked;
  logic [BANK_COUNT-1:0] blocking;
  logic [BANK_COUNT-1:0] refilling;
  logic result_valid;
  logic [BANK_COUNT-1:0] result_select;
  logic [1:0] result_cluster;
  logic [2:0] result_bank;
  logic [2:0] result_word;
  logic [31:0] result_free;
  logic result_any;
  logic [4:0] result_lowest;
  logic result_taken;

  slot_allocator u_allocator (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .init_done      (init_done),
    .allocate       (allocate),
    .allocating     (allocating),
    .wanted         (wanted),
    .bank_ready     (bank_ready),
    .bank_none      (bank_none),
    .bank_slot      (bank_slot),
    .blocked        (blocked),
    .blocking       (blocking),
    .refilling      (refilling),
    .result_valid   (result_valid),
    .result_select  (result_select),
    .result_cluster (result_cluster),
    .result_bank    (result_bank),
    .result_word    (result_word),
    .result_free    (result_free),
    .result_any     (result_any),
    .result_lowest  (result_lowest),
    .result_taken   (result_taken)
  );

  // EPOCHS
  logic drained;
  logic retire_busy;

  epoch_tracker u_epochs (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_n_pin         (rst_n_pin),
    .epoch_start_valid (epoch_start_valid),
    .epoch_start_id    (epoch_start_id),
    .epoch_end_valid   (epoch_end_valid),
    .epoch_end_id      (epoch_end_id),
    .commit            (commit),
    .retire_busy       (retire_busy),
    .commit_allowed    (commit_allowed),
    .drained           (drained),
    .epoch_cur         (epoch_cur),
    .current_epoch     (current_epoch),
    .lookup_epoch      (lookup_epoch),
    .plane_cur         (plane_cur),
    .plane_next        (plane_next),
    .plane_drain       (plane_drain),
    .drain_live        (drain_live)
  );

  // RETIRE
  retire_sequencer u_retire (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (drained),
    .plane_cur      (plane_cur),
    .plane_next     (plane_next),
    .refilling      (refilling),
    .busy           (retire_busy),
    .blocked        (blocked),
    .blocking       (blocking),
    .ret_valid      (ret_valid),
    .ret_bank       (ret_bank),
    .ret_word       (ret_word),
    .ret_plane_cur  (ret_plane_cur),
    .ret_plane_next (ret_plane_next),
    .ret_free_valid (ret_free_valid),
    .ret_free       (ret_free),
    .result_valid   (result_valid),
    .result_cluster (result_cluster),
    .result_bank    (result_bank),
    .result_word    (result_word),
    .result_select  (result_select),
    .result_free    (result_free),
    .result_any     (result_any),
    .result_lowest  (result_lowest),
    .result_taken   (result_taken)
  );

  // COMPLETIONS
  completion_buffer u_completions (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_n_pin     (rst_n_pin),
    .push          (completion_valid),
    .push_record   (completion_record),
    .room          (completion_room),
    .cfg_cpl_valid (cfg_cpl_valid),
    .cfg_cpl_data  (cfg_cpl_data),
    .cfg_cpl_ready (cfg_cpl_ready)
  );

endmodule
