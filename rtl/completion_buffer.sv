// Four-entry completion buffer whose head is the output register.
module completion_buffer
  import pool_pkg::*;
#(
  localparam int RECORD_W = 41,
  localparam int QUEUE = 3,
  localparam int GROUPS = 4,
  localparam int GROUP_W = (RECORD_W + GROUPS - 1) / GROUPS
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,

  // RECORDS
  input  logic push,
  input  logic [RECORD_W-1:0] push_record,
  output logic room,                   // registered

  // COMPLETION STREAM
  output logic cfg_cpl_valid,          // drives the pin only
  output logic [CPL_W-1:0] cfg_cpl_data,
  input  logic cfg_cpl_ready
);

  logic head_valid;                    // engine copy of cfg_cpl_valid
  logic [GROUPS-1:0] head_held;        // copies of head_valid, one for each group of head bits
  logic [RECORD_W-1:0] head;
  logic [QUEUE-1:0][RECORD_W-1:0] queue;
  logic [1:0] queued;
  logic [1:0] queue_read;
  logic [1:0] queue_write;

  // NEXT HEAD
  // A free head takes the oldest queued record, or else the record pushed at
  // the last edge.
  logic from_queue;
  logic [RECORD_W-1:0] queue_record;
  logic [RECORD_W-1:0] next_record;
  logic next_valid;

  always_comb begin
    case (queue_read)
      2'd1: queue_record = queue[1];
      2'd2: queue_record = queue[2];
      default: queue_record = queue[0];
    endcase
  end

  assign from_queue = queued != '0;
  assign next_record = from_queue ? queue_record : push_record;
  assign next_valid = from_queue || push;

  // BOTH OUTCOMES
  // The state after the edge is prepared for a head that is taken and for one
  // that is held, and cfg_cpl_ready only selects between them, because it
  // arrives late. An empty head behaves as one that is taken.
  logic [1:0] read_step;
  logic [1:0] taken_queued;
  logic [1:0] taken_read;
  logic [1:0] taken_write;
  logic [1:0] held_queued;
  logic [1:0] held_write;
  logic [1:0] stay_queued;
  logic [1:0] stay_read;
  logic [1:0] stay_write;
  logic stay_valid;
  logic enqueue;

  function automatic logic [1:0] following(input logic [1:0] pointer);
    following = (pointer == 2'(QUEUE - 1)) ? 2'd0 : pointer + 2'd1;
  endfunction

  assign read_step = following(queue_read);
  assign enqueue = push && from_queue;
  assign taken_queued = queued - 2'(from_queue) + 2'(enqueue);
  assign taken_read = from_queue ? read_step : queue_read;
  assign taken_write = enqueue ? following(queue_write) : queue_write;
  assign held_queued = queued + 2'(push);
  assign held_write = push ? following(queue_write) : queue_write;

  assign stay_queued = head_valid ? held_queued : taken_queued;
  assign stay_read = head_valid ? queue_read : taken_read;
  assign stay_write = head_valid ? held_write : taken_write;
  assign stay_valid = head_valid || next_valid;

  // HEAD AND POINTERS
  // Each group of head bits loads under its own copy of head_valid, so that
  // cfg_cpl_ready drives a few gates and not every bit. The head record has
  // no reset, since it counts only while the head is valid.
  logic valid_next;

  assign valid_next = rst_n_pin && (cfg_cpl_ready ? next_valid : stay_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_cpl_valid <= 1'b0;
      head_valid <= 1'b0;
      head_held <= '0;
      queued <= '0;
      queue_read <= '0;
      queue_write <= '0;
    end else begin
      cfg_cpl_valid <= valid_next;
      head_valid <= valid_next;
      head_held <= {GROUPS{valid_next}};
      queued <= cfg_cpl_ready ? taken_queued : stay_queued;
      queue_read <= cfg_cpl_ready ? taken_read : stay_read;
      queue_write <= cfg_cpl_ready ? taken_write : stay_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < RECORD_W; position++) begin
      if (cfg_cpl_ready || !head_held[position / GROUP_W]) begin
        head[position] <= next_record[position];
      end
    end
  end

  assign cfg_cpl_data = {head, {(CPL_W - RECORD_W){1'b0}}};

  // QUEUE
  // A pushed record is written at the write pointer in any case. The pointer
  // moves only when the record stays in the queue.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE; entry++) begin
      if (push && queue_write == 2'(entry)) begin
        queue[entry] <= push_record;
      end
    end
  end

  // ROOM
  // The scheduler may push one record at every edge, and a record lands one
  // edge after its decision. Room is registered, so it is given only while
  // the head, the queue and the record on its way hold at most two, which
  // keeps the buffer at four or fewer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b0;
    end else begin
      room <= (3'(head_valid) + 3'(queued) + 3'(push)) <= 3'd2;
    end
  end

endmodule
