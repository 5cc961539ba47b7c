module granule_splice_slot
  import sabarmati_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // splice heads of the four lanes
  input  logic [SLICES-1:0]        lane_valid,
  input  logic [SLICES*LINK_W-1:0] lane_head,
  output logic [SLICES-1:0]        lane_take,

  // held splice
  output logic                     list_valid,
  input  logic                     list_done,
  output logic                     quota_valid,
  input  logic                     quota_done,
  output logic [GRANULE_W-1:0]     splice_head,
  output logic [GRANULE_W-1:0]     splice_tail,
  output logic [COUNT_W-1:0]       splice_count,
  output logic [SOURCE_W-1:0]      splice_source,

  output logic                     release_event
);

  typedef struct packed {
    logic                 splice;
    logic                 released;
    logic [SOURCE_W-1:0]  source;
    logic [COUNT_W-1:0]   count;
    logic [GRANULE_W-1:0] tail;
    logic [GRANULE_W-1:0] head;
  } splice_t;

  splice_t [SLICES-1:0] head;
  splice_t              winner;
  logic [SLICES-1:0]    request;
  logic                 load;
  logic                 load_clk;

  assign head = lane_head;

  // a new splice is taken once both parts of the last one are done
  assign request = (list_valid || quota_valid) ? '0 : lane_valid;
  assign load = (request != '0);

  granule_round_robin #(.WIDTH(SLICES)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (load),
    .grant   (lane_take)
  );

  always_comb begin
    winner = '0;
    for (int lane = 0; lane < SLICES; lane++) begin
      if (lane_take[lane]) begin
        winner = winner | head[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid <= 1'b0;
      quota_valid <= 1'b0;
    end else if (load) begin
      list_valid <= 1'b1;
      quota_valid <= 1'b1;
    end else begin
      if (list_done) begin
        list_valid <= 1'b0;
      end
      if (quota_done) begin
        quota_valid <= 1'b0;
      end
    end
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (load_clk)
  );

  always_ff @(posedge load_clk) begin
    splice_head <= winner.head;
    splice_tail <= winner.tail;
    splice_count <= winner.count;
    splice_source <= winner.source;
  end

  assign release_event = load && winner.released;

endmodule
