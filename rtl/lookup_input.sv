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

  // The distribution registers behind these reset from rst_q, which drops a
  // request sampled in reset one edge later, so the pin gate is redundant. On the
  // eight-bank die the pin reached the far port registers 13.1 ps late (R16),
  // and the derivative leaves it out. A request sampled at the first edge with
  // rst_n high is taken in both.
  logic gate;

  if (LOOKUP_PIN_GATE) begin : pin_gate
    assign gate = rst_n_pin;
  end else begin : no_gate
    assign gate = 1'b1;
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < COUNT; port++) begin
      request[port*REQ_W+VALID] <= gate & req[port*REQ_W+VALID];
      request[port*REQ_W +: VALID] <= req[port*REQ_W +: VALID];
    end
  end

endmodule
