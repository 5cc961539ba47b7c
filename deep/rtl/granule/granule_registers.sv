module granule_registers
  import sabarmati_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // configuration writes and counter reads
  input  logic                      cfg_valid,
  input  logic                      cfg_write,
  input  logic [CFG_ADDR_W-1:0]     cfg_addr,
  input  logic [CFG_DATA_W-1:0]     cfg_data,
  output logic                      cfg_read_valid,
  output logic [COUNTER_W-1:0]      cfg_read_data,

  output logic [8*FREE_COUNT_W-1:0] class_limit,
  input  logic [FREE_COUNT_W-1:0]   free_count,

  // counted events
  input  logic                      grant_event,
  input  logic                      refusal_event,
  input  logic [CAUSE_W-1:0]        refusal_cause,
  input  logic                      release_event
);

  localparam int LIMIT_W = FREE_COUNT_W;
  localparam int COUNTERS = 8;
  localparam logic [LIMIT_W-1:0] LIMIT_RESET = LIMIT_W'(256);

  logic                   request_valid;
  logic                   request_write;
  logic [CFG_ADDR_W-1:0]  request_address;
  logic [LIMIT_W-1:0]     request_data;
  logic [COUNTERS:1]      counter_event;
  logic [COUNTERS:1][COUNTER_W-1:0] counters;
  logic [COUNTER_W-1:0]   read_value;

  // pin register, of which the class limits use the low 12 data bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_address <= cfg_addr;
    request_data <= cfg_data[LIMIT_W-1:0];
  end

  // class limits
  for (genvar limit = 0; limit < 8; limit++) begin : gen_limit
    logic               limit_clk;
    logic               load;
    logic [LIMIT_W-1:0] value;

    assign load = request_valid && request_write && (request_address == CFG_CLASS_LIMIT + CFG_ADDR_W'(limit));

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (limit_clk)
    );

    always_ff @(posedge limit_clk) begin
      if (!rst_n) begin
        value <= LIMIT_RESET;
      end else begin
        value <= request_data;
      end
    end

    assign class_limit[limit*LIMIT_W +: LIMIT_W] = value;
  end

  // statistics bank
  assign counter_event[STAT_GRANTED] = grant_event;
  assign counter_event[STAT_INDEX_CONFLICT] = refusal_event && (refusal_cause == CAUSE_INDEX_CONFLICT);
  assign counter_event[STAT_SLICE_FULL] = refusal_event && (refusal_cause == CAUSE_SLICE_FULL);
  assign counter_event[STAT_CONTEXT_FULL] = refusal_event && (refusal_cause == CAUSE_CONTEXT_FULL);
  assign counter_event[STAT_FREE_EMPTY] = refusal_event && (refusal_cause == CAUSE_FREE_EMPTY);
  assign counter_event[STAT_RELEASED] = release_event;
  assign counter_event[STAT_EVICTED] = 1'b0;
  assign counter_event[STAT_CEILING] = refusal_event && (refusal_cause == CAUSE_CEILING);

  for (genvar counter = 1; counter <= COUNTERS; counter++) begin : gen_counter
    // contexts evicted are counted at the top, as their victim records enter the status FIFO
    if (counter == STAT_EVICTED) begin : g_top
      assign counters[counter] = '0;
    end else begin : g_bank
      logic                 counter_clk;
      logic [COUNTER_W-1:0] value;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (counter_event[counter] || !rst_n),
        .scan_en   (scan_en),
        .gated_clk (counter_clk)
      );

      always_ff @(posedge counter_clk) begin
        if (!rst_n) begin
          value <= '0;
        end else begin
          value <= value + 1'b1;
        end
      end

      assign counters[counter] = value;
    end
  end

  // counter read; 0x00 reads the free count, unused addresses read zero
  always_comb begin
    read_value = '0;
    if (request_address == '0) begin
      read_value = COUNTER_W'(free_count);
    end
    for (int counter = 1; counter <= COUNTERS; counter++) begin
      if (request_address == CFG_ADDR_W'(counter)) begin
        read_value = counters[counter];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_read_valid <= 1'b0;
    end else begin
      cfg_read_valid <= request_valid && !request_write;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && !request_write) begin
      cfg_read_data <= read_value;
    end
  end

endmodule
