module context_slice
  import sabarmati_pkg::*;
  import slice_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  // descriptors from the dispatcher
  input  logic                req_valid,
  input  logic [REQ_W-1:0]    req_data,
  output logic                req_credit,

  // configuration
  input  logic [TICK_W-1:0]   cfg_tick,
  input  logic [OFFSET_W-1:0] cfg_offset,
  input  logic [CROWD_W-1:0]  cfg_crowd_level,

  // allocation requests and grants
  output logic                alloc_valid,
  output logic [ALLOC_W-1:0]  alloc_data,
  input  logic                alloc_credit,
  input  logic                grant_valid,
  input  logic [GRANT_W-1:0]  grant_data,

  // links and splices
  output logic                link_valid,
  output logic [LINK_W-1:0]   link_data,
  input  logic                link_credit,

  // root report and eviction
  output logic                oldest_valid,
  output logic [TICK_W-1:0]   oldest_key,
  output logic                oldest_crowded,
  input  logic                evict_valid,
  output logic                victim_valid,
  output logic [VICTIM_W-1:0] victim_data
);

  logic slice_rst_n;

  reset_register u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (slice_rst_n)
  );

  // pin registers
  logic                req_valid_q;
  request_t            req_data_q;
  logic                alloc_credit_q;
  logic                grant_valid_q;
  grant_t              grant_data_q;
  logic                link_credit_q;
  logic                evict_valid_q;
  logic [TICK_W-1:0]   tick;
  logic [OFFSET_W-1:0] offset;
  logic [CROWD_W-1:0]  crowd_level;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      req_valid_q <= 1'b0;
      alloc_credit_q <= 1'b0;
      grant_valid_q <= 1'b0;
      link_credit_q <= 1'b0;
      evict_valid_q <= 1'b0;
    end else begin
      req_valid_q <= req_valid;
      alloc_credit_q <= alloc_credit;
      grant_valid_q <= grant_valid;
      link_credit_q <= link_credit;
      evict_valid_q <= evict_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_data_q <= req_data;
    grant_data_q <= grant_data;
    tick <= cfg_tick;
    offset <= cfg_offset;
    crowd_level <= cfg_crowd_level;
  end

  // reset sweep of the heap macros
  logic               sweep_active;
  logic [SWEEP_W-1:0] sweep_address;
  logic               sweep_done;

  assign sweep_done = sweep_active && sweep_address == '1;

  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 1'b1;
      sweep_active <= !sweep_done;
    end
  end

  // descriptor queue
  logic     head_valid;
  request_t head;
  logic     head_pop;
  logic     credit_return;

  descriptor_queue u_queue (
    .clk           (clk),
    .rst_n         (slice_rst_n),
    .scan_en       (scan_en),
    .sweep_done    (sweep_done),
    .push          (req_valid_q),
    .push_data     (req_data_q),
    .pop           (head_pop),
    .head_valid    (head_valid),
    .head          (head),
    .credit_return (credit_return)
  );

  // lookup and grant return
  logic                     lookup_slot;
  logic [INDEX_W-1:0]       lookup_index;
  logic                     lookup_reserved;
  logic                     lookup_room;
  logic                     lookup_issue;
  table_word_t              lookup_word;
  logic [COUNT_W-1:0]       lookup_pending;
  logic [ENTRY_W-1:0]       lookup_entry;
  logic                     lookup_append;
  logic                     lookup_opening;
  logic [TAG_W-1:0]         opening_tag;
  logic [SOURCE_W-1:0]      opening_source;
  logic                     grant_update;
  logic [ENTRY_W-1:0]       grant_entry;
  logic                     grant_opening;
  logic                     grant_granted;
  logic [GRANULE_W-1:0]     grant_granule;
  logic [INDEX_W-1:0]       grant_index;
  logic [GRANULE_W-1:0]     grant_tail;
  logic                     link_push;
  link_entry_t              link_entry;
  logic [TRACK_COUNT_W-1:0] link_count;
  logic                     insert_push;
  logic [TICK_W-1:0]        insert_key;
  logic [INDEX_W-1:0]       insert_index;
  logic [TRACK_COUNT_W-1:0] insert_count;
  logic                     release_hit;
  logic [INDEX_W-1:0]       release_index;
  logic [ENTRY_W-1:0]       release_entry;
  logic                     stage_active;
  logic [INDEX_W-1:0]       stage_index;
  logic [LIVE_W-1:0]        live_count;
  alloc_t                   alloc_record;

  // victim unit
  logic                     victim_idle;
  logic                     evict_waiting;
  logic                     evict_busy;
  logic                     busy_valid;
  logic [INDEX_W-1:0]       busy_index;
  logic                     delete_request;
  logic                     delete_root;
  logic [NODE_W-1:0]        delete_node;
  logic                     delete_accept;
  logic                     delete_empty;
  logic [INDEX_W-1:0]       root_index;
  logic                     victim_search;
  logic                     victim_found;
  logic [ENTRY_W-1:0]       victim_found_entry;
  logic                     victim_hold;
  logic [ENTRY_W-1:0]       victim_entry;
  table_word_t              victim_word;
  logic                     victim_loaded;
  logic [COUNT_W-1:0]       victim_pending;
  logic                     splice_request;
  splice_t                  splice_data;
  logic                     splice_accept;
  logic                     clear_valid;
  logic                     clear_evicted;
  logic [INDEX_W-1:0]       clear_index;
  victim_t                  victim_record;

  // heap
  logic                     position_valid;
  logic [INDEX_W-1:0]       position_index;
  logic [NODE_W-1:0]        position_node;
  logic                     position_accept;
  logic                     root_valid;
  logic [TICK_W-1:0]        root_key;

  context_pipeline u_pipeline (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head              (head),
    .head_pop          (head_pop),
    .tick              (tick),
    .offset            (offset),
    .alloc_credit_in   (alloc_credit_q),
    .grant_valid_in    (grant_valid_q),
    .grant_in          (grant_data_q),
    .alloc_valid       (alloc_valid),
    .alloc_data        (alloc_record),
    .lookup_slot       (lookup_slot),
    .lookup_index      (lookup_index),
    .lookup_reserved   (lookup_reserved),
    .lookup_room       (lookup_room),
    .lookup_issue      (lookup_issue),
    .lookup_word       (lookup_word),
    .lookup_pending    (lookup_pending),
    .lookup_entry      (lookup_entry),
    .lookup_append     (lookup_append),
    .lookup_opening    (lookup_opening),
    .opening_tag       (opening_tag),
    .opening_source    (opening_source),
    .grant_update      (grant_update),
    .grant_entry       (grant_entry),
    .grant_opening     (grant_opening),
    .grant_granted     (grant_granted),
    .grant_granule     (grant_granule),
    .grant_index       (grant_index),
    .grant_tail        (grant_tail),
    .link_push         (link_push),
    .link_entry        (link_entry),
    .link_count        (link_count),
    .insert_push       (insert_push),
    .insert_key        (insert_key),
    .insert_index      (insert_index),
    .insert_count      (insert_count),
    .victim_idle       (victim_idle),
    .evict_waiting     (evict_waiting),
    .busy_valid        (busy_valid),
    .busy_index        (busy_index),
    .release_hit       (release_hit),
    .release_index     (release_index),
    .release_entry     (release_entry),
    .stage_active      (stage_active),
    .stage_index       (stage_index),
    .clear_valid       (clear_valid),
    .clear_evicted     (clear_evicted),
    .clear_index       (clear_index),
    .live_count        (live_count)
  );

  assign alloc_data = alloc_record;

  word_buffer u_buffer (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .scan_en            (scan_en),
    .lookup_slot        (lookup_slot),
    .lookup_present     (head_valid),
    .lookup_index       (lookup_index),
    .lookup_reserved    (lookup_reserved),
    .lookup_room        (lookup_room),
    .lookup_issue       (lookup_issue),
    .lookup_word        (lookup_word),
    .lookup_pending     (lookup_pending),
    .lookup_entry       (lookup_entry),
    .lookup_append      (lookup_append),
    .lookup_opening     (lookup_opening),
    .opening_tag        (opening_tag),
    .opening_source     (opening_source),
    .grant_update       (grant_update),
    .grant_entry        (grant_entry),
    .grant_opening      (grant_opening),
    .grant_granted      (grant_granted),
    .grant_granule      (grant_granule),
    .grant_index        (grant_index),
    .grant_tail         (grant_tail),
    .position_valid     (position_valid),
    .position_index     (position_index),
    .position_node      (position_node),
    .position_accept    (position_accept),
    .victim_search      (victim_search),
    .victim_index       (busy_index),
    .victim_found       (victim_found),
    .victim_found_entry (victim_found_entry),
    .victim_hold        (victim_hold),
    .victim_entry       (victim_entry),
    .victim_word        (victim_word),
    .victim_loaded      (victim_loaded),
    .victim_pending     (victim_pending)
  );

  heap u_heap (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .sweep_active   (sweep_active),
    .sweep_address  (sweep_address),
    .insert_push    (insert_push),
    .insert_key     (insert_key),
    .insert_index   (insert_index),
    .insert_count   (insert_count),
    .delete_request (delete_request),
    .delete_root    (delete_root),
    .delete_index   (busy_index),
    .delete_node    (delete_node),
    .delete_accept  (delete_accept),
    .delete_empty   (delete_empty),
    .root_index     (root_index),
    .position_valid (position_valid),
    .position_index (position_index),
    .position_node  (position_node),
    .position_accept(position_accept),
    .root_valid     (root_valid),
    .root_key       (root_key)
  );

  victim_unit u_victim (
    .clk                (clk),
    .rst_n              (slice_rst_n),
    .evict_command      (evict_valid_q),
    .evict_waiting      (evict_waiting),
    .evict_busy         (evict_busy),
    .idle               (victim_idle),
    .release_hit        (release_hit),
    .release_index      (release_index),
    .release_entry      (release_entry),
    .busy_valid         (busy_valid),
    .busy_index         (busy_index),
    .stage_active       (stage_active),
    .stage_index        (stage_index),
    .delete_request     (delete_request),
    .delete_root        (delete_root),
    .delete_node        (delete_node),
    .delete_accept      (delete_accept),
    .delete_empty       (delete_empty),
    .root_index         (root_index),
    .victim_search      (victim_search),
    .victim_found       (victim_found),
    .victim_found_entry (victim_found_entry),
    .victim_hold        (victim_hold),
    .victim_entry       (victim_entry),
    .victim_word        (victim_word),
    .victim_loaded      (victim_loaded),
    .victim_pending     (victim_pending),
    .splice_request     (splice_request),
    .splice_data        (splice_data),
    .splice_accept      (splice_accept),
    .clear_valid        (clear_valid),
    .clear_evicted      (clear_evicted),
    .clear_index        (clear_index),
    .victim_valid       (victim_valid),
    .victim_data        (victim_record)
  );

  assign victim_data = victim_record;

  link_stream u_links (
    .clk            (clk),
    .rst_n          (slice_rst_n),
    .scan_en        (scan_en),
    .link_push      (link_push),
    .link_entry     (link_entry),
    .link_count     (link_count),
    .splice_request (splice_request),
    .splice_data    (splice_data),
    .splice_accept  (splice_accept),
    .link_credit_in (link_credit_q),
    .link_valid     (link_valid),
    .link_data      (link_data)
  );

  // root report
  always_ff @(posedge clk) begin
    if (!slice_rst_n) begin
      req_credit <= 1'b0;
      oldest_valid <= 1'b0;
      oldest_crowded <= 1'b0;
    end else begin
      req_credit <= credit_return;
      oldest_valid <= root_valid && !evict_valid_q && !evict_busy;
      oldest_crowded <= CROWD_W'(live_count) >= crowd_level;
    end
  end

  always_ff @(posedge clk) begin
    oldest_key <= root_key;
  end

  // chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
