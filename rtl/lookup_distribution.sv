// Epoch resolution, cluster decode and distribution registers of one spine half.
module lookup_distribution
  import pool_pkg::*;
#(
  parameter int FIRST_CLUSTER = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [PORTS*REQ_W-1:0] request,
  input  logic [EPOCH_W-1:0] epoch_cur,
  input  logic [PLANE_W-1:0] plane_cur,
  input  logic [PLANE_W-1:0] plane_drain,
  input  logic drain_live,
  output logic [2*PORTS-1:0] req_valid,      // bit half_cluster*PORTS + port
  output logic [PORTS*3-1:0] req_bank,
  output logic [PORTS*INDEX_W-1:0] req_index,
  output logic [PORTS*PLANE_W-1:0] req_plane,
  output logic [PORTS-1:0] req_live,
  output logic [2*BANKS-1:0] busy            // bit half_cluster*BANKS + bank
);

  // REQUEST FIELDS
  logic [PORTS-1:0] valid;
  logic [1:0] cluster [PORTS];
  logic [2:0] bank [PORTS];
  logic [INDEX_W-1:0] index [PORTS];
  logic [EPOCH_W-1:0] epoch [PORTS];

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      {valid[port], cluster[port], bank[port], index[port], epoch[port]} = request[port*REQ_W +: REQ_W];
    end
  end

  // EPOCH RESOLUTION
  logic [EPOCH_W-1:0] epoch_drain;
  logic [PORTS-1:0] is_current;
  logic [PORTS-1:0] is_draining;
  logic [PORTS-1:0] live_next;
  logic [PORTS*PLANE_W-1:0] plane_next;

  assign epoch_drain = epoch_cur - EPOCH_W'(1);

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      is_current[port] = epoch[port] == epoch_cur;
      is_draining[port] = drain_live & (epoch[port] == epoch_drain);
      live_next[port] = is_current[port] | is_draining[port];
      plane_next[port*PLANE_W +: PLANE_W] = is_current[port] ? plane_cur : plane_drain;
    end
  end

  // CLUSTER DECODE
  logic [2*PORTS-1:0] valid_next;
  logic [2*BANKS-1:0] busy_next;

  always_comb begin
    busy_next = '0;
    for (int half_cluster = 0; half_cluster < 2; half_cluster++) begin
      for (int port = 0; port < PORTS; port++) begin
        valid_next[half_cluster*PORTS+port] = valid[port] & (cluster[port] == 2'(FIRST_CLUSTER + half_cluster));
        for (int bank_number = 0; bank_number < BANKS; bank_number++) begin
          busy_next[half_cluster*BANKS+bank_number] |= valid_next[half_cluster*PORTS+port] & (bank[port] == 3'(bank_number));
        end
      end
    end
  end

  // DISTRIBUTION REGISTERS
  // Held inverted because the kit's flip-flops have only an inverted output,
  // so neither the edge-1 registers nor the partition pins need an inverter.
  logic [2*PORTS-1:0] valid_n;
  logic [2*BANKS-1:0] busy_n;
  logic [PORTS*3-1:0] bank_n;
  logic [PORTS*INDEX_W-1:0] index_n;
  logic [PORTS*PLANE_W-1:0] plane_n;
  logic [PORTS-1:0] live_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_n <= '1;
      busy_n <= '1;
    end else begin
      valid_n <= ~valid_next;
      busy_n <= ~busy_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      bank_n[port*3 +: 3] <= ~bank[port];
      index_n[port*INDEX_W +: INDEX_W] <= ~index[port];
    end
    plane_n <= ~plane_next;
    live_n <= ~live_next;
  end

  assign req_valid = ~valid_n;
  assign busy = ~busy_n;
  assign req_bank = ~bank_n;
  assign req_index = ~index_n;
  assign req_plane = ~plane_n;
  assign req_live = ~live_n;

endmodule
