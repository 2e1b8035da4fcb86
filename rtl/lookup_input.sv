// Lookup input registers at one end of the spine.
module lookup_input
  import pool_pkg::*;
#(
  parameter int COUNT = 4
) (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic [COUNT*REQ_W-1:0] req,
  output logic [COUNT*REQ_W-1:0] request
);

  localparam int VALID = REQ_W - 1;

  // The valid bit follows the raw pin, so that a request in the first cycle
  // with rst_n high is taken while the registered reset is still low.
  always_ff @(posedge clk) begin
    for (int port = 0; port < COUNT; port++) begin
      request[port*REQ_W+VALID] <= rst_n_pin & req[port*REQ_W+VALID];
      request[port*REQ_W +: VALID] <= req[port*REQ_W +: VALID];
    end
  end

endmodule
