module heap
  import sabarmati_pkg::*;
  import slice_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     sweep_active,
  input  logic [SWEEP_W-1:0]       sweep_address,

  // inserts from opening grants
  input  logic                     insert_push,
  input  logic [TICK_W-1:0]        insert_key,
  input  logic [INDEX_W-1:0]       insert_index,
  output logic [TRACK_COUNT_W-1:0] insert_count,

  // deletes from the victim unit
  input  logic                     delete_request,
  input  logic                     delete_root,
  input  logic [INDEX_W-1:0]       delete_index,
  input  logic [NODE_W-1:0]        delete_node,
  output logic                     delete_accept,
  output logic                     delete_empty,
  output logic [INDEX_W-1:0]       root_index,

  // table positions of entries in levels 7 and 8
  output logic                     position_valid,
  output logic [INDEX_W-1:0]       position_index,
  output logic [NODE_W-1:0]        position_node,
  input  logic                     position_accept,

  // root report
  output logic                     root_valid,
  output logic [TICK_W-1:0]        root_key
);

  // nodes are numbered from 1 at the root, so the children of node m are 2m and 2m + 1, and pair p
  // holds nodes 2p and 2p + 1 (pairs 0 to 63 in flops, 64 to 127 in level 7, 128 to 255 in level 8)

  localparam int FLOP_PAIR_W = $clog2(FLOP_PAIRS);
  localparam int LEVEL7_ADDRESS_W = FLOP_PAIR_W;
  localparam int LEVEL8_ADDRESS_W = FLOP_PAIR_W + 1;
  localparam int LEVEL7_FIRST = FLOP_NODES + 1;
  localparam int LEVEL8_FIRST = 2 * LEVEL7_FIRST;

  // a pair number has one bit more than a node, since the children of level 8 lie past the heap
  typedef logic [NODE_W:0] pair_number_t;

  function automatic logic [FLOP_PAIRS-1:0] flop_pair_select(pair_number_t pair_number);
    logic [FLOP_PAIRS-1:0] select;
    select = '0;
    if (pair_number < pair_number_t'(FLOP_PAIRS)) begin
      select[pair_number[FLOP_PAIR_W-1:0]] = 1'b1;
    end
    return select;
  endfunction

  function automatic logic in_level7(pair_number_t pair_number);
    return pair_number >= pair_number_t'(LEVEL7_FIRST / 2) && pair_number < pair_number_t'(LEVEL8_FIRST / 2);
  endfunction

  function automatic logic in_level8(pair_number_t pair_number);
    return pair_number >= pair_number_t'(LEVEL8_FIRST / 2) && pair_number < pair_number_t'(LEVEL8_FIRST);
  endfunction

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LAST,
    STATE_CHECK,
    STATE_UP,
    STATE_DOWN
  } state_t;

  state_t            state;
  logic [NODE_W-1:0] size;
  logic [NODE_W-1:0] node;
  logic [NODE_W-1:0] last;
  logic [NODE_W-1:0] target;
  logic              inserting;
  heap_entry_t       mover;

  // flop levels
  logic [FLOP_NODES:1]        node_valid;
  heap_entry_t [FLOP_NODES:0] flop_entry;
  logic [FLOP_NODES:1]        index_match;

  // queued inserts and position writes
  logic                       insert_valid;
  logic [TICK_W-1:0]          queued_key;
  logic [INDEX_W-1:0]         queued_index;
  logic                       insert_pop;
  logic                       queued_release;
  logic                       position_push;
  logic [1:0]                 position_count;
  logic                       insert_rest;

  // pair of this step, selected by registers that were decoded in the step before
  logic [FLOP_PAIRS-1:0]      pair_select;
  logic                       pair_level7;
  logic                       pair_level8;
  logic [63:0]                level7_read_data;
  logic [63:0]                level8_read_data;
  heap_pair_t                 flop_pair;
  heap_pair_t                 pair;

  always_comb begin
    flop_pair = '0;
    for (int flop_pair_number = 0; flop_pair_number < FLOP_PAIRS; flop_pair_number++) begin
      flop_pair = flop_pair | ({PAIR_W{pair_select[flop_pair_number]}}
        & {flop_entry[2 * flop_pair_number + 1], flop_entry[2 * flop_pair_number]});
    end
  end

  assign pair = flop_pair
    | ({PAIR_W{pair_level7}} & level7_read_data[PAIR_W-1:0])
    | ({PAIR_W{pair_level8}} & level8_read_data[PAIR_W-1:0]);

  // one level step: both children and the parent side compared in parallel
  heap_entry_t parent;
  heap_entry_t child;
  heap_entry_t last_entry;
  logic        above_root;
  logic        up_move;
  logic        right_first;
  logic        odd_down;
  logic        even_down;
  logic        down_move;

  assign above_root = node != NODE_W'(1);
  assign up_move = above_root && (node[1] ? older(mover.key, pair.odd.key) : older(mover.key, pair.even.key));
  assign right_first = pair.odd.valid && older(pair.odd.key, pair.even.key);
  assign odd_down = older(pair.odd.key, mover.key);
  assign even_down = pair.even.valid && older(pair.even.key, mover.key);
  assign down_move = right_first ? odd_down : even_down;
  assign parent = node[1] ? pair.odd : pair.even;
  assign child = right_first ? pair.odd : pair.even;
  assign last_entry = last[0] ? pair.odd : pair.even;

  // release position: the flop levels by index, levels 7 and 8 from the table word
  logic [NODE_W-1:0] matched_node;
  logic              delete_allowed;
  logic              insert_start;

  always_comb begin
    matched_node = '0;
    for (int flop_node = 1; flop_node <= FLOP_NODES; flop_node++) begin
      if (index_match[flop_node]) begin
        matched_node = matched_node | NODE_W'(flop_node);
      end
    end
  end

  assign delete_allowed = delete_root ? !(size == '0 && insert_valid) : !queued_release;
  assign delete_accept = state == STATE_IDLE && !sweep_active && position_count == '0 && delete_request && delete_allowed;
  assign delete_empty = size == '0;
  assign root_index = flop_entry[1].index;
  assign insert_start = state == STATE_IDLE && !sweep_active && position_count == '0 && !delete_accept && insert_valid;
  assign insert_pop = insert_start;

  // sequencing
  // every step names two pairs for the next read from registers alone, and the compare of this step only
  // chooses between them, so the decode of the flop pair select stays off the compare path. Steps up and
  // down read the next pair whether or not the entry moves, which keeps the compare off the read enables.
  state_t            state_next;
  logic [NODE_W-1:0] size_next;
  logic [NODE_W-1:0] node_next;
  logic [NODE_W-1:0] last_next;
  logic [NODE_W-1:0] target_next;
  heap_entry_t       mover_next;
  pair_number_t      read_default;
  pair_number_t      read_alternative;
  logic              read_alternative_taken;
  logic              read_wanted;
  pair_number_t      read_next;
  logic              position_write;

  always_comb begin
    state_next = state;
    size_next = size;
    node_next = node;
    last_next = last;
    target_next = target;
    mover_next = mover;
    read_default = '0;
    read_alternative = '0;
    read_wanted = 1'b0;
    position_write = 1'b0;

    case (state)
      STATE_IDLE: begin
        if (delete_accept && size != '0) begin
          if (delete_root) begin
            target_next = NODE_W'(1);
          end else if (|index_match) begin
            target_next = matched_node;
          end else begin
            target_next = delete_node;
          end
          last_next = size;
          size_next = size - 1'b1;
          read_default = pair_number_t'(size) >> 1;
          read_wanted = 1'b1;
          state_next = STATE_LAST;
        end else if (insert_start) begin
          mover_next.valid = 1'b1;
          mover_next.key = queued_key;
          mover_next.index = queued_index;
          node_next = size + 1'b1;
          size_next = size + 1'b1;
          read_default = pair_number_t'(size + 1'b1) >> 2;
          read_wanted = 1'b1;
          state_next = STATE_UP;
        end
      end

      // take the last entry out and clear its node
      STATE_LAST: begin
        mover_next = last_entry;
        node_next = target;
        if (target == last) begin
          state_next = STATE_IDLE;
        end else if (target == NODE_W'(1)) begin
          read_default = pair_number_t'(1);
          read_wanted = 1'b1;
          state_next = STATE_DOWN;
        end else begin
          read_default = pair_number_t'(target) >> 2;
          read_wanted = 1'b1;
          state_next = STATE_CHECK;
        end
      end

      // the moved entry goes up if it is older than the parent of the hole, else down. The hole takes the
      // moved entry in either case, which keeps the compare off the bank clock enables, and a step down
      // writes the hole again.
      STATE_CHECK: begin
        read_default = pair_number_t'(node);
        read_alternative = pair_number_t'(node) >> 3;
        read_wanted = 1'b1;
        if (up_move) begin
          position_write = 1'b1;
          node_next = node >> 1;
          state_next = STATE_UP;
        end else begin
          state_next = STATE_DOWN;
        end
      end

      STATE_UP: begin
        read_default = pair_number_t'(node) >> 3;
        read_wanted = 1'b1;
        position_write = 1'b1;
        if (up_move) begin
          node_next = node >> 1;
        end else begin
          state_next = STATE_IDLE;
        end
      end

      STATE_DOWN: begin
        read_default = {node, 1'b0};
        read_alternative = {node, 1'b1};
        read_wanted = 1'b1;
        position_write = 1'b1;
        if (down_move) begin
          node_next = {node[NODE_W-2:0], right_first};
        end else begin
          state_next = STATE_IDLE;
        end
      end

      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  assign read_alternative_taken = (state == STATE_CHECK && up_move) || (state == STATE_DOWN && right_first);
  assign read_next = read_alternative_taken ? read_alternative : read_default;

  // writes of a step
  logic              write_enable;
  logic [NODE_W-1:0] write_node;
  heap_entry_t       write_entry;

  assign write_enable = state == STATE_LAST || state == STATE_CHECK || state == STATE_UP || state == STATE_DOWN;
  assign write_node = state == STATE_LAST ? last : node;

  always_comb begin
    case (state)
      STATE_LAST: write_entry = '0;
      STATE_DOWN: write_entry = down_move ? child : mover;
      default: write_entry = up_move ? parent : mover;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      size <= '0;
    end else begin
      state <= state_next;
      size <= size_next;
    end
  end

  // next pair select
  logic level7_read;
  logic level8_read;

  assign level7_read = read_wanted && (read_alternative_taken ? in_level7(read_alternative) : in_level7(read_default));
  assign level8_read = read_wanted && (read_alternative_taken ? in_level8(read_alternative) : in_level8(read_default));

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      inserting <= insert_start;
    end
    node <= node_next;
    last <= last_next;
    target <= target_next;
    mover <= mover_next;
    pair_select <= read_alternative_taken ? flop_pair_select(read_alternative) : flop_pair_select(read_default);
    pair_level7 <= level7_read;
    pair_level8 <= level8_read;
  end

  // flop levels, one gated bank per node
  for (genvar flop_node = 1; flop_node <= FLOP_NODES; flop_node++) begin : g_node
    logic               load;
    logic               node_clk;
    logic [TICK_W-1:0]  stored_key;
    logic [INDEX_W-1:0] stored_index;

    assign load = write_enable && write_node == NODE_W'(flop_node);

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (node_clk)
    );

    always_ff @(posedge node_clk) begin
      stored_key <= write_entry.key;
      stored_index <= write_entry.index;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        node_valid[flop_node] <= 1'b0;
      end else if (load) begin
        node_valid[flop_node] <= write_entry.valid;
      end
    end

    assign flop_entry[flop_node] = {node_valid[flop_node], stored_key, stored_index};
    assign index_match[flop_node] = node_valid[flop_node] && stored_index == delete_index;
  end

  assign flop_entry[0] = '0;

  logic [PAIR_W-1:0] pair_write_mask;

  assign pair_write_mask = write_node[0] ? {{PAIR_W/2{1'b1}}, {PAIR_W/2{1'b0}}} : {{PAIR_W/2{1'b0}}, {PAIR_W/2{1'b1}}};

  // level 7, one child pair of a level 6 node per word, upper 16 bits unused
  logic                        level7_write;
  logic [LEVEL7_ADDRESS_W-1:0] level7_write_address;
  logic [PAIR_W-1:0]           level7_write_mask;

  assign level7_write = sweep_active || (write_enable && write_node >= NODE_W'(LEVEL7_FIRST) && write_node < NODE_W'(LEVEL8_FIRST));
  assign level7_write_address = sweep_active ? sweep_address[LEVEL7_ADDRESS_W-1:0] : write_node[LEVEL7_ADDRESS_W:1];
  assign level7_write_mask = sweep_active ? '1 : pair_write_mask;

  register_file_64x64 u_level7 (
    .clk           (clk),
    .read_enable   (level7_read),
    .read_address  (read_next[LEVEL7_ADDRESS_W-1:0]),
    .read_data     (level7_read_data),
    .write_enable  (level7_write),
    .write_address (level7_write_address),
    .write_mask    ({{64 - PAIR_W{1'b0}}, level7_write_mask}),
    .write_data    ({{64 - PAIR_W{1'b0}}, sweep_active ? '0 : {write_entry, write_entry}})
  );

  // level 8, one child pair of a level 7 node per word, upper 16 bits unused
  logic                        level8_write;
  logic [LEVEL8_ADDRESS_W-1:0] level8_write_address;
  logic [PAIR_W-1:0]           level8_write_mask;

  assign level8_write = sweep_active || (write_enable && write_node >= NODE_W'(LEVEL8_FIRST));
  assign level8_write_address = sweep_active ? sweep_address[LEVEL8_ADDRESS_W-1:0] : write_node[LEVEL8_ADDRESS_W:1];
  assign level8_write_mask = sweep_active ? '1 : pair_write_mask;

  register_file_128x64 u_level8 (
    .clk           (clk),
    .read_enable   (level8_read),
    .read_address  (read_next[LEVEL8_ADDRESS_W-1:0]),
    .read_data     (level8_read_data),
    .write_enable  (level8_write),
    .write_address (level8_write_address),
    .write_mask    ({{64 - PAIR_W{1'b0}}, level8_write_mask}),
    .write_data    ({{64 - PAIR_W{1'b0}}, sweep_active ? '0 : {write_entry, write_entry}})
  );

  // every entry moved into level 7 or 8 sends its node to the table word, and so does a new context
  // wherever it comes to rest, since its table word waits for that node
  assign insert_rest = inserting && state == STATE_UP && !up_move;
  assign position_push = position_write && write_entry.valid && (write_node >= NODE_W'(LEVEL7_FIRST) || insert_rest);

  track_fifo #(
    .WIDTH (INDEX_W + NODE_W),
    .DEPTH (3)
  ) u_positions (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (position_push),
    .push_data  ({write_entry.index, write_node}),
    .pop        (position_accept),
    .head_valid (position_valid),
    .head_data  ({position_index, position_node}),
    .count      (position_count)
  );

  insert_queue u_inserts (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (insert_push),
    .push_key    (insert_key),
    .push_index  (insert_index),
    .pop         (insert_pop),
    .head_valid  (insert_valid),
    .head_key    (queued_key),
    .head_index  (queued_index),
    .count       (insert_count),
    .query_index (delete_index),
    .query_hit   (queued_release)
  );

  // the root word is stale from the removal of the root until the first step below it has written it
  assign root_valid = size != '0
    && !(state == STATE_LAST && target == NODE_W'(1))
    && !(state == STATE_DOWN && node == NODE_W'(1))
    && !(state == STATE_UP && node == NODE_W'(1));
  assign root_key = flop_entry[1].key;

endmodule
