package lfa_pkg;

  // datapath sizes
  localparam int LIT_BYTES = 8;
  localparam int NUM_LANES = 4;
  localparam int ROW_BYTES = 32;
  localparam int BLOCK_BYTES = 4096;
  localparam int RING_ROWS = 256;
  localparam int DESC_DEPTH = 4;

  // scan chains per level
  localparam int LANE_SCAN_CHAINS = 32;
  localparam int PACKER_SCAN_CHAINS = 14;
  localparam int TOP_SCAN_CHAINS = 24;
  localparam int ALL_SCAN_CHAINS = NUM_LANES * LANE_SCAN_CHAINS + PACKER_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // packer commands
  localparam logic [1:0] CMD_HEADER = 2'd0;
  localparam logic [1:0] CMD_BLOCK = 2'd1;
  localparam logic [1:0] CMD_END = 2'd2;

  // xxHash32 primes
  localparam logic [31:0] PRIME32_1 = 32'h9E3779B1;
  localparam logic [31:0] PRIME32_2 = 32'h85EBCA77;
  localparam logic [31:0] PRIME32_3 = 32'hC2B2AE3D;
  localparam logic [31:0] PRIME32_4 = 32'h27D4EB2F;
  localparam logic [31:0] PRIME32_5 = 32'h165667B1;

endpackage
