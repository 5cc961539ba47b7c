package slice_pkg;

  import sabarmati_pkg::*;

  // sizing
  localparam int INDEXES = 1 << INDEX_W;
  localparam int BUFFER_ENTRIES = 8;
  localparam int ENTRY_W = $clog2(BUFFER_ENTRIES);
  localparam int TRACK_DEPTH = 8;
  localparam int TRACK_COUNT_W = $clog2(TRACK_DEPTH + 1);
  localparam int NODE_W = 9;
  localparam int FLOP_NODES = 127;
  localparam int PAIR_W = 48;
  localparam int FLOP_PAIRS = (FLOP_NODES + 1) / 2;
  localparam int SWEEP_W = 8;
  localparam int LINK_ENTRY_W = 2 * GRANULE_W;

  // context table word, bit 63 down to bit 0
  typedef struct packed {
    logic [TAG_W-1:0]     tag;
    logic [SOURCE_W-1:0]  source;
    logic [GRANULE_W-1:0] head;
    logic [GRANULE_W-1:0] tail;
    logic [COUNT_W-1:0]   count;
    logic [NODE_W-1:0]    node;
  } table_word_t;

  typedef struct packed {
    logic               valid;
    logic [TICK_W-1:0]  key;
    logic [INDEX_W-1:0] index;
  } heap_entry_t;

  // a child pair word holds the odd node above the even node
  typedef struct packed {
    heap_entry_t odd;
    heap_entry_t even;
  } heap_pair_t;

  typedef struct packed {
    logic                 is_release;
    logic [FRAG_ID_W-1:0] frag_id;
    logic [CLASS_W-1:0]   class_id;
    logic [SOURCE_W-1:0]  source;
    logic [TAG_W-1:0]     tag;
    logic [INDEX_W-1:0]   index;
  } request_t;

  typedef struct packed {
    logic                 notice;
    logic [CAUSE_W-1:0]   cause;
    logic                 opening;
    logic [FRAG_ID_W-1:0] frag_id;
    logic [CLASS_W-1:0]   class_id;
    logic [SOURCE_W-1:0]  source;
    logic [INDEX_W-1:0]   index;
  } alloc_t;

  typedef struct packed {
    logic                 over_quota;
    logic                 granted;
    logic [GRANULE_W-1:0] granule;
  } grant_t;

  typedef struct packed {
    logic [GRANULE_W-1:0] to;
    logic [GRANULE_W-1:0] from;
  } link_entry_t;

  typedef struct packed {
    logic                 splice;
    logic                 released;
    logic [SOURCE_W-1:0]  source;
    logic [COUNT_W-1:0]   count;
    logic [GRANULE_W-1:0] tail;
    logic [GRANULE_W-1:0] head;
  } splice_t;

  typedef struct packed {
    logic [COUNT_W-1:0]  count;
    logic [SOURCE_W-1:0] source;
    logic [INDEX_W-1:0]  index;
  } victim_t;

  // key a was created before key b, modulo 2^14
  function automatic logic older(logic [TICK_W-1:0] a, logic [TICK_W-1:0] b);
    logic [TICK_W-1:0] difference;
    difference = a - b;
    return difference[TICK_W-1];
  endfunction

  function automatic logic [BUFFER_ENTRIES-1:0] first_set(logic [BUFFER_ENTRIES-1:0] request);
    return request & (~request + 1'b1);
  endfunction

  function automatic logic [ENTRY_W-1:0] entry_number(logic [BUFFER_ENTRIES-1:0] onehot);
    logic [ENTRY_W-1:0] number;
    number = '0;
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      if (onehot[entry]) begin
        number = number | ENTRY_W'(entry);
      end
    end
    return number;
  endfunction

endpackage
