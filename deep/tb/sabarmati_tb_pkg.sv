package sabarmati_tb_pkg;

  // program operations, shared with the case generator
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SEND = 8'h01;
  localparam logic [7:0] OP_DRAIN = 8'h02;
  localparam logic [7:0] OP_EXPECT_VICTIM = 8'h03;
  localparam logic [7:0] OP_VICTIMS_DONE = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h05;
  localparam logic [7:0] OP_STAT = 8'h06;
  localparam logic [7:0] OP_CREDIT = 8'h07;
  localparam logic [7:0] OP_RESET = 8'h08;
  localparam logic [7:0] OP_TALLY = 8'h09;
  localparam logic [7:0] OP_MARK = 8'h0A;
  localparam logic [7:0] OP_LABEL = 8'h0B;
  localparam logic [7:0] OP_FLOOD = 8'h0C;
  localparam logic [7:0] OP_EXPECT_FREE = 8'h0D;
  localparam logic [7:0] OP_EXPECT_LIVE = 8'h0E;
  localparam logic [7:0] OP_FINISH = 8'h0F;

  // a send carries its gap in bits 7 to 0 and the expected held count in bits 22 to 12
  localparam int SEND_EXPECT_BLOCKED = 9;
  localparam int SEND_MODEL_FIELDS = 10;
  localparam int SEND_HELD_VALID = 11;

  localparam int FLOOD_ONE_SLICE = 16;

  localparam int EXPECT_ORDERED = 0;
  localparam int EXPECT_OPTIONAL = 1;

  localparam int STAT_READY = 0;
  localparam int STAT_LOW = 1;
  localparam int STAT_RANDOM = 2;
  localparam int STAT_LOW_FOR = 3;

  localparam int CREDIT_NORMAL = 0;
  localparam int CREDIT_STOP = 1;
  localparam int CREDIT_SLOW = 2;
  localparam int CREDIT_STOP_FOR = 3;
  localparam int CREDIT_SATURATE = 4;
  localparam int CREDIT_PAUSE = 5;

  localparam int NO_INITIAL_CREDITS = 255;

  // outcome bits of a fragment expectation
  localparam int OUTCOME_OPEN = 0;
  localparam int OUTCOME_CONTINUE = 1;
  localparam int OUTCOME_CONFLICT = 2;
  localparam int OUTCOME_SLICE_FULL = 3;

  // descriptor kinds and record codes from the interface specification
  localparam logic [1:0] KIND_FRAGMENT = 2'd0;
  localparam logic [1:0] KIND_RELEASE = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_COUNTER = 2'd3;

  // the derivative gives one bit of each record's kind field to index bit 8: bit 62 of a buffer-manager record
  // tells a grant from a refusal, and bit 30 of a status record a counter record from a victim record
  localparam int RECORD_GRANT_BIT = 62;
  localparam int STATUS_COUNTER_BIT = 30;

  localparam int INDEXES = 512;
  localparam int SLICE_CONTEXTS = 511;
  localparam int CROWD_RESET = 480;

  localparam int CREDIT_LIMIT = 511;
  localparam int MAX_GRANULES_PER_CONTEXT = 255;

  // the granules a source held before a grant reach a limit
  function automatic logic limit_reached(input int held, input int limit);
    return held >= limit;
  endfunction

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] value);
    return value ^ (rotate_left(value, 5) & rotate_left(value, 11));
  endfunction

  // {tag (15), index (9), slice (2)}
  function automatic logic [25:0] flow_hash(input logic [95:0] key, input logic [63:0] seed);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    logic [31:0] folded;
    logic [31:0] hashed;
    first = key[31:0] ^ seed[31:0];
    second = key[63:32] ^ seed[63:32];
    third = key[95:64] ^ seed[31:0] ^ seed[63:32];
    folded = mix(first) ^ rotate_left(mix(second), 8) ^ rotate_left(mix(third), 16);
    hashed = mix(folded) ^ rotate_left(folded, 16);
    return hashed[25:0];
  endfunction

  // xorshift, so that both simulators draw the same streams
  function automatic logic [63:0] next_random(input logic [63:0] state);
    logic [63:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    return value;
  endfunction

  function automatic logic [1:0] hash_slice(input logic [25:0] hashed);
    return hashed[1:0];
  endfunction

  function automatic logic [8:0] hash_index(input logic [25:0] hashed);
    return hashed[10:2];
  endfunction

  function automatic logic [14:0] hash_tag(input logic [25:0] hashed);
    return hashed[25:11];
  endfunction

  // {slice, index} of the hash, of a buffer-manager record and of a victim record
  function automatic logic [10:0] hash_slot(input logic [25:0] hashed);
    return {hashed[1:0], hashed[10:2]};
  endfunction

  // a send's expect word holds the slice in bits 17 and 16 and the index in bits 15 to 8, with index bit 8
  // in bit 18, so that the release's fields keep their places
  function automatic logic [10:0] expect_slot(input logic [31:0] expect_word);
    return {expect_word[17:16], expect_word[18], expect_word[15:8]};
  endfunction

  function automatic logic [31:0] slot_fields(input logic [10:0] slot);
    return {13'h0, slot[8], slot[10:9], slot[7:0], 8'h0};
  endfunction

  function automatic logic [8:0] record_index(input logic [63:0] record);
    return {record[63], record[40:33]};
  endfunction

  function automatic logic [8:0] victim_index(input logic [31:0] record);
    return {record[31], record[27:20]};
  endfunction

  function automatic logic [10:0] victim_slot(input logic [31:0] record);
    return {record[29:28], record[31], record[27:20]};
  endfunction

  function automatic logic [31:0] victim_record(input logic [10:0] slot, input logic [9:0] source, input logic [7:0] count,
                                                input logic [1:0] cause);
    return {slot[8], 1'b0, slot[10:9], slot[7:0], source, count, cause};
  endfunction

  function automatic logic [127:0] fragment_descriptor(input logic [95:0] key, input logic [9:0] source,
                                                       input logic [2:0] traffic_class, input logic [15:0] fragment_id);
    return {KIND_FRAGMENT, 1'b0, fragment_id, traffic_class, source, key};
  endfunction

  function automatic logic [127:0] release_descriptor(input logic [95:0] key, input logic [9:0] source);
    return {KIND_RELEASE, 20'h0, source, key};
  endfunction

  function automatic logic [127:0] config_descriptor(input logic [7:0] address, input logic [31:0] data);
    return {KIND_CONFIG, 86'h0, address, data};
  endfunction

  function automatic logic [127:0] counter_descriptor(input logic [7:0] address);
    return {KIND_COUNTER, 86'h0, address, 32'h0};
  endfunction

  // bits that the specification marks as ignored, per kind
  function automatic logic [127:0] ignored_bits(input logic [1:0] kind);
    case (kind)
      KIND_FRAGMENT: return {2'b00, 1'b1, 125'h0};
      KIND_RELEASE: return {2'b00, 20'hFFFFF, 106'h0};
      KIND_CONFIG: return {2'b00, {86{1'b1}}, 40'h0};
      default: return {2'b00, {86{1'b1}}, 8'h00, 32'hFFFFFFFF};
    endcase
  endfunction

  function automatic logic [31:0] counter_record(input logic [7:0] address, input logic [23:0] value);
    return {2'b01, address[5:0], value};
  endfunction

endpackage
