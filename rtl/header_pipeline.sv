// Two-stage pass-through of the neighbouring block's header bus.
module header_pipeline
  import pool_pkg::*;
(
  input  logic clk,
  input  logic [HDR_W-1:0] hdr_in,
  output logic [HDR_W-1:0] hdr_out
);

  logic [HDR_W-1:0] stage_west;
  logic [HDR_W-1:0] stage_east_n;

  // The bus belongs to the neighbour, so neither stage is reset or gated.
  // The east stage is held inverted because the kit's flip-flops have only an
  // inverted output, and then neither stage needs an inverter behind it.
  always_ff @(posedge clk) begin
    stage_west <= hdr_in;
    stage_east_n <= ~stage_west;
  end

  assign hdr_out = ~stage_east_n;

endmodule
