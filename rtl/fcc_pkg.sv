package fcc_pkg;

  // block sizes
  localparam int TILES = 4;
  localparam int PLANES = 4;
  localparam int LANES = 4;
  localparam int TILE_PORTS = 64;
  localparam int CLASSES = 8;
  localparam int RET_QUEUE_DEPTH = 8;
  localparam int GRANT_FIFO_DEPTH = 7;
  localparam int LOAN_MAX = 31;

  // scan chains
  localparam int TILE_CHAINS = 8;
  localparam int ALLOC_CHAINS = 6;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = TILES * TILE_CHAINS + ALLOC_CHAINS + TOP_CHAINS;

  // top lane words
  localparam int REQ_W = 20;
  localparam int GNT_W = 24;
  localparam int RET_W = 24;
  localparam int PT_W = 576;
  localparam int RING_W = 16;

  // lane word into a tile: port[5:0], class[8:6], plane[10:9]
  localparam int IN_W = 11;

  // return word into a tile: port[5:0], class[8:6], stage count[14:9], E2E count[20:15]
  localparam int TRET_W = 21;

  // result, tile to allocator: port[5:0], class[8:6], plane[10:9], E2E taken[11],
  // stage taken[12], borrowed[13], lender[15:14], E2E balance saturated at 2047 [26:16]
  localparam int RES_W = 27;

  // completion, allocator to tile: port[5:0], class[8:6], plane[10:9], granted[11],
  // refund_e2e[12]
  localparam int CPL_W = 13;

  // repay request, tile to allocator: port[5:0], plane[7:6], stage count[13:8]
  localparam int RPQ_W = 14;

  // repay result, allocator to tile: port[5:0], plane[7:6], remainder[13:8],
  // repaid to plane+1 [18:14], plane+2 [23:19], plane+3 [28:24]
  localparam int RPY_W = 29;

  // owes update, allocator to tile: port[5:0], plane[7:6], owes[8]
  localparam int OWES_W = 9;

  // configuration defaults: E2E balance[15:0], E2E limit[31:16], stage balance[47:32],
  // stage limit[63:48], stage floor[79:64]
  localparam int CFG_W = 80;

  // MBIST broadcast: addr[6:0], wen[7], ren[8], wdata bit[9], compare[10],
  // expected bit[11], clear[12]
  localparam int BIST_W = 13;

  // stage word fields
  localparam int STAGE_BALANCE_LSB = 0;
  localparam int STAGE_LOANED_LSB = 16;
  localparam int STAGE_FLOOR_LSB = 32;
  localparam int STAGE_LIMIT_LSB = 48;

  // E2E half-word fields, half class[0] at [32*class0 +: 32]
  localparam int E2E_BALANCE_LSB = 0;
  localparam int E2E_LIMIT_LSB = 16;

endpackage
