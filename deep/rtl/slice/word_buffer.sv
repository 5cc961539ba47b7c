module word_buffer
  import sabarmati_pkg::*;
  import slice_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // lookup, slot L
  output logic                 lookup_slot,
  input  logic                 lookup_present,
  input  logic [INDEX_W-1:0]   lookup_index,
  output logic                 lookup_reserved,
  output logic                 lookup_room,
  input  logic                 lookup_issue,

  // lookup result, the cycle after the issue
  output table_word_t          lookup_word,
  output logic [COUNT_W-1:0]   lookup_pending,
  output logic [ENTRY_W-1:0]   lookup_entry,
  input  logic                 lookup_append,
  input  logic                 lookup_opening,
  input  logic [TAG_W-1:0]     opening_tag,
  input  logic [SOURCE_W-1:0]  opening_source,

  // grant return
  input  logic                 grant_update,
  input  logic [ENTRY_W-1:0]   grant_entry,
  input  logic                 grant_opening,
  input  logic                 grant_granted,
  input  logic [GRANULE_W-1:0] grant_granule,
  output logic [INDEX_W-1:0]   grant_index,
  output logic [GRANULE_W-1:0] grant_tail,

  // heap position writes
  input  logic                 position_valid,
  input  logic [INDEX_W-1:0]   position_index,
  input  logic [NODE_W-1:0]    position_node,
  output logic                 position_accept,

  // victim word
  input  logic                 victim_search,
  input  logic [INDEX_W-1:0]   victim_index,
  output logic                 victim_found,
  output logic [ENTRY_W-1:0]   victim_found_entry,
  input  logic                 victim_hold,
  input  logic [ENTRY_W-1:0]   victim_entry,
  output table_word_t          victim_word,
  output logic                 victim_loaded,
  output logic [COUNT_W-1:0]   victim_pending
);

  typedef enum logic [1:0] {
    FRAME_OPEN,
    FRAME_WRITE,
    FRAME_MAINTAIN
  } frame_t;

  frame_t frame;

  // entry state
  logic [BUFFER_ENTRIES-1:0]               used;
  logic [BUFFER_ENTRIES-1:0]               loaded;
  logic [BUFFER_ENTRIES-1:0]               node_set;
  logic [BUFFER_ENTRIES-1:0]               placing;
  logic [BUFFER_ENTRIES-1:0]               dirty;
  logic [BUFFER_ENTRIES-1:0]               reserved;
  logic [BUFFER_ENTRIES-1:0][COUNT_W-1:0]  pending;
  logic [BUFFER_ENTRIES-1:0][INDEX_W-1:0]  entry_index;
  table_word_t [BUFFER_ENTRIES-1:0]        entry_word;

  // reads in flight
  logic                lookup_stage;
  logic [ENTRY_W-1:0]  lookup_stage_entry;
  logic                fill_stage;
  logic [ENTRY_W-1:0]  fill_stage_entry;

  // table macro
  logic                table_enable;
  logic                table_write;
  logic [INDEX_W-1:0]  table_address;
  table_word_t         table_write_word;
  table_word_t         table_read_word;

  // requests by index
  logic [BUFFER_ENTRIES-1:0] lookup_match;
  logic [BUFFER_ENTRIES-1:0] position_match;
  logic [BUFFER_ENTRIES-1:0] victim_match;
  logic [BUFFER_ENTRIES-1:0] stage_mask;
  logic [BUFFER_ENTRIES-1:0] fill_mask;
  logic [BUFFER_ENTRIES-1:0] hold_mask;
  logic [BUFFER_ENTRIES-1:0] busy;
  logic [BUFFER_ENTRIES-1:0] claimable;

  always_comb begin
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      lookup_match[entry] = used[entry] && lookup_present && entry_index[entry] == lookup_index;
      position_match[entry] = used[entry] && position_valid && entry_index[entry] == position_index;
      victim_match[entry] = used[entry] && victim_search && entry_index[entry] == victim_index;
      stage_mask[entry] = lookup_stage && lookup_stage_entry == ENTRY_W'(entry);
      fill_mask[entry] = fill_stage && fill_stage_entry == ENTRY_W'(entry);
      hold_mask[entry] = victim_hold && victim_entry == ENTRY_W'(entry);
      busy[entry] = dirty[entry] || reserved[entry] || pending[entry] != '0 || stage_mask[entry] || hold_mask[entry];
    end
  end

  // an entry that any request hits in this cycle is kept from a new claim, even when it is idle,
  // so that no index is ever held by two entries
  assign claimable = ~(used & busy) & ~lookup_match & ~position_match & ~victim_match;

  // one claim per cycle: lookup, then heap position, then victim
  logic                lookup_claim;
  logic                position_claim;
  logic                victim_claim;
  logic                claim;
  logic [ENTRY_W-1:0]  claim_entry;
  logic [INDEX_W-1:0]  claim_index;
  logic [ENTRY_W-1:0]  position_entry;

  assign lookup_slot = frame == FRAME_OPEN;
  assign lookup_reserved = |(lookup_match & reserved);
  assign lookup_room = |lookup_match || |claimable;

  assign claim_entry = entry_number(first_set(claimable));
  assign lookup_claim = lookup_issue && !(|lookup_match);
  assign position_claim = !lookup_claim && position_valid && !(|position_match) && |claimable;
  assign victim_claim = !lookup_claim && !position_claim && victim_search && !(|victim_match) && |claimable;
  assign claim = lookup_claim || position_claim || victim_claim;

  always_comb begin
    if (lookup_claim) begin
      claim_index = lookup_index;
    end else if (position_claim) begin
      claim_index = position_index;
    end else begin
      claim_index = victim_index;
    end
  end

  assign position_accept = position_valid && (|position_match || position_claim);
  assign position_entry = |position_match ? entry_number(position_match) : claim_entry;
  assign victim_found = victim_search && (|victim_match || victim_claim);
  assign victim_found_entry = |victim_match ? entry_number(victim_match) : claim_entry;

  // table port
  logic [BUFFER_ENTRIES-1:0] writeback_candidates;
  logic [BUFFER_ENTRIES-1:0] fill_candidates;
  logic [ENTRY_W-1:0]        writeback_entry;
  logic [ENTRY_W-1:0]        fill_entry;
  logic                      writeback;
  logic                      fill;

  // a new context is written once its heap insert has sent the node, which saves a second write,
  // unless the buffer has no other entry to give
  assign writeback_candidates = dirty & loaded & ~(placing & {BUFFER_ENTRIES{|claimable}});
  assign fill_candidates = used & ~loaded & (dirty | hold_mask) & ~stage_mask & ~fill_mask;
  assign writeback_entry = entry_number(first_set(writeback_candidates));
  assign fill_entry = entry_number(first_set(fill_candidates));

  // slot W prefers a write and every other free slot prefers a read
  assign writeback = !lookup_issue && |writeback_candidates && (frame == FRAME_WRITE || !(|fill_candidates));
  assign fill = !lookup_issue && |fill_candidates && !writeback;

  assign table_enable = lookup_issue || writeback || fill;
  assign table_write = writeback;
  assign table_write_word = entry_word[writeback_entry];

  always_comb begin
    if (lookup_issue) begin
      table_address = lookup_index;
    end else if (writeback) begin
      table_address = entry_index[writeback_entry];
    end else begin
      table_address = entry_index[fill_entry];
    end
  end

  single_port_ram_512x64 u_table (
    .clk        (clk),
    .enable     (table_enable),
    .write      (table_write),
    .address    (table_address),
    .write_data (table_write_word),
    .read_data  (table_read_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame <= FRAME_OPEN;
      lookup_stage <= 1'b0;
      fill_stage <= 1'b0;
    end else begin
      if (lookup_issue) begin
        frame <= FRAME_WRITE;
      end else if (frame == FRAME_WRITE) begin
        frame <= FRAME_MAINTAIN;
      end else begin
        frame <= FRAME_OPEN;
      end
      lookup_stage <= lookup_issue;
      fill_stage <= fill;
    end
  end

  always_ff @(posedge clk) begin
    lookup_stage_entry <= |lookup_match ? entry_number(lookup_match) : claim_entry;
    fill_stage_entry <= fill_entry;
  end

  // events per entry
  logic [BUFFER_ENTRIES-1:0] fill_here;
  logic [BUFFER_ENTRIES-1:0] open_here;
  logic [BUFFER_ENTRIES-1:0] add_here;
  logic [BUFFER_ENTRIES-1:0] grant_here;
  logic [BUFFER_ENTRIES-1:0] extend_here;
  logic [BUFFER_ENTRIES-1:0] node_here;
  logic [BUFFER_ENTRIES-1:0] claim_here;
  logic [BUFFER_ENTRIES-1:0] written_here;

  always_comb begin
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      fill_here[entry] = !loaded[entry] && (stage_mask[entry] || fill_mask[entry]);
      open_here[entry] = lookup_opening && stage_mask[entry];
      add_here[entry] = (lookup_append || lookup_opening) && stage_mask[entry];
      grant_here[entry] = grant_update && grant_entry == ENTRY_W'(entry);
      extend_here[entry] = grant_here[entry] && grant_granted;
      node_here[entry] = position_accept && position_entry == ENTRY_W'(entry);
      claim_here[entry] = claim && claim_entry == ENTRY_W'(entry);
      written_here[entry] = writeback && writeback_entry == ENTRY_W'(entry);
    end
  end

  // the lookup decision arrives late, so it only selects between counts that are ready
  logic [BUFFER_ENTRIES-1:0][COUNT_W-1:0] pending_base;

  always_comb begin
    for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
      pending_base[entry] = pending[entry] - COUNT_W'(grant_here[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used <= '0;
      loaded <= '0;
      node_set <= '0;
      placing <= '0;
      dirty <= '0;
      reserved <= '0;
      pending <= '0;
    end else begin
      for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
        if (claim_here[entry]) begin
          used[entry] <= 1'b1;
          loaded[entry] <= 1'b0;
          node_set[entry] <= position_claim;
          placing[entry] <= 1'b0;
          dirty[entry] <= position_claim;
        end else begin
          loaded[entry] <= loaded[entry] || fill_here[entry];
          node_set[entry] <= node_set[entry] || node_here[entry];
          placing[entry] <= (placing[entry] || (extend_here[entry] && grant_opening)) && !node_here[entry];
          dirty[entry] <= (dirty[entry] && !written_here[entry]) || extend_here[entry] || node_here[entry];
        end
        reserved[entry] <= (reserved[entry] || open_here[entry]) && !(grant_here[entry] && grant_opening);
        pending[entry] <= add_here[entry] ? pending_base[entry] + 1'b1 : pending_base[entry];
      end
    end
  end

  // entry words, merged field by field
  for (genvar entry = 0; entry < BUFFER_ENTRIES; entry++) begin : g_entry
    table_word_t        word_next;
    table_word_t        stored_word;
    logic [INDEX_W-1:0] stored_index;
    logic               load;
    logic               entry_clk;

    always_comb begin
      word_next = stored_word;
      if (fill_here[entry]) begin
        word_next.tag = table_read_word.tag;
        word_next.source = table_read_word.source;
        word_next.head = table_read_word.head;
        word_next.tail = table_read_word.tail;
        word_next.count = table_read_word.count;
        if (!node_set[entry]) begin
          word_next.node = table_read_word.node;
        end
      end
      if (open_here[entry]) begin
        word_next.tag = opening_tag;
        word_next.source = opening_source;
      end
      if (extend_here[entry]) begin
        word_next.tail = grant_granule;
        if (grant_opening) begin
          word_next.head = grant_granule;
          word_next.count = COUNT_W'(1);
          word_next.node = '0;
        end else begin
          word_next.count = stored_word.count + 1'b1;
        end
      end
      if (node_here[entry]) begin
        word_next.node = position_node;
      end
    end

    // the lookup entry is clocked at every decision, which keeps the late decision off the gate enable
    assign load = claim_here[entry] || stage_mask[entry] || fill_here[entry] || extend_here[entry] || node_here[entry];

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_word <= word_next;
      stored_index <= claim_here[entry] ? claim_index : stored_index;
    end

    assign entry_word[entry] = stored_word;
    assign entry_index[entry] = stored_index;
  end

  // lookup result: the buffer holds the latest word once it is loaded
  assign lookup_entry = lookup_stage_entry;
  assign lookup_word = loaded[lookup_stage_entry] ? entry_word[lookup_stage_entry] : table_read_word;
  assign lookup_pending = pending[lookup_stage_entry];

  assign grant_index = entry_index[grant_entry];
  assign grant_tail = entry_word[grant_entry].tail;

  assign victim_word = entry_word[victim_entry];
  assign victim_loaded = loaded[victim_entry];
  assign victim_pending = pending[victim_entry];

endmodule
