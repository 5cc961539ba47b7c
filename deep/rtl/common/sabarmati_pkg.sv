package sabarmati_pkg;

  // release 1.4's deep-context derivative: 511 live contexts a slice on a 512-word table, a 9-bit table index and
  // a 15-bit key tag from the same 26 hash bits, and a 10-bit crowd level

  // sizing
  localparam int QUEUE_DEPTH = 15;
  localparam int SLICES = 4;
  localparam int GRANULES = 2048;
  localparam int CONTEXTS = 511;

  // field widths
  localparam int KEY_W = 96;
  localparam int SEED_W = 64;
  localparam int INDEX_W = 9;
  localparam int TAG_W = 15;
  localparam int SOURCE_W = 10;
  localparam int CLASS_W = 3;
  localparam int FRAG_ID_W = 16;
  localparam int GRANULE_W = 11;
  localparam int COUNT_W = 8;
  localparam int LIVE_W = 9;
  localparam int CROWD_W = 10;
  localparam logic [CROWD_W-1:0] CROWD_RESET = 10'd480;
  localparam int FREE_COUNT_W = 12;
  localparam int TICK_W = 14;
  localparam int OFFSET_W = 13;
  localparam int CAUSE_W = 3;
  localparam int COUNTER_W = 24;
  localparam int CFG_ADDR_W = 8;
  localparam int CFG_DATA_W = 32;

  // descriptor kinds on desc_data[127:126]
  localparam logic [1:0] DESC_FRAGMENT = 2'd0;
  localparam logic [1:0] DESC_RELEASE = 2'd1;
  localparam logic [1:0] DESC_CONFIG = 2'd2;
  localparam logic [1:0] DESC_COUNTER = 2'd3;

  // refusal causes, as counted and as sent to the buffer manager
  localparam logic [CAUSE_W-1:0] CAUSE_INDEX_CONFLICT = 3'd1;
  localparam logic [CAUSE_W-1:0] CAUSE_SLICE_FULL = 3'd2;
  localparam logic [CAUSE_W-1:0] CAUSE_CONTEXT_FULL = 3'd3;
  localparam logic [CAUSE_W-1:0] CAUSE_FREE_EMPTY = 3'd4;
  localparam logic [CAUSE_W-1:0] CAUSE_CEILING = 3'd5;

  // configuration register addresses
  localparam logic [CFG_ADDR_W-1:0] CFG_SEED_LOW = 8'h00;
  localparam logic [CFG_ADDR_W-1:0] CFG_SEED_HIGH = 8'h01;
  localparam logic [CFG_ADDR_W-1:0] CFG_LOW_THRESHOLD = 8'h02;
  localparam logic [CFG_ADDR_W-1:0] CFG_HIGH_THRESHOLD = 8'h03;
  localparam logic [CFG_ADDR_W-1:0] CFG_AGE_TIMEOUT = 8'h04;
  localparam logic [CFG_ADDR_W-1:0] CFG_TICK_PERIOD = 8'h05;
  localparam logic [CFG_ADDR_W-1:0] CFG_QUOTA_OFFSET = 8'h06;
  localparam logic [CFG_ADDR_W-1:0] CFG_CROWD_LEVEL = 8'h07;
  localparam logic [CFG_ADDR_W-1:0] CFG_CLASS_LIMIT = 8'h10;

  // statistics counter addresses
  localparam logic [CFG_ADDR_W-1:0] STAT_RESERVED = 8'h00;
  localparam logic [CFG_ADDR_W-1:0] STAT_GRANTED = 8'h01;
  localparam logic [CFG_ADDR_W-1:0] STAT_INDEX_CONFLICT = 8'h02;
  localparam logic [CFG_ADDR_W-1:0] STAT_SLICE_FULL = 8'h03;
  localparam logic [CFG_ADDR_W-1:0] STAT_CONTEXT_FULL = 8'h04;
  localparam logic [CFG_ADDR_W-1:0] STAT_FREE_EMPTY = 8'h05;
  localparam logic [CFG_ADDR_W-1:0] STAT_RELEASED = 8'h06;
  localparam logic [CFG_ADDR_W-1:0] STAT_EVICTED = 8'h07;
  localparam logic [CFG_ADDR_W-1:0] STAT_CEILING = 8'h08;

  // top to slice: {release, frag_id, class, source, tag, index}
  localparam int REQ_W = 1 + FRAG_ID_W + CLASS_W + SOURCE_W + TAG_W + INDEX_W;

  // slice to granule manager: {notice, cause, opening, frag_id, class, source, index}
  localparam int ALLOC_W = 1 + CAUSE_W + 1 + FRAG_ID_W + CLASS_W + SOURCE_W + INDEX_W;

  // granule manager to slice: {over_quota, granted, granule}
  localparam int GRANT_W = 1 + 1 + GRANULE_W;

  // slice to granule manager, one ordered stream:
  // link   {0, 19'b0, to, from}
  // splice {1, released, source, count, tail, head}
  localparam int LINK_W = 1 + 1 + SOURCE_W + COUNT_W + GRANULE_W + GRANULE_W;

  // slice to top: {count, source, index}
  localparam int VICTIM_W = COUNT_W + SOURCE_W + INDEX_W;

  // credits that each receiver returns after reset
  localparam int ALLOC_CREDITS = 4;
  localparam int LINK_CREDITS = 4;

endpackage
