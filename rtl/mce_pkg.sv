package mce_pkg;

  // sizing
  localparam int LANES = 16;
  localparam int TILES = 4;
  localparam int ROW_BITS = 16;
  localparam int HALVES = ROW_BITS / LANES;

  // generator
  localparam int LFG_WORDS = 61;
  localparam int LFG_TAP_A = 24;
  localparam int LFG_TAP_B = 55;

  // scan
  localparam int TILE_CHAINS = 3;
  localparam int SCAN_CHAINS = 20;

  // banks
  localparam int SPIN_BANKS = 8;
  localparam int BOND_BANKS = 6;
  localparam int BANK_ADDR_BITS = 9;
  localparam int BOND_BITS = 64;

  // host access to the banks: read request to data, in cycles
  localparam int HOST_READ_LATENCY = 4;

  // register map
  localparam logic [9:0] REG_CTRL = 10'h000;
  localparam logic [9:0] REG_SWEEPS = 10'h001;
  localparam logic [9:0] REG_STATUS = 10'h002;
  localparam logic [9:0] REG_SWEEP_COUNT = 10'h003;
  localparam logic [9:0] REG_HOST_BASE = 10'h004;
  localparam logic [9:0] REG_HOST_COUNT = 10'h005;
  localparam logic [9:0] REG_HOST_CMD = 10'h006;
  localparam logic [9:0] REG_CONFIG = 10'h007;
  localparam logic [9:0] REG_THRESHOLD = 10'h010;
  localparam logic [9:0] REG_SEED = 10'h100;

  // CONFIG revision, major release in the high nibble and minor in the low
  localparam logic [7:0] REVISION = 8'h18;

endpackage
