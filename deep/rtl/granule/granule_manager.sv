module granule_manager
  import sabarmati_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [3:0]                    scan_in,
  output logic [3:0]                    scan_out,

  // allocation requests and grants, one lane per slice
  input  logic [SLICES-1:0]             alloc_valid,
  input  logic [SLICES*ALLOC_W-1:0]     alloc_data,
  output logic [SLICES-1:0]             alloc_credit,
  output logic [SLICES-1:0]             grant_valid,
  output logic [SLICES*GRANT_W-1:0]     grant_data,

  // links and splices, one lane per slice
  input  logic [SLICES-1:0]             link_valid,
  input  logic [SLICES*LINK_W-1:0]      link_data,
  output logic [SLICES-1:0]             link_credit,

  // configuration writes and counter reads
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [CFG_ADDR_W-1:0]         cfg_addr,
  input  logic [CFG_DATA_W-1:0]         cfg_data,
  output logic                          cfg_read_valid,
  output logic [COUNTER_W-1:0]          cfg_read_data,
  output logic                          cfg_ready,
  output logic [FREE_COUNT_W-1:0]       free_count,

  // buffer-manager link
  output logic                          bm_tx_valid,
  output logic [63:0]                   bm_tx_data,
  input  logic                          bm_rx_valid,
  input  logic [7:0]                    bm_rx_data
);

  localparam int INITIAL_CREDITS = (ALLOC_CREDITS > LINK_CREDITS) ? ALLOC_CREDITS : LINK_CREDITS;
  localparam int INITIAL_W = $clog2(INITIAL_CREDITS + 1);

  // notice bit and quota bank of the source, which arbitration reads first
  localparam logic [ALLOC_W-1:0] ALLOC_EARLY = {1'b1, {(ALLOC_W - 1 - SOURCE_W - INDEX_W){1'b0}},
                                                2'b11, {(SOURCE_W - 2 + INDEX_W){1'b0}}};

  // splice bit and bank of the from granule
  localparam logic [LINK_W-1:0] LINK_EARLY = {1'b1, {(LINK_W - 4){1'b0}}, 3'b111};

  logic                         reset_n;
  logic                         sweeping;
  logic                         sweep_done;
  logic                         sweep_last;
  logic [7:0]                   sweep_index;
  logic [INITIAL_W-1:0]         credits_left;
  logic                         initial_alloc_credit;
  logic                         initial_link_credit;

  logic [SLICES-1:0]            alloc_head_valid;
  logic [SLICES*ALLOC_W-1:0]    alloc_head;
  logic [SLICES-1:0]            alloc_take;
  logic [SLICES-1:0]            link_head_valid;
  logic [SLICES*LINK_W-1:0]     link_head;
  logic [SLICES-1:0]            link_is_splice;
  logic [SLICES-1:0]            link_take;
  logic [SLICES-1:0]            bank_take;
  logic [SLICES-1:0]            splice_take;

  logic                         splice_list_valid;
  logic                         splice_list_done;
  logic                         splice_quota_valid;
  logic                         splice_quota_done;
  logic [GRANULE_W-1:0]         splice_head;
  logic [GRANULE_W-1:0]         splice_tail;
  logic [COUNT_W-1:0]           splice_count;
  logic [SOURCE_W-1:0]          splice_source;

  logic                         list_bank_valid;
  logic                         list_bank_write;
  logic [GRANULE_W-1:0]         list_bank_granule;
  logic [GRANULE_W-1:0]         list_bank_next;
  logic [GRANULE_W-1:0]         list_read_next;
  logic                         prefetch_valid;
  logic [GRANULE_W-1:0]         prefetch_granule;
  logic                         prefetch_take;
  logic                         free_empty;

  logic [8*FREE_COUNT_W-1:0]    class_limit;
  logic                         grant_event;
  logic                         refusal_event;
  logic [CAUSE_W-1:0]           refusal_cause;
  logic                         release_event;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  reset_register u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (reset_n)
  );

  // memory sweep, one word of every bank per cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweeping <= 1'b1;
      sweep_done <= 1'b0;
      sweep_index <= '0;
    end else if (sweeping) begin
      sweep_index <= sweep_index + 1'b1;
      if (sweep_last) begin
        sweeping <= 1'b0;
        sweep_done <= 1'b1;
      end
    end
  end

  assign sweep_last = sweeping && (sweep_index == 8'hff);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_ready <= 1'b0;
    end else begin
      cfg_ready <= sweep_done;
    end
  end

  // initial credits, one a cycle once the sweep has ended
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_left <= INITIAL_W'(INITIAL_CREDITS);
    end else if (sweep_done && (credits_left != '0)) begin
      credits_left <= credits_left - 1'b1;
    end
  end

  assign initial_alloc_credit = sweep_done && (credits_left > INITIAL_W'(INITIAL_CREDITS - ALLOC_CREDITS));
  assign initial_link_credit = sweep_done && (credits_left > INITIAL_W'(INITIAL_CREDITS - LINK_CREDITS));

  // lane queues
  for (genvar lane = 0; lane < SLICES; lane++) begin : gen_lane
    granule_lane_queue #(
      .WIDTH (ALLOC_W),
      .DEPTH (ALLOC_CREDITS),
      .EARLY (ALLOC_EARLY)
    ) u_alloc_queue (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .in_valid       (alloc_valid[lane]),
      .in_data        (alloc_data[lane*ALLOC_W +: ALLOC_W]),
      .head_valid     (alloc_head_valid[lane]),
      .head_data      (alloc_head[lane*ALLOC_W +: ALLOC_W]),
      .take           (alloc_take[lane]),
      .initial_credit (initial_alloc_credit),
      .credit         (alloc_credit[lane])
    );

    granule_lane_queue #(
      .WIDTH (LINK_W),
      .DEPTH (LINK_CREDITS),
      .EARLY (LINK_EARLY)
    ) u_link_queue (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .in_valid       (link_valid[lane]),
      .in_data        (link_data[lane*LINK_W +: LINK_W]),
      .head_valid     (link_head_valid[lane]),
      .head_data      (link_head[lane*LINK_W +: LINK_W]),
      .take           (link_take[lane]),
      .initial_credit (initial_link_credit),
      .credit         (link_credit[lane])
    );

    assign link_is_splice[lane] = link_head[lane*LINK_W + LINK_W - 1];
  end

  assign link_take = bank_take | splice_take;

  granule_splice_slot u_splice (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .lane_valid     (link_head_valid & link_is_splice),
    .lane_head      (link_head),
    .lane_take      (splice_take),
    .list_valid     (splice_list_valid),
    .list_done      (splice_list_done),
    .quota_valid    (splice_quota_valid),
    .quota_done     (splice_quota_done),
    .splice_head    (splice_head),
    .splice_tail    (splice_tail),
    .splice_count   (splice_count),
    .splice_source  (splice_source),
    .release_event  (release_event)
  );

  granule_free_list u_free_list (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .sweep_done       (sweep_done),
    .sweep_last       (sweep_last),
    .splice_valid     (splice_list_valid),
    .splice_head      (splice_head),
    .splice_tail      (splice_tail),
    .splice_count     (splice_count),
    .splice_done      (splice_list_done),
    .bank_valid       (list_bank_valid),
    .bank_write       (list_bank_write),
    .bank_granule     (list_bank_granule),
    .bank_next        (list_bank_next),
    .read_next        (list_read_next),
    .prefetch_valid   (prefetch_valid),
    .prefetch_granule (prefetch_granule),
    .prefetch_take    (prefetch_take),
    .free_empty       (free_empty),
    .free_count       (free_count)
  );

  granule_link_banks u_link_banks (
    .clk          (clk),
    .rst_n        (reset_n),
    .sweeping     (sweeping),
    .sweep_index  (sweep_index),
    .lane_valid   (link_head_valid & ~link_is_splice),
    .lane_head    (link_head),
    .lane_take    (bank_take),
    .list_valid   (list_bank_valid),
    .list_write   (list_bank_write),
    .list_granule (list_bank_granule),
    .list_next    (list_bank_next),
    .read_next    (list_read_next)
  );

  granule_grant_pipeline u_grant (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .sweeping         (sweeping),
    .sweep_index      (sweep_index),
    .alloc_valid      (alloc_head_valid),
    .alloc_head       (alloc_head),
    .alloc_take       (alloc_take),
    .splice_valid     (splice_quota_valid),
    .splice_source    (splice_source),
    .splice_count     (splice_count),
    .splice_done      (splice_quota_done),
    .prefetch_valid   (prefetch_valid),
    .prefetch_granule (prefetch_granule),
    .free_empty       (free_empty),
    .prefetch_take    (prefetch_take),
    .class_limit      (class_limit),
    .bm_rx_valid      (bm_rx_valid),
    .bm_rx_data       (bm_rx_data),
    .bm_tx_valid      (bm_tx_valid),
    .bm_tx_data       (bm_tx_data),
    .grant_valid      (grant_valid),
    .grant_data       (grant_data),
    .grant_event      (grant_event),
    .refusal_event    (refusal_event),
    .refusal_cause    (refusal_cause)
  );

  granule_registers u_registers (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .cfg_read_valid (cfg_read_valid),
    .cfg_read_data  (cfg_read_data),
    .class_limit    (class_limit),
    .free_count     (free_count),
    .grant_event    (grant_event),
    .refusal_event  (refusal_event),
    .refusal_cause  (refusal_cause),
    .release_event  (release_event)
  );

endmodule
