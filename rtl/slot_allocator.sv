// Free-slot allocation from a cached bitmap word per bank, with refills and retire results.
module slot_allocator
  import pool_pkg::*;
#(
  localparam int BANK_COUNT = CLUSTERS * BANKS,
  localparam int WORDS = 8,
  localparam int WORD_BITS = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic init_done,

  // SCHEDULER
  input  logic [BANK_COUNT-1:0] allocate,             // decided in this cycle, at most one bit
  input  logic allocating,                            // allocate is not zero
  input  logic [BANK_COUNT-1:0] wanted,               // an insert waits in the window
  output logic [BANK_COUNT-1:0] bank_ready,
  output logic [BANK_COUNT-1:0] bank_none,
  output logic [BANK_COUNT-1:0][INDEX_W-1:0] bank_slot,

  // RETIRE
  input  logic [BANK_COUNT-1:0] blocked,
  input  logic [BANK_COUNT-1:0] blocking,             // blocked after the coming edge
  output logic [BANK_COUNT-1:0] refilling,
  input  logic result_valid,
  input  logic [BANK_COUNT-1:0] result_select,
  input  logic [1:0] result_cluster,
  input  logic [2:0] result_bank,
  input  logic [2:0] result_word,
  input  logic [WORD_BITS-1:0] result_free,
  input  logic result_any,
  input  logic [4:0] result_lowest,
  output logic result_taken
);

  function automatic logic [4:0] lowest_bit(input logic [WORD_BITS-1:0] bits);
    lowest_bit = '0;
    for (int position = WORD_BITS - 1; position >= 0; position--) begin
      if (bits[position]) begin
        lowest_bit = 5'(position);
      end
    end
  endfunction

  function automatic logic [2:0] lowest_word(input logic [WORDS-1:0] bits);
    lowest_word = '0;
    for (int position = WORDS - 1; position >= 0; position--) begin
      if (bits[position]) begin
        lowest_word = 3'(position);
      end
    end
  endfunction

  // BANK STATE
  // A bank allocates from its cached word in rising slot order. Its next
  // three free slots wait in a short queue (next_bit, second_bit, third_bit),
  // and more marks that the word may hold further ones. An allocation takes
  // next_bit and moves the queue down. The search for a further slot only
  // ever fills the second or third place, so neither it nor the late
  // allocation lies on the path to the slot offered next, and a bank can
  // still allocate in consecutive cycles. A hole in the first place is
  // closed at the next edge, and next_bit then keeps the last slot given.
  logic [BANK_COUNT-1:0][WORD_BITS-1:0] cache;
  logic [BANK_COUNT-1:0][2:0] cache_word;
  logic [BANK_COUNT-1:0][4:0] next_bit;
  logic [BANK_COUNT-1:0] next_valid;
  logic [BANK_COUNT-1:0][4:0] second_bit;
  logic [BANK_COUNT-1:0] second_valid;
  logic [BANK_COUNT-1:0][4:0] third_bit;
  logic [BANK_COUNT-1:0] third_valid;
  logic [BANK_COUNT-1:0] more;
  logic [BANK_COUNT-1:0][4:0] top_bit;                // the slot last put into the queue
  logic [BANK_COUNT-1:0] empty;                       // the cached word is used up
  logic [BANK_COUNT-1:0][WORDS-1:0] summary;          // bitmap words with free slots, not cached
  logic [BANK_COUNT-1:0] summary_any;                 // of the summary one edge earlier
  logic [BANK_COUNT-1:0][2:0] first_word;             // lowest word of the summary one edge earlier
  logic init_finish;
  logic [BANK_COUNT-1:0][7:0] bank_address;           // {cluster, bank} in the bitmap address

  always_comb begin
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_address[cluster*BANKS+bank] = {2'(cluster), 3'(bank), 3'd0};
      end
    end
  end

  // REFILL
  // An empty bank reads the lowest bitmap word that its summary marks. Refill
  // reads own the bitmap port ahead of retire writes.
  logic [BANK_COUNT-1:0] refill_request;
  logic [BANK_COUNT-1:0] refill_select;
  logic refill;
  logic [2:0] refill_word;
  logic [7:0] refill_address;

  assign refill_request = empty & summary_any & ~refilling & ~blocked;

  always_comb begin
    refill_select = '0;
    for (int index = BANK_COUNT - 1; index >= 0; index--) begin
      if (refill_request[index]) begin
        refill_select = '0;
        refill_select[index] = 1'b1;
      end
    end
  end

  always_comb begin
    refill_word = '0;
    refill_address = '0;
    for (int index = 0; index < BANK_COUNT; index++) begin
      refill_word |= first_word[index] & {3{refill_select[index]}};
      refill_address |= bank_address[index] & {8{refill_select[index]}};
    end
  end

  assign refill = refill_request != '0;

  // The word arrives one edge after the read.
  logic landing;
  logic [BANK_COUNT-1:0] landing_select;
  logic [2:0] landing_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing <= 1'b0;
      landing_select <= '0;
      landing_word <= '0;
    end else begin
      landing <= refill;
      landing_select <= refill_select;
      landing_word <= refill_word;
    end
  end

  // FOLLOWING SLOT
  // One bank per cycle finds the free slot above the last one in its queue:
  // the bank that allocated at the last edge, else the bank refilled at the
  // last edge, else the lowest bank that an insert in the window waits for
  // and whose queue had room at the last edge. A search for a bank whose
  // queue has filled meanwhile changes nothing.
  logic [BANK_COUNT-1:0] follow_select;
  logic [BANK_COUNT-1:0] follow_source;               // copy of follow_select for the word and base
  logic [BANK_COUNT-1:0] follow_next;
  logic [BANK_COUNT-1:0] room;
  logic [BANK_COUNT-1:0] topup;
  logic [BANK_COUNT-1:0] topup_next;
  logic [WORD_BITS-1:0] follow_cache;
  logic [4:0] follow_base;
  logic [WORD_BITS-1:0] follow_free;
  logic [4:0] follow_bit;
  logic follow_any;

  always_comb begin
    follow_cache = '0;
    follow_base = '0;
    for (int index = 0; index < BANK_COUNT; index++) begin
      follow_cache |= cache[index] & {WORD_BITS{follow_source[index]}};
      follow_base |= top_bit[index] & {5{follow_source[index]}};
    end
    for (int position = 0; position < WORD_BITS; position++) begin
      follow_free[position] = follow_cache[position] && 5'(position) > follow_base;
    end
  end

  assign follow_bit = lowest_bit(follow_free);
  assign follow_any = follow_free != '0;

  assign room = more & ~third_valid & wanted;

  always_comb begin
    topup_next = '0;
    for (int index = BANK_COUNT - 1; index >= 0; index--) begin
      if (room[index]) begin
        topup_next = '0;
        topup_next[index] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      topup <= '0;
    end else begin
      topup <= topup_next;
    end
  end

  always_comb begin
    if (allocating) begin
      follow_next = allocate;
    end else if (landing) begin
      follow_next = landing_select;
    end else begin
      follow_next = topup;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      follow_select <= '0;
      follow_source <= '0;
    end else begin
      follow_select <= follow_next;
      follow_source <= follow_next;
    end
  end

  // RETIRE RESULTS
  // The free set of the cached word replaces the cache. Any other free set is
  // written over its bitmap word.
  logic result_cached;
  logic replace;
  logic rewrite;
  logic [2:0] result_cache_word;
  logic result_cache_valid;

  always_comb begin
    result_cache_word = '0;
    result_cache_valid = 1'b0;
    for (int index = 0; index < BANK_COUNT; index++) begin
      result_cache_word |= cache_word[index] & {3{result_select[index]}};
      result_cache_valid |= result_select[index] && !empty[index];
    end
  end

  assign result_cached = result_cache_valid && result_cache_word == result_word;

  assign replace = result_valid && result_cached && !refill;
  assign rewrite = result_valid && !result_cached && !refill;
  assign result_taken = result_valid && !refill;

  // A rewrite reaches the summary one edge later, from the staged word and
  // its free flag. The bank is still blocked then, so no refill reads the
  // summary in between.
  logic [BANK_COUNT-1:0] rewritten;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rewritten <= '0;
    end else begin
      rewritten <= result_select & {BANK_COUNT{rewrite}};
    end
  end

  // CACHE LOAD
  // A refilled word goes into its bank at the edge after the bitmap read. A
  // retire result for the cached word is staged in registers and reaches its
  // bank one edge later, so that the result queue does not drive every bank.
  // That bank is blocked in the meantime. A result is not staged while a
  // refill is read, so that the two never load in one cycle and share the
  // load bus.
  logic [WORD_BITS-1:0] bitmap_read;
  logic [4:0] landing_bit;
  logic landing_any;
  logic [BANK_COUNT-1:0] staged;                      // the bank that takes the staged word
  logic [2:0] staged_word;
  logic [WORD_BITS-1:0] staged_data;
  logic [4:0] staged_bit;
  logic staged_any;
  logic [WORD_BITS-1:0] staged_above;
  logic [4:0] staged_second;
  logic staged_second_any;

  assign landing_bit = lowest_bit(bitmap_read);
  assign landing_any = bitmap_read != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= '0;
    end else begin
      staged <= result_select & {BANK_COUNT{replace}};
    end
  end

  always_ff @(posedge clk) begin
    staged_word <= result_word;
    staged_data <= result_free;
    staged_bit <= result_lowest;
    staged_any <= result_any;
  end

  always_comb begin
    for (int position = 0; position < WORD_BITS; position++) begin
      staged_above[position] = staged_data[position] && 5'(position) > staged_bit;
    end
  end

  assign staged_second = lowest_bit(staged_above);
  assign staged_second_any = staged_above != '0;

  logic [WORD_BITS-1:0] load_data;
  logic [2:0] load_word;

  assign load_data = landing ? bitmap_read : staged_data;
  assign load_word = landing ? landing_word : staged_word;

  for (genvar index = 0; index < BANK_COUNT; index++) begin : bank
    logic landing_here;
    logic cache_clk;
    logic [WORD_BITS-1:0] word_bits;
    logic [2:0] word_number;

    assign landing_here = landing && landing_select[index];

    clock_gate gate (
      .clk(clk),
      .enable(landing_here || staged[index]),
      .test_enable(scan_en),
      .gated_clk(cache_clk)
    );

    always_ff @(posedge cache_clk) begin
      word_bits <= load_data;
      word_number <= load_word;
    end

    assign cache[index] = word_bits;
    assign cache_word[index] = word_number;

    // SLOT QUEUE
    logic loading;
    logic following;
    logic closing;
    logic [4:0] kept_next_bit;
    logic kept_next_valid;
    logic [4:0] shifted_next_bit;
    logic [4:0] second_bit_next;
    logic second_valid_next;
    logic [4:0] third_bit_next;
    logic third_valid_next;
    logic next_valid_next;

    assign loading = landing_here || staged[index];
    assign following = follow_select[index] && more[index] && !loading;
    assign closing = !next_valid[index] && second_valid[index];
    assign shifted_next_bit = second_valid[index] ? second_bit[index] : next_bit[index];

    always_comb begin
      if (landing_here) begin
        kept_next_bit = landing_bit;
        kept_next_valid = landing_any;
      end else if (staged[index]) begin
        kept_next_bit = staged_bit;
        kept_next_valid = staged_any;
      end else if (closing) begin
        kept_next_bit = shifted_next_bit;
        kept_next_valid = 1'b1;
      end else begin
        kept_next_bit = next_bit[index];
        kept_next_valid = next_valid[index];
      end
    end

    // The late allocation selects only among registers.
    assign next_valid_next = (allocate[index] && !loading) ? second_valid[index] : kept_next_valid;

    // Second and third place are prepared with and without the move down,
    // the new slot going into the lower free one of them, and the late
    // allocation selects.
    logic pushing;
    logic [4:0] held_second_bit;
    logic held_second_valid;
    logic [4:0] held_third_bit;
    logic held_third_valid;
    logic [4:0] moved_second_bit;
    logic moved_second_valid;
    logic [4:0] moved_third_bit;
    logic moved_third_valid;
    logic held_full;

    assign pushing = following && follow_any;

    always_comb begin
      held_second_bit = second_bit[index];
      held_second_valid = second_valid[index];
      held_third_bit = third_bit[index];
      held_third_valid = third_valid[index];
      if (closing) begin
        held_second_bit = third_bit[index];
        held_second_valid = third_valid[index];
        held_third_valid = 1'b0;
      end
      held_full = held_second_valid && held_third_valid;
      if (pushing && !held_second_valid) begin
        held_second_bit = follow_bit;
        held_second_valid = 1'b1;
      end else if (pushing && !held_third_valid) begin
        held_third_bit = follow_bit;
        held_third_valid = 1'b1;
      end
      if (landing_here) begin
        held_second_valid = 1'b0;
        held_third_valid = 1'b0;
      end else if (staged[index]) begin
        held_second_bit = staged_second;
        held_second_valid = staged_second_any;
        held_third_valid = 1'b0;
      end
    end

    always_comb begin
      moved_second_bit = third_valid[index] ? third_bit[index] : follow_bit;
      moved_second_valid = third_valid[index] || pushing;
      moved_third_bit = follow_bit;
      moved_third_valid = third_valid[index] && pushing;
    end

    assign second_bit_next = (allocate[index] && !loading) ? moved_second_bit : held_second_bit;
    assign second_valid_next = (allocate[index] && !loading) ? moved_second_valid : held_second_valid;
    assign third_bit_next = (allocate[index] && !loading) ? moved_third_bit : held_third_bit;
    assign third_valid_next = (allocate[index] && !loading) ? moved_third_valid : held_third_valid;

    logic more_next;

    always_comb begin
      more_next = more[index];
      if (landing_here) begin
        more_next = landing_any;
      end else if (staged[index]) begin
        more_next = staged_second_any;
      end else if (following) begin
        more_next = follow_any;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_valid[index] <= 1'b0;
        second_valid[index] <= 1'b0;
        third_valid[index] <= 1'b0;
        more[index] <= 1'b0;
        empty[index] <= 1'b1;
      end else begin
        next_valid[index] <= next_valid_next;
        second_valid[index] <= second_valid_next;
        third_valid[index] <= third_valid_next;
        more[index] <= more_next;
        empty[index] <= !(next_valid_next || second_valid_next || third_valid_next || more_next);
      end
    end

    // The slot numbers have no reset, since they count only while valid.
    // A new slot is dropped when the queue is full, and top_bit then stays.
    logic accepted;

    assign accepted = pushing && (allocate[index] || !held_full);

    always_ff @(posedge clk) begin
      next_bit[index] <= (allocate[index] && !loading) ? shifted_next_bit : kept_next_bit;
      second_bit[index] <= second_bit_next;
      third_bit[index] <= third_bit_next;
      if (landing_here) begin
        top_bit[index] <= landing_bit;
      end else if (staged[index]) begin
        top_bit[index] <= staged_second_any ? staged_second : staged_bit;
      end else if (accepted) begin
        top_bit[index] <= follow_bit;
      end
    end

    // REFILL AND SUMMARY
    logic refilling_next;
    logic [WORDS-1:0] summary_next;

    always_comb begin
      refilling_next = refilling[index];
      if (refill_select[index]) begin
        refilling_next = 1'b1;
      end else if (landing_here || init_finish) begin
        refilling_next = 1'b0;
      end
    end

    always_comb begin
      summary_next = summary[index];
      for (int word = 0; word < WORDS; word++) begin
        if (refill_select[index] && first_word[index] == 3'(word)) begin
          summary_next[word] = 1'b0;
        end else if (rewritten[index] && staged_word == 3'(word)) begin
          summary_next[word] = staged_any;
        end
      end
    end

    // Reset marks every word free, to match the bitmap after its
    // initialisation, and holds every bank as refilling until then, so that
    // no refill starts early.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        refilling[index] <= 1'b1;
        summary[index] <= '1;
        summary_any[index] <= 1'b1;
        first_word[index] <= '0;
      end else begin
        refilling[index] <= refilling_next;
        summary[index] <= summary_next;
        summary_any[index] <= summary[index] != '0;
        first_word[index] <= lowest_word(summary[index]);
      end
    end

    // SCHEDULER FLAGS
    // The flags are registered for the cycle after the edge. A bank is not
    // marked full while it allocates, refills or has a retire result waiting,
    // even if that leaves it full. This only delays a write that finds no
    // slot, by a cycle or until the retire moves on.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ready[index] <= 1'b0;
        bank_none[index] <= 1'b0;
      end else begin
        bank_ready[index] <= next_valid_next && !blocking[index];
        bank_none[index] <= !allocate[index] && (loading ? !kept_next_valid : empty[index]) && summary[index] == '0
                            && !refilling[index] && !(result_valid && result_select[index]) && !rewritten[index];
      end
    end

    assign bank_slot[index] = {cache_word[index], next_bit[index]};
  end

  // BITMAP INITIALISATION
  logic [8:0] init_count;

  assign init_done = init_count[8];
  assign init_finish = init_count == 9'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
    end else if (!init_done) begin
      init_count <= init_count + 9'd1;
    end
  end

  // BITMAP PORT
  logic bitmap_enable;
  logic bitmap_write;
  logic [7:0] bitmap_address;
  logic [WORD_BITS-1:0] bitmap_data;

  always_comb begin
    if (!init_done) begin
      bitmap_enable = rst_n;
      bitmap_write = 1'b1;
      bitmap_address = init_count[7:0];
      bitmap_data = '1;
    end else if (refill) begin
      bitmap_enable = 1'b1;
      bitmap_write = 1'b0;
      bitmap_address = refill_address | {5'd0, refill_word};
      bitmap_data = '1;
    end else begin
      bitmap_enable = rewrite;
      bitmap_write = 1'b1;
      bitmap_address = {result_cluster, result_bank, result_word};
      bitmap_data = result_free;
    end
  end

  sram_bitmap bitmap (
    .clk(clk),
    .enable(bitmap_enable),
    .write(bitmap_write),
    .address(bitmap_address),
    .write_data(bitmap_data),
    .read_data(bitmap_read)
  );

endmodule
