// Shared table-memory pool: four cluster partitions, the update engine and the spine.

// CELL NAMES
// The eight-bank derivative (BANKS_8) names its cells apart, so that its views never carry
// a release cell's name.
`ifdef BANKS_8
`define CLUSTER_CELL cluster_b8
module pool_b8
`else
`define CLUSTER_CELL cluster
module pool
`endif
  import pool_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // LOOKUP PORTS
  input  logic [REQ_W-1:0] proc0_req,
  input  logic [REQ_W-1:0] proc1_req,
  input  logic [REQ_W-1:0] proc2_req,
  input  logic [REQ_W-1:0] proc3_req,
  input  logic [REQ_W-1:0] proc4_req,
  input  logic [REQ_W-1:0] proc5_req,
  input  logic [REQ_W-1:0] proc6_req,
  input  logic [REQ_W-1:0] proc7_req,
  output logic [RSP_W-1:0] proc0_rsp,
  output logic [RSP_W-1:0] proc1_rsp,
  output logic [RSP_W-1:0] proc2_rsp,
  output logic [RSP_W-1:0] proc3_rsp,
  output logic [RSP_W-1:0] proc4_rsp,
  output logic [RSP_W-1:0] proc5_rsp,
  output logic [RSP_W-1:0] proc6_rsp,
  output logic [RSP_W-1:0] proc7_rsp,

  // HEADER BUS
  input  logic [HDR_W-1:0] hdr_in,
  output logic [HDR_W-1:0] hdr_out,

  // CONFIGURATION
  input  logic cfg_in_valid,
  input  logic [CFG_W-1:0] cfg_in_data,
  output logic cfg_in_ready,
  output logic cfg_cpl_valid,
  output logic [CPL_W-1:0] cfg_cpl_data,
  input  logic cfg_cpl_ready,

  // EPOCHS
  input  logic epoch_start_valid,
  input  logic [EPOCH_W-1:0] epoch_start_id,
  input  logic epoch_end_valid,
  input  logic [EPOCH_W-1:0] epoch_end_id,
  output logic [EPOCH_W-1:0] epoch_cur,

  // SCAN
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHAINS-1:0] scan_in,         // top chains are stitched after placement
  // verilator lint_on UNUSEDSIGNAL
  output logic [CHAINS-1:0] scan_out
);

  localparam int HALF_PORTS = PORTS / 2;

  // RESET
  logic rst_q;
  logic [CLUSTERS-1:0] cluster_rst_n;

  reset_distribution u_reset (
    .clk           (clk),
    .rst_n_pin     (rst_n),
    .rst_q         (rst_q),
    .cluster_rst_n (cluster_rst_n)
  );

  // PORT INPUT REGISTERS
  logic [PORTS*REQ_W-1:0] request;

  lookup_input #(
    .COUNT (HALF_PORTS)
  ) u_input_north (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .req       ({proc3_req, proc2_req, proc1_req, proc0_req}),
    .request   (request[0 +: HALF_PORTS*REQ_W])
  );

  lookup_input #(
    .COUNT (HALF_PORTS)
  ) u_input_south (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .req       ({proc7_req, proc6_req, proc5_req, proc4_req}),
    .request   (request[HALF_PORTS*REQ_W +: HALF_PORTS*REQ_W])
  );

  // DISTRIBUTION
  logic [1:0][EPOCH_W-1:0] lookup_epoch;
  logic [PLANE_W-1:0] plane_cur;
  logic [PLANE_W-1:0] plane_drain;
  logic drain_live;
  logic [2*PORTS-1:0] north_req_valid;
  logic [PORTS*3-1:0] north_req_bank;
  logic [PORTS*INDEX_W-1:0] north_req_index;
  logic [PORTS*PLANE_W-1:0] north_req_plane;
  logic [PORTS-1:0] north_req_live;
  logic [2*PORTS-1:0] south_req_valid;
  logic [PORTS*3-1:0] south_req_bank;
  logic [PORTS*INDEX_W-1:0] south_req_index;
  logic [PORTS*PLANE_W-1:0] south_req_plane;
  logic [PORTS-1:0] south_req_live;
  logic [CLUSTERS*BANKS-1:0] lookup_busy;

  lookup_distribution #(
    .FIRST_CLUSTER (0)
  ) u_distribution_north (
    .clk         (clk),
    .rst_n       (rst_q),
    .request     (request),
    .epoch_cur   (lookup_epoch[0]),
    .plane_cur   (plane_cur),
    .plane_drain (plane_drain),
    .drain_live  (drain_live),
    .req_valid   (north_req_valid),
    .req_bank    (north_req_bank),
    .req_index   (north_req_index),
    .req_plane   (north_req_plane),
    .req_live    (north_req_live),
    .busy        (lookup_busy[0 +: 2*BANKS])
  );

  lookup_distribution #(
    .FIRST_CLUSTER (2)
  ) u_distribution_south (
    .clk         (clk),
    .rst_n       (rst_q),
    .request     (request),
    .epoch_cur   (lookup_epoch[1]),
    .plane_cur   (plane_cur),
    .plane_drain (plane_drain),
    .drain_live  (drain_live),
    .req_valid   (south_req_valid),
    .req_bank    (south_req_bank),
    .req_index   (south_req_index),
    .req_plane   (south_req_plane),
    .req_live    (south_req_live),
    .busy        (lookup_busy[2*BANKS +: 2*BANKS])
  );

  // UPDATE ENGINE
  logic [CLUSTERS-1:0] wr_valid;
  logic wr_copy;
  logic [2:0] wr_bank;
  logic wr_set;
  logic [INDEX_W-1:0] wr_slot;
  logic wr_clear;
  logic [INDEX_W-1:0] wr_clear_slot;
  logic [PLANE_W-1:0] wr_plane;
  logic [PLANE_W-1:0] wr_src_plane;
  logic [ENTRY_W-1:0] wr_data;
  logic [CLUSTERS-1:0] ret_valid;
  logic [2:0] ret_bank;
  logic [2:0] ret_word;
  logic [PLANE_W-1:0] ret_plane_cur;
  logic [PLANE_W-1:0] ret_plane_next;
  logic [CLUSTERS-1:0] ret_free_valid;
  logic [CLUSTERS*32-1:0] ret_free;

  update_engine u_engine (
    .clk               (clk),
    .rst_n             (rst_q),
    .rst_n_pin         (rst_n),
    .scan_en           (scan_en),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_data       (cfg_in_data),
    .cfg_in_ready      (cfg_in_ready),
    .cfg_cpl_valid     (cfg_cpl_valid),
    .cfg_cpl_data      (cfg_cpl_data),
    .cfg_cpl_ready     (cfg_cpl_ready),
    .epoch_start_valid (epoch_start_valid),
    .epoch_start_id    (epoch_start_id),
    .epoch_end_valid   (epoch_end_valid),
    .epoch_end_id      (epoch_end_id),
    .epoch_cur         (epoch_cur),
    .lookup_epoch      (lookup_epoch),
    .plane_cur         (plane_cur),
    .plane_drain       (plane_drain),
    .drain_live        (drain_live),
    .lookup_busy       (lookup_busy),
    .wr_valid          (wr_valid),
    .wr_copy           (wr_copy),
    .wr_bank           (wr_bank),
    .wr_set            (wr_set),
    .wr_slot           (wr_slot),
    .wr_clear          (wr_clear),
    .wr_clear_slot     (wr_clear_slot),
    .wr_plane          (wr_plane),
    .wr_src_plane      (wr_src_plane),
    .wr_data           (wr_data),
    .ret_valid         (ret_valid),
    .ret_bank          (ret_bank),
    .ret_word          (ret_word),
    .ret_plane_cur     (ret_plane_cur),
    .ret_plane_next    (ret_plane_next),
    .ret_free_valid    (ret_free_valid),
    .ret_free          (ret_free)
  );

  // CLUSTERS
  logic [PORTS-1:0] cluster_rsp_valid [CLUSTERS];
  logic [PORTS-1:0] cluster_rsp_hit [CLUSTERS];
  logic [PORTS*ENTRY_W-1:0] cluster_rsp_entry [CLUSTERS];
  // verilator lint_off UNUSEDSIGNAL
  logic [CLUSTER_CHAINS-1:0] cluster_scan_out [CLUSTERS];  // stitched after placement
  // verilator lint_on UNUSEDSIGNAL

  // NW
  `CLUSTER_CELL u_cluster0 (
    .clk            (clk),
    .rst_n          (cluster_rst_n[0]),
    .req_valid      (north_req_valid[0*PORTS +: PORTS]),
    .req_bank       (north_req_bank),
    .req_index      (north_req_index),
    .req_plane      (north_req_plane),
    .req_live       (north_req_live),
    .rsp_valid      (cluster_rsp_valid[0]),
    .rsp_hit        (cluster_rsp_hit[0]),
    .rsp_entry      (cluster_rsp_entry[0]),
    .wr_valid       (wr_valid[0]),
    .wr_copy        (wr_copy),
    .wr_bank        (wr_bank),
    .wr_set         (wr_set),
    .wr_slot        (wr_slot),
    .wr_clear       (wr_clear),
    .wr_clear_slot  (wr_clear_slot),
    .wr_plane       (wr_plane),
    .wr_src_plane   (wr_src_plane),
    .wr_data        (wr_data),
    .ret_valid      (ret_valid[0]),
    .ret_bank       (ret_bank),
    .ret_word       (ret_word),
    .ret_plane_cur  (ret_plane_cur),
    .ret_plane_next (ret_plane_next),
    .ret_free_valid (ret_free_valid[0]),
    .ret_free       (ret_free[0*32 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out       (cluster_scan_out[0])
  );

  // NE
  `CLUSTER_CELL u_cluster1 (
    .clk            (clk),
    .rst_n          (cluster_rst_n[1]),
    .req_valid      (north_req_valid[1*PORTS +: PORTS]),
    .req_bank       (north_req_bank),
    .req_index      (north_req_index),
    .req_plane      (north_req_plane),
    .req_live       (north_req_live),
    .rsp_valid      (cluster_rsp_valid[1]),
    .rsp_hit        (cluster_rsp_hit[1]),
    .rsp_entry      (cluster_rsp_entry[1]),
    .wr_valid       (wr_valid[1]),
    .wr_copy        (wr_copy),
    .wr_bank        (wr_bank),
    .wr_set         (wr_set),
    .wr_slot        (wr_slot),
    .wr_clear       (wr_clear),
    .wr_clear_slot  (wr_clear_slot),
    .wr_plane       (wr_plane),
    .wr_src_plane   (wr_src_plane),
    .wr_data        (wr_data),
    .ret_valid      (ret_valid[1]),
    .ret_bank       (ret_bank),
    .ret_word       (ret_word),
    .ret_plane_cur  (ret_plane_cur),
    .ret_plane_next (ret_plane_next),
    .ret_free_valid (ret_free_valid[1]),
    .ret_free       (ret_free[1*32 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out       (cluster_scan_out[1])
  );

  // SW
  `CLUSTER_CELL u_cluster2 (
    .clk            (clk),
    .rst_n          (cluster_rst_n[2]),
    .req_valid      (south_req_valid[0*PORTS +: PORTS]),
    .req_bank       (south_req_bank),
    .req_index      (south_req_index),
    .req_plane      (south_req_plane),
    .req_live       (south_req_live),
    .rsp_valid      (cluster_rsp_valid[2]),
    .rsp_hit        (cluster_rsp_hit[2]),
    .rsp_entry      (cluster_rsp_entry[2]),
    .wr_valid       (wr_valid[2]),
    .wr_copy        (wr_copy),
    .wr_bank        (wr_bank),
    .wr_set         (wr_set),
    .wr_slot        (wr_slot),
    .wr_clear       (wr_clear),
    .wr_clear_slot  (wr_clear_slot),
    .wr_plane       (wr_plane),
    .wr_src_plane   (wr_src_plane),
    .wr_data        (wr_data),
    .ret_valid      (ret_valid[2]),
    .ret_bank       (ret_bank),
    .ret_word       (ret_word),
    .ret_plane_cur  (ret_plane_cur),
    .ret_plane_next (ret_plane_next),
    .ret_free_valid (ret_free_valid[2]),
    .ret_free       (ret_free[2*32 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out       (cluster_scan_out[2])
  );

  // SE
  `CLUSTER_CELL u_cluster3 (
    .clk            (clk),
    .rst_n          (cluster_rst_n[3]),
    .req_valid      (south_req_valid[1*PORTS +: PORTS]),
    .req_bank       (south_req_bank),
    .req_index      (south_req_index),
    .req_plane      (south_req_plane),
    .req_live       (south_req_live),
    .rsp_valid      (cluster_rsp_valid[3]),
    .rsp_hit        (cluster_rsp_hit[3]),
    .rsp_entry      (cluster_rsp_entry[3]),
    .wr_valid       (wr_valid[3]),
    .wr_copy        (wr_copy),
    .wr_bank        (wr_bank),
    .wr_set         (wr_set),
    .wr_slot        (wr_slot),
    .wr_clear       (wr_clear),
    .wr_clear_slot  (wr_clear_slot),
    .wr_plane       (wr_plane),
    .wr_src_plane   (wr_src_plane),
    .wr_data        (wr_data),
    .ret_valid      (ret_valid[3]),
    .ret_bank       (ret_bank),
    .ret_word       (ret_word),
    .ret_plane_cur  (ret_plane_cur),
    .ret_plane_next (ret_plane_next),
    .ret_free_valid (ret_free_valid[3]),
    .ret_free       (ret_free[3*32 +: 32]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*CLUSTER_CHAINS +: CLUSTER_CHAINS]),
    .scan_out       (cluster_scan_out[3])
  );

  // HALF MERGE
  logic [PORTS*RSP_W-1:0] north_response;
  logic [PORTS*RSP_W-1:0] south_response;

  response_merge u_merge_north (
    .clk          (clk),
    .rst_n        (rst_q),
    .first_valid  (cluster_rsp_valid[0]),
    .first_hit    (cluster_rsp_hit[0]),
    .first_entry  (cluster_rsp_entry[0]),
    .second_valid (cluster_rsp_valid[1]),
    .second_hit   (cluster_rsp_hit[1]),
    .second_entry (cluster_rsp_entry[1]),
    .response     (north_response)
  );

  response_merge u_merge_south (
    .clk          (clk),
    .rst_n        (rst_q),
    .first_valid  (cluster_rsp_valid[2]),
    .first_hit    (cluster_rsp_hit[2]),
    .first_entry  (cluster_rsp_entry[2]),
    .second_valid (cluster_rsp_valid[3]),
    .second_hit   (cluster_rsp_hit[3]),
    .second_entry (cluster_rsp_entry[3]),
    .response     (south_response)
  );

  // PORT OUTPUT REGISTERS
  response_output #(
    .COUNT (HALF_PORTS)
  ) u_output_north (
    .clk   (clk),
    .rst_n (rst_q),
    .north (north_response[0 +: HALF_PORTS*RSP_W]),
    .south (south_response[0 +: HALF_PORTS*RSP_W]),
    .rsp   ({proc3_rsp, proc2_rsp, proc1_rsp, proc0_rsp})
  );

  response_output #(
    .COUNT (HALF_PORTS)
  ) u_output_south (
    .clk   (clk),
    .rst_n (rst_q),
    .north (north_response[HALF_PORTS*RSP_W +: HALF_PORTS*RSP_W]),
    .south (south_response[HALF_PORTS*RSP_W +: HALF_PORTS*RSP_W]),
    .rsp   ({proc7_rsp, proc6_rsp, proc5_rsp, proc4_rsp})
  );

  // HEADER BUS
  header_pipeline u_header (
    .clk     (clk),
    .hdr_in  (hdr_in),
    .hdr_out (hdr_out)
  );

  assign scan_out = '0;

endmodule
