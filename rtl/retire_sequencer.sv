// Walks every bitmap word after a drain, reading its free set from the clusters.
module retire_sequencer
  import pool_pkg::*;
#(
  localparam int BANK_COUNT = CLUSTERS * BANKS,
  localparam int WORD_BITS = 32,
  localparam int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // CONTROL
  input  logic start,
  input  logic [PLANE_W-1:0] plane_cur,
  input  logic [PLANE_W-1:0] plane_next,
  input  logic [BANK_COUNT-1:0] refilling,
  output logic busy,
  output logic [BANK_COUNT-1:0] blocked,
  output logic [BANK_COUNT-1:0] blocking,   // every bank that can be blocked after the coming edge

  // CLUSTER PORTS
  output logic [CLUSTERS-1:0] ret_valid,
  output logic [2:0] ret_bank,
  output logic [2:0] ret_word,
  output logic [PLANE_W-1:0] ret_plane_cur,
  output logic [PLANE_W-1:0] ret_plane_next,
  input  logic [CLUSTERS-1:0] ret_free_valid,
  input  logic [CLUSTERS*WORD_BITS-1:0] ret_free,

  // RESULTS
  output logic result_valid,
  output logic [1:0] result_cluster,
  output logic [2:0] result_bank,
  output logic [2:0] result_word,
  output logic [BANK_COUNT-1:0] result_select,
  output logic [WORD_BITS-1:0] result_free,
  output logic result_any,                  // result_free is not empty
  output logic [4:0] result_lowest,         // lowest slot of result_free
  input  logic result_taken
);

  // READ POSITION
  // Words go in the order {cluster, bank, word}. Results come back in the
  // same order, so the result position trails the read position. Each
  // position also keeps its bank as a one-hot vector.
  logic [1:0] read_cluster;
  logic [2:0] read_bank;
  logic [2:0] read_word;
  logic [BANK_COUNT-1:0] read_select;
  logic read_done;
  logic [2:0] outstanding;             // read and not yet taken
  logic issue;

  // A read waits while a refill of its bank is in flight.
  assign issue = busy && !read_done && outstanding != 3'(DEPTH) && (refilling & read_select) == '0;

  // BLOCKED BANKS
  // The scheduler leaves alone every bank between the result and the read
  // position. The flags are registered, so blocking covers both positions
  // and the banks that they can move on to at the coming edge.
  logic [BANK_COUNT-1:0] read_reach;
  logic [BANK_COUNT-1:0] result_reach;

  always_comb begin
    read_reach = read_select;
    if (read_word == 3'd7) begin
      read_reach |= read_select << 1;
    end
    result_reach = result_select;
    if (result_word == 3'd7) begin
      result_reach |= result_select << 1;
    end
    blocking = '0;
    if (start) begin
      blocking[0] = 1'b1;
    end else if (busy) begin
      if (!read_done) begin
        blocking |= read_reach;
      end
      if (outstanding != '0) begin
        blocking |= result_reach;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked <= '0;
    end else begin
      blocked <= blocking;
    end
  end

  // The position after the result is formed ahead, since result_taken comes
  // late in the cycle.
  logic [1:0] following_cluster;
  logic [2:0] following_bank;
  logic [BANK_COUNT-1:0] following_select;
  logic [2:0] outstanding_kept;
  logic [2:0] outstanding_taken;

  always_comb begin
    following_cluster = result_cluster;
    following_bank = result_bank;
    following_select = result_select;
    if (result_word == 3'd7) begin
      following_select = result_select << 1;
      following_bank = (result_bank == 3'(BANKS - 1)) ? 3'd0 : result_bank + 3'd1;
      if (result_bank == 3'(BANKS - 1)) begin
        following_cluster = result_cluster + 2'd1;
      end
    end
  end

  assign outstanding_kept = outstanding + 3'(issue);
  assign outstanding_taken = outstanding + 3'(issue) - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      read_cluster <= '0;
      read_bank <= '0;
      read_word <= '0;
      read_select <= '0;
      read_done <= 1'b0;
      result_cluster <= '0;
      result_bank <= '0;
      result_word <= '0;
      result_select <= '0;
      outstanding <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        read_done <= 1'b0;
      end else if (busy && read_done && outstanding == '0) begin
        busy <= 1'b0;
      end

      if (start) begin
        read_cluster <= '0;
        read_bank <= '0;
        read_word <= '0;
        read_select <= BANK_COUNT'(1);
      end else if (issue) begin
        read_word <= read_word + 3'd1;
        if (read_word == 3'd7) begin
          read_select <= read_select << 1;
          read_bank <= (read_bank == 3'(BANKS - 1)) ? 3'd0 : read_bank + 3'd1;
          if (read_bank == 3'(BANKS - 1)) begin
            read_cluster <= read_cluster + 2'd1;
            read_done <= read_cluster == 2'(CLUSTERS - 1);
          end
        end
      end

      if (start) begin
        result_cluster <= '0;
        result_bank <= '0;
        result_word <= '0;
        result_select <= BANK_COUNT'(1);
      end else if (result_taken) begin
        result_cluster <= following_cluster;
        result_bank <= following_bank;
        result_word <= result_word + 3'd1;
        result_select <= following_select;
      end

      outstanding <= result_taken ? outstanding_taken : outstanding_kept;
    end
  end

  // READ REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= '0;
      ret_bank <= '0;
      ret_word <= '0;
      ret_plane_cur <= '0;
      ret_plane_next <= '0;
    end else begin
      for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
        ret_valid[cluster] <= issue && read_cluster == 2'(cluster);
      end
      if (issue) begin
        ret_bank <= read_bank;
        ret_word <= read_word;
        ret_plane_cur <= plane_cur;
        ret_plane_next <= plane_next;
      end
    end
  end

  // RESULT QUEUE
  // Every read has a place here before it is issued, so nothing is lost.
  logic arrival;
  logic [WORD_BITS-1:0] arrival_free;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] queued;
  logic [DEPTH-1:0][WORD_BITS-1:0] queue;
  logic [DEPTH-1:0] queue_any;
  logic [DEPTH-1:0][4:0] queue_lowest;

  always_comb begin
    arrival = 1'b0;
    arrival_free = '0;
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      arrival |= ret_free_valid[cluster];
      arrival_free |= ret_free[cluster*WORD_BITS +: WORD_BITS] & {WORD_BITS{ret_free_valid[cluster]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queued <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(arrival);
      read_pointer <= result_taken ? read_pointer + 2'd1 : read_pointer;
      queued <= queued + 3'(arrival) - 3'(result_taken);
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : slot
    logic entry_clk;
    logic [WORD_BITS-1:0] free;

    clock_gate gate (
      .clk(clk),
      .enable(arrival && write_pointer == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      free <= arrival_free;
    end

    assign queue[entry] = free;
    assign queue_any[entry] = free != '0;

    always_comb begin
      queue_lowest[entry] = '0;
      for (int position = WORD_BITS - 1; position >= 0; position--) begin
        if (free[position]) begin
          queue_lowest[entry] = 5'(position);
        end
      end
    end
  end

  assign result_valid = queued != '0;
  assign result_free = queue[read_pointer];
  assign result_any = queue_any[read_pointer];
  assign result_lowest = queue_lowest[read_pointer];

endmodule
