module granule_grant_pipeline
  import sabarmati_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         sweeping,
  input  logic [7:0]                   sweep_index,

  // allocation heads of the four lanes
  input  logic [SLICES-1:0]            alloc_valid,
  input  logic [SLICES*ALLOC_W-1:0]    alloc_head,
  output logic [SLICES-1:0]            alloc_take,

  // quota part of the held splice
  input  logic                         splice_valid,
  input  logic [SOURCE_W-1:0]          splice_source,
  input  logic [COUNT_W-1:0]           splice_count,
  output logic                         splice_done,

  // prefetch queue
  input  logic                         prefetch_valid,
  input  logic [GRANULE_W-1:0]         prefetch_granule,
  input  logic                         free_empty,
  output logic                         prefetch_take,

  input  logic [8*FREE_COUNT_W-1:0]    class_limit,

  // buffer-manager link
  input  logic                         bm_rx_valid,
  input  logic [7:0]                   bm_rx_data,
  output logic                         bm_tx_valid,
  output logic [63:0]                  bm_tx_data,

  output logic [SLICES-1:0]            grant_valid,
  output logic [SLICES*GRANT_W-1:0]    grant_data,

  output logic                         grant_event,
  output logic                         refusal_event,
  output logic [CAUSE_W-1:0]           refusal_cause
);

  localparam int HELD_W = FREE_COUNT_W;
  localparam int QUOTA_BANKS = 4;
  localparam int CREDIT_W = 9;

  typedef struct packed {
    logic                 notice;
    logic [CAUSE_W-1:0]   cause;
    logic                 opening;
    logic [FRAG_ID_W-1:0] frag_id;
    logic [CLASS_W-1:0]   quota_class;
    logic [SOURCE_W-1:0]  source;
    logic [INDEX_W-1:0]   index;
  } request_t;

  typedef struct packed {
    logic                 splice;
    logic                 notice;
    logic                 granted;
    logic [1:0]           lane;
    logic [CAUSE_W-1:0]   cause;
    logic                 opening;
    logic [FRAG_ID_W-1:0] frag_id;
    logic [SOURCE_W-1:0]  source;
    logic [INDEX_W-1:0]   index;
    logic [GRANULE_W-1:0] granule;
    logic [CLASS_W-1:0]   quota_class;
    logic [COUNT_W-1:0]   count;
    logic                 bypass;
  } stage_t;

  request_t [SLICES-1:0]      head;
  logic [7:0][HELD_W-1:0]     limits;
  logic [SLICES-1:0]          eligible;
  logic [SLICES-1:0]          lane_request;
  request_t                   winner;
  logic [1:0]                 winner_lane;
  logic                       issue;
  logic                       issue_request;
  logic                       take;
  logic                       splice_go;
  logic [SOURCE_W-1:0]        read_source;
  logic [QUOTA_BANKS-1:0]     quota_busy;

  logic                       rx_valid;
  logic [7:0]                 rx_data;
  logic [CREDIT_W-1:0]        credits;
  logic [CREDIT_W:0]          credit_sum;

  logic                       stage_valid;
  stage_t                     stage_next;
  stage_t                     stage;
  logic                       stage_clk;

  logic [QUOTA_BANKS-1:0][31:0] quota_read_data;
  logic [HELD_W-1:0]          held;
  logic                       over_quota;
  logic                       ceiling;
  logic                       granted;
  logic                       give_back;
  logic                       returned_valid;
  logic [GRANULE_W-1:0]       returned_granule;
  logic [HELD_W-1:0]          held_next;
  logic                       record;
  logic [GRANULE_W-1:0]       granted_granule;
  logic                       record_clk;
  logic                       record_granted;
  logic [CAUSE_W-1:0]         record_cause;
  logic [FRAG_ID_W-1:0]       record_frag_id;
  logic [1:0]                 record_lane;
  logic [INDEX_W-1:0]         record_index;
  logic [SOURCE_W-1:0]        record_source;
  logic                       record_opening;
  logic [GRANULE_W-1:0]       record_granule;
  logic [10:0]                record_held;

  logic                       write_valid;
  logic [SOURCE_W-1:0]        write_source;
  logic [HELD_W-1:0]          write_held;
  logic [31:0]                quota_write_data;

  assign head = alloc_head;
  assign limits = class_limit;

  // credit count of the buffer-manager link
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= bm_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_data <= bm_rx_data;
  end

  assign credit_sum = {1'b0, credits} + (rx_valid ? {2'b0, rx_data} : '0) - {{CREDIT_W{1'b0}}, issue};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credit_sum[CREDIT_W] ? '1 : credit_sum[CREDIT_W-1:0];
    end
  end

  // arbitration and quota address
  for (genvar lane = 0; lane < SLICES; lane++) begin : gen_eligible
    assign eligible[lane] = alloc_valid[lane] && (credits != '0)
                            && (head[lane].notice
                                || (!quota_busy[head[lane].source[9:8]] && (prefetch_valid || free_empty)));
  end

  // a splice is rare and holds the only splice slot, so it goes first
  assign splice_go = splice_valid && !quota_busy[splice_source[9:8]];
  assign lane_request = splice_go ? '0 : eligible;

  granule_round_robin #(.WIDTH(SLICES)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (lane_request),
    .advance (lane_request != '0),
    .grant   (alloc_take)
  );

  always_comb begin
    winner = '0;
    winner_lane = '0;
    for (int lane = 0; lane < SLICES; lane++) begin
      if (alloc_take[lane]) begin
        winner = winner | head[lane];
        winner_lane = winner_lane | 2'(lane);
      end
    end
  end

  assign issue = (alloc_take != '0);
  assign issue_request = issue && !winner.notice;

  // a granule given back by a ceiling refusal goes to the next grant ahead of the prefetch queue, so
  // that grants keep the order of the free list
  assign take = issue_request && (prefetch_valid || returned_valid);
  assign prefetch_take = take && !returned_valid && !give_back;
  assign splice_done = splice_go;
  assign read_source = splice_go ? splice_source : winner.source;

  always_comb begin
    stage_next.splice = splice_go;
    stage_next.notice = winner.notice;
    stage_next.granted = take;
    stage_next.lane = winner_lane;
    stage_next.cause = winner.cause;
    stage_next.opening = winner.opening;
    stage_next.frag_id = winner.frag_id;
    stage_next.source = read_source;
    stage_next.index = winner.index;
    stage_next.granule = give_back ? stage.granule : (returned_valid ? returned_granule : prefetch_granule);
    stage_next.quota_class = winner.quota_class;
    stage_next.count = splice_count;
    stage_next.bypass = stage_valid && (granted || stage.splice) && (stage.source == read_source);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= issue || splice_go;
    end
  end

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (issue || splice_go),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= stage_next;
  end

  // quota banks
  assign quota_write_data = {{(32 - HELD_W){1'b0}}, sweeping ? '0 : write_held};

  // the address is an AND-OR of exclusive terms so that alloc_take, which
  // arrives last, passes two gates only
  for (genvar bank = 0; bank < QUOTA_BANKS; bank++) begin : gen_quota
    logic              splice_here;
    logic [SLICES-1:0] lane_here;
    logic              read_here;
    logic              write_here;
    logic [7:0]        address;

    assign splice_here = splice_go && (splice_source[9:8] == 2'(bank));
    for (genvar lane = 0; lane < SLICES; lane++) begin : gen_lane
      assign lane_here[lane] = alloc_take[lane] && !head[lane].notice && (head[lane].source[9:8] == 2'(bank));
    end
    assign read_here = splice_here || (lane_here != '0);
    assign write_here = write_valid && (write_source[9:8] == 2'(bank));
    assign quota_busy[bank] = write_here;

    always_comb begin
      address = ({8{sweeping}} & sweep_index)
                | ({8{write_here}} & write_source[7:0])
                | ({8{splice_here}} & splice_source[7:0]);
      for (int lane = 0; lane < SLICES; lane++) begin
        address = address | ({8{lane_here[lane]}} & head[lane].source[7:0]);
      end
    end

    single_port_ram_256x32 u_quota (
      .clk        (clk),
      .enable     (sweeping || read_here || write_here),
      .write      (sweeping || write_here),
      .address    (address),
      .write_data (quota_write_data),
      .read_data  (quota_read_data[bank])
    );
  end

  // quota compare
  // a count written back in the cycle after the read is newer than the bank word and is
  // taken instead, with the source match found one cycle ahead
  assign held = stage.bypass ? write_held : quota_read_data[stage.source[9:8]][HELD_W-1:0];
  assign over_quota = (held >= limits[stage.quota_class]);

  // per-source ceiling: held >= 2 x limit, compared without forming the doubled limit
  assign ceiling = !stage.splice && !stage.notice && (held[HELD_W-1:1] >= limits[stage.quota_class]);
  assign granted = stage.granted && !ceiling;
  assign give_back = stage_valid && stage.granted && ceiling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_valid <= 1'b0;
    end else if (give_back) begin
      returned_valid <= !take;
    end else if (take) begin
      returned_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (give_back) begin
      returned_granule <= stage.granule;
    end
  end

  assign held_next = stage.splice ? held - HELD_W'(stage.count) : held + 1'b1;

  // grant register
  assign record = stage_valid && !stage.splice;
  assign granted_granule = granted ? stage.granule : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bm_tx_valid <= 1'b0;
      grant_valid <= '0;
    end else begin
      bm_tx_valid <= record;
      for (int lane = 0; lane < SLICES; lane++) begin
        grant_valid[lane] <= record && !stage.notice && (stage.lane == 2'(lane));
      end
    end
  end

  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (record),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_granted <= granted;
    record_cause <= granted ? '0 : refusal_cause;
    record_frag_id <= stage.frag_id;
    record_lane <= stage.lane;
    record_index <= stage.index;
    record_source <= stage.source;
    record_opening <= stage.opening && granted;
    record_granule <= granted_granule;
    record_held <= stage.notice ? '0 : (held[11] ? 11'h7ff : held[10:0]);
  end

  // index bit 8 takes the upper bit of the release's two-bit kind field, which only ever held 1 or 2,
  // so bit 62 alone tells a grant from a refusal
  assign bm_tx_data = {record_index[8], record_granted, record_cause, record_frag_id, record_lane,
                       record_index[7:0], record_source, record_opening, record_held, record_granule};

  for (genvar lane = 0; lane < SLICES; lane++) begin : gen_grant
    always_ff @(posedge clk) begin
      if (record && !stage.notice && (stage.lane == 2'(lane))) begin
        grant_data[lane*GRANT_W +: GRANT_W] <= {over_quota, granted, granted_granule};
      end
    end
  end

  // quota write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage_valid && (granted || stage.splice);
    end
  end

  always_ff @(posedge clk) begin
    write_source <= stage.source;
    write_held <= held_next;
  end

  // counter events
  assign grant_event = stage_valid && granted;
  assign refusal_event = record && !granted;
  assign refusal_cause = stage.notice ? stage.cause : (ceiling ? CAUSE_CEILING : CAUSE_FREE_EMPTY);

endmodule
