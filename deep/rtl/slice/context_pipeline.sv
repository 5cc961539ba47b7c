module context_pipeline
  import sabarmati_pkg::*;
  import slice_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // descriptor queue
  input  logic                     head_valid,
  input  request_t                 head,
  output logic                     head_pop,

  // configuration
  input  logic [TICK_W-1:0]        tick,
  input  logic [OFFSET_W-1:0]      offset,

  // granule manager, registered at the pins
  input  logic                     alloc_credit_in,
  input  logic                     grant_valid_in,
  input  grant_t                   grant_in,
  output logic                     alloc_valid,
  output alloc_t                   alloc_data,

  // word buffer, lookup
  input  logic                     lookup_slot,
  output logic [INDEX_W-1:0]       lookup_index,
  input  logic                     lookup_reserved,
  input  logic                     lookup_room,
  output logic                     lookup_issue,
  input  table_word_t              lookup_word,
  input  logic [COUNT_W-1:0]       lookup_pending,
  input  logic [ENTRY_W-1:0]       lookup_entry,
  output logic                     lookup_append,
  output logic                     lookup_opening,
  output logic [TAG_W-1:0]         opening_tag,
  output logic [SOURCE_W-1:0]      opening_source,

  // word buffer, grant return
  output logic                     grant_update,
  output logic [ENTRY_W-1:0]       grant_entry,
  output logic                     grant_opening,
  output logic                     grant_granted,
  output logic [GRANULE_W-1:0]     grant_granule,
  input  logic [INDEX_W-1:0]       grant_index,
  input  logic [GRANULE_W-1:0]     grant_tail,

  // links and heap inserts
  output logic                     link_push,
  output link_entry_t              link_entry,
  input  logic [TRACK_COUNT_W-1:0] link_count,
  output logic                     insert_push,
  output logic [TICK_W-1:0]        insert_key,
  output logic [INDEX_W-1:0]       insert_index,
  input  logic [TRACK_COUNT_W-1:0] insert_count,

  // victim unit
  input  logic                     victim_idle,
  input  logic                     evict_waiting,
  input  logic                     busy_valid,
  input  logic [INDEX_W-1:0]       busy_index,
  output logic                     release_hit,
  output logic [INDEX_W-1:0]       release_index,
  output logic [ENTRY_W-1:0]       release_entry,
  output logic                     stage_active,
  output logic [INDEX_W-1:0]       stage_index,
  input  logic                     clear_valid,
  input  logic                     clear_evicted,
  input  logic [INDEX_W-1:0]       clear_index,

  output logic [LIVE_W-1:0]        live_count
);

  localparam int CREDIT_W = $clog2(ALLOC_CREDITS + 1);

  logic [INDEXES-1:0]         context_valid;
  logic [LIVE_W-1:0]          occupied_count;
  logic [CREDIT_W-1:0]        alloc_credits;
  logic [TRACK_COUNT_W-1:0]   outstanding_count;
  logic                       outstanding_valid;
  logic [ENTRY_W:0]           outstanding_head;
  request_t                   stage_request;

  // issue, slot L
  logic held;
  logic [TRACK_COUNT_W:0] link_load;
  logic [TRACK_COUNT_W:0] insert_load;
  logic track_room;
  logic fragment_ready;
  logic release_ready;

  // a reserved index waits for its opening grant, and a busy index for its victim
  assign lookup_index = head.index;
  assign held = lookup_reserved || (busy_valid && busy_index == head.index);
  assign link_load = {1'b0, outstanding_count} + {1'b0, link_count};
  assign insert_load = {1'b0, outstanding_count} + {1'b0, insert_count};
  assign track_room = link_load < (TRACK_COUNT_W + 1)'(TRACK_DEPTH) && insert_load < (TRACK_COUNT_W + 1)'(TRACK_DEPTH);
  assign fragment_ready = alloc_credits != '0 && track_room;
  assign release_ready = victim_idle && !evict_waiting;
  assign lookup_issue = lookup_slot && head_valid && !held && lookup_room
                     && (head.is_release ? release_ready : fragment_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_active <= 1'b0;
    end else begin
      stage_active <= lookup_issue;
    end
  end

  // loaded whenever a lookup can start, which keeps the late issue off the gate enable
  logic stage_clk;

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (lookup_slot && head_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_request <= head;
  end

  // decision
  logic context_live;
  logic same_flow;
  logic conflict;
  logic context_full;
  logic slice_full;
  logic opening;
  logic notice;
  logic fragment;
  logic [CAUSE_W-1:0] cause;

  assign context_live = context_valid[stage_request.index];
  assign same_flow = lookup_word.tag == stage_request.tag && lookup_word.source == stage_request.source;
  assign conflict = context_live && !same_flow;

  // count + pending never passes 255, so reaching 255 is count == ~pending
  assign context_full = context_live && same_flow && lookup_word.count == ~lookup_pending;
  assign slice_full = !context_live && occupied_count == LIVE_W'(CONTEXTS);
  assign opening = !context_live && !slice_full;
  assign notice = conflict || context_full || slice_full;

  always_comb begin
    if (conflict) begin
      cause = CAUSE_INDEX_CONFLICT;
    end else if (slice_full) begin
      cause = CAUSE_SLICE_FULL;
    end else if (context_full) begin
      cause = CAUSE_CONTEXT_FULL;
    end else begin
      cause = '0;
    end
  end

  assign fragment = stage_active && !stage_request.is_release;
  assign lookup_append = fragment && !notice && context_live;
  assign lookup_opening = fragment && opening;
  assign opening_tag = stage_request.tag;
  assign opening_source = stage_request.source;
  assign head_pop = stage_active;

  assign release_hit = stage_active && stage_request.is_release && context_live && same_flow;
  assign release_index = stage_request.index;
  assign release_entry = lookup_entry;
  assign stage_index = stage_request.index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= fragment;
    end
  end

  always_ff @(posedge clk) begin
    alloc_data.notice <= notice;
    alloc_data.cause <= cause;
    alloc_data.opening <= opening;
    alloc_data.frag_id <= stage_request.frag_id;
    alloc_data.class_id <= stage_request.class_id;
    alloc_data.source <= stage_request.source;
    alloc_data.index <= stage_request.index;
  end

  // requests awaiting their grant, in order
  track_fifo #(
    .WIDTH (ENTRY_W + 1),
    .DEPTH (TRACK_DEPTH),
    .GATED (1'b0)
  ) u_outstanding (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .push       (fragment && !notice),
    .push_data  ({lookup_entry, opening}),
    .pop        (grant_update),
    .head_valid (outstanding_valid),
    .head_data  (outstanding_head),
    .count      (outstanding_count)
  );

  // grant return
  logic opening_granted;
  logic opening_refused;

  assign grant_update = grant_valid_in && outstanding_valid;
  assign grant_entry = outstanding_head[ENTRY_W:1];
  assign grant_opening = outstanding_head[0];
  assign grant_granted = grant_in.granted;
  assign grant_granule = grant_in.granule;
  assign opening_granted = grant_update && grant_opening && grant_granted;
  assign opening_refused = grant_update && grant_opening && !grant_granted;

  assign link_push = grant_update && !grant_opening && grant_granted;
  assign link_entry.to = grant_granule;
  assign link_entry.from = grant_tail;

  assign insert_push = opening_granted;
  assign insert_key = grant_in.over_quota ? tick - TICK_W'(offset) : tick;
  assign insert_index = grant_index;

  // live and reserved contexts
  // a released context leaves the count at its lookup and an evicted one with its splice, which keeps a
  // full slice in descriptor order, and the late lookup decision only selects between ready counts
  logic [LIVE_W-1:0]   occupied_base;
  logic [CREDIT_W-1:0] credits_base;

  assign occupied_base = occupied_count - LIVE_W'(opening_refused) - LIVE_W'(clear_valid && clear_evicted);
  assign credits_base = alloc_credits + CREDIT_W'(alloc_credit_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_valid <= '0;
      live_count <= '0;
      occupied_count <= '0;
      alloc_credits <= '0;
    end else begin
      for (int index = 0; index < INDEXES; index++) begin
        if (opening_granted && grant_index == INDEX_W'(index)) begin
          context_valid[index] <= 1'b1;
        end else if (clear_valid && clear_index == INDEX_W'(index)) begin
          context_valid[index] <= 1'b0;
        end
      end
      live_count <= live_count + LIVE_W'(opening_granted) - LIVE_W'(clear_valid);
      if (lookup_opening) begin
        occupied_count <= occupied_base + 1'b1;
      end else if (release_hit) begin
        occupied_count <= occupied_base - 1'b1;
      end else begin
        occupied_count <= occupied_base;
      end
      alloc_credits <= lookup_issue && !head.is_release ? credits_base - 1'b1 : credits_base;
    end
  end

endmodule
