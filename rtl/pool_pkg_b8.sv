// Sizes shared by the pool and its cluster partitions, eight banks per cluster.
package pool_pkg;

  // SIZING
  localparam int BANKS = 8;           // banks per cluster, 6 to 8
  localparam int PORTS = 8;
  localparam int CLUSTERS = 4;

  // FIELDS
  localparam int INDEX_W = 8;
  localparam int ENTRY_W = 128;
  localparam int EPOCH_W = 3;
  localparam int PLANE_W = 2;
  localparam int REQ_W = 17;
  localparam int RSP_W = 130;
  localparam int HDR_W = 512;
  localparam int CFG_W = 256;
  localparam int CPL_W = 64;

  // PROTOCOL LIMITS
  localparam int S_CYCLES = 16;
  localparam int R_CYCLES = 256;
  localparam int I_CYCLES = 64;
  localparam int B_CYCLES = 4;

  // RESET
  localparam bit LOOKUP_PIN_GATE = 1'b0;  // no gate, see lookup_input

  // PLACEMENT
  localparam bit BANK_SLOT_LINES = 1'b1;  // each bank decodes its own slot lines

  // SCAN
  localparam int CLUSTER_CHAINS = 4;
  localparam int TOP_CHAINS = 4;
  localparam int CHAINS = CLUSTERS * CLUSTER_CHAINS + TOP_CHAINS;

endpackage
