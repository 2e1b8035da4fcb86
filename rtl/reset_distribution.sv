// Registered reset of the top and of each cluster.
module reset_distribution
  import pool_pkg::*;
(
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_q,
  output logic [CLUSTERS-1:0] cluster_rst_n
);

  always_ff @(posedge clk) begin
    rst_q <= rst_n_pin;
  end

  // One flop per cluster, placed at its corner. Synthesis must keep all four.
  always_ff @(posedge clk) begin
    cluster_rst_n <= {CLUSTERS{rst_q}};
  end

endmodule
