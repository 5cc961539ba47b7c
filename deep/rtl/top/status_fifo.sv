module status_fifo
  import sabarmati_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // reservations
  input  logic [SLICES-1:0]          evict_pick,
  input  logic [1:0]                 evict_cause,
  input  logic                       read_issue,
  input  logic [5:0]                 read_addr,
  input  logic                       read_evicted,
  output logic [SLICES-1:0]          outstanding,
  output logic [SLICES-1:0]          returned,
  output logic                       read_outstanding,
  output logic                       room,
  output logic                       room_two,

  // records from the partitions
  input  logic [SLICES-1:0]          victim_valid,
  input  logic [SLICES*VICTIM_W-1:0] victim_data,
  input  logic                       cfg_read_valid,
  input  logic [COUNTER_W-1:0]       cfg_read_data,

  // status stream
  output logic                       stat_valid,
  input  logic                       stat_ready,
  output logic [31:0]                stat_data
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int SOURCE_AT = INDEX_W;
  localparam int COUNT_AT = INDEX_W + SOURCE_W;

  logic [1:0]           cause [SLICES];
  logic [SLICES-1:0]    victim_arrived;
  logic [VICTIM_W-1:0]  victim_q [SLICES];
  logic [SLICES-1:0]    victim_empty;
  logic                 read_arrived;
  logic [5:0]           read_addr_q;
  logic                 read_evicted_q;
  logic [COUNTER_W-1:0] evicted_count;
  logic                 victim_push;
  logic [COUNTER_W-1:0] read_value;

  logic [SLICES-1:0]    victim_ask;
  logic [SLICES-1:0]    victim_waiting;
  logic [SLICES-1:0]    victim_grant_next;
  logic [SLICES-1:0]    victim_grant;
  logic                 read_ask;
  logic                 read_waiting;
  logic                 read_grant_next;
  logic                 read_grant;

  logic                 push;
  logic                 dropped;
  logic [31:0]          push_record;
  logic                 staged;
  logic [31:0]          staged_record;
  logic [POINTER_W:0]   write_pointer;
  logic [POINTER_W:0]   read_pointer;
  logic [31:0]          entry [DEPTH];
  logic                 take;
  logic                 taken;
  logic [DEPTH-1:0]     room_level;
  logic [1:0]           freed;
  logic [1:0]           reserved;

  // victims owed by each slice
  for (genvar s = 0; s < SLICES; s++) begin : slice_record

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[s] <= 1'b0;
        victim_arrived[s] <= 1'b0;
      end else begin
        outstanding[s] <= evict_pick[s] | (outstanding[s] & !victim_grant[s]);
        victim_arrived[s] <= victim_valid[s];
      end
    end

    always_ff @(posedge clk) begin
      if (evict_pick[s]) begin
        cause[s] <= evict_cause;
      end
    end

    gated_register #(.WIDTH(VICTIM_W)) u_victim (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (victim_valid[s]),
      .d       (victim_data[s*VICTIM_W +: VICTIM_W]),
      .q       (victim_q[s])
    );

    assign returned[s] = victim_arrived[s] & outstanding[s];
    assign victim_ask[s] = returned[s] | victim_waiting[s];

    // a count of zero answers an eviction that found the heap empty
    assign victim_empty[s] = (victim_q[s][VICTIM_W-1 -: COUNT_W] == '0);

  end

  // counter read owed by the granule manager
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_outstanding <= 1'b0;
      read_arrived <= 1'b0;
    end else begin
      read_outstanding <= read_issue | (read_outstanding & !read_grant);
      read_arrived <= cfg_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_addr_q <= read_addr;
      read_evicted_q <= read_evicted;
    end
  end

  gated_register #(.WIDTH(COUNTER_W)) u_read_value (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (cfg_read_valid),
    .d       (cfg_read_data),
    .q       (read_value)
  );

  assign read_ask = (read_arrived & read_outstanding) | read_waiting;

  // one record a cycle, counter record first, then the lower slice
  always_comb begin
    read_grant_next = read_ask;
    victim_grant_next = '0;
    for (int s = SLICES - 1; s >= 0; s--) begin
      if (victim_ask[s]) begin
        victim_grant_next = '0;
        victim_grant_next[s] = !read_ask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_grant <= 1'b0;
      victim_waiting <= '0;
      victim_grant <= '0;
    end else begin
      read_waiting <= read_ask & !read_grant_next;
      read_grant <= read_grant_next;
      victim_waiting <= victim_ask & ~victim_grant_next;
      victim_grant <= victim_grant_next;
    end
  end

  // granted record
  // index bit 8 of a victim goes in bit 31, since bit 30 tells victim records from counter records
  always_comb begin
    push_record = {32{read_grant}} & {2'b01, read_addr_q, read_evicted_q ? evicted_count : read_value};
    for (int s = 0; s < SLICES; s++) begin
      push_record |= {32{victim_grant[s]}}
                   & {victim_q[s][8], 1'b0, 2'(s), victim_q[s][7:0], victim_q[s][SOURCE_AT +: SOURCE_W],
                      victim_q[s][COUNT_AT +: COUNT_W], cause[s]};
    end
  end

  assign victim_push = |(victim_grant & ~victim_empty);
  assign push = read_grant | victim_push;
  assign dropped = |(victim_grant & victim_empty);

  // contexts evicted
  // counted here as each victim record enters the FIFO, ahead of any later counter record. The granule
  // manager takes splices one at a time, so under a burst from four slices its count lagged records that
  // had already left the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evicted_count <= '0;
    end else if (victim_push) begin
      evicted_count <= evicted_count + 1'b1;
    end
  end

  // staging register, so that the record mux does not drive every slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else begin
      staged <= push;
    end
  end

  gated_register #(.WIDTH(32)) u_staged (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (push),
    .d       (push_record),
    .q       (staged_record)
  );

  // record slots
  for (genvar i = 0; i < DEPTH; i++) begin : slot

    gated_register #(.WIDTH(32)) u_entry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (staged & (write_pointer[POINTER_W-1:0] == i)),
      .d       (staged_record),
      .q       (entry[i])
    );

  end

  // output register
  assign take = (write_pointer != read_pointer) & (!stat_valid | stat_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stat_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (POINTER_W + 1)'(staged);
      read_pointer <= read_pointer + (POINTER_W + 1)'(take);
      stat_valid <= take | (stat_valid & !stat_ready);
    end
  end

  gated_register #(.WIDTH(32)) u_output (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (take),
    .d       (entry[read_pointer[POINTER_W-1:0]]),
    .q       (stat_data)
  );

  // free slots
  // a slot is reserved by the pick or counter read that needs it and freed a cycle after its record
  // reaches the output register, which keeps stat_ready off the eviction path
  assign reserved = 2'(|evict_pick) + 2'(read_issue);
  assign freed = 2'(taken) + 2'(dropped);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
      room_level <= '1;
    end else begin
      taken <= take;
      case ({freed, reserved})
        4'b0001, 4'b0110: room_level <= room_level >> 1;
        4'b0010: room_level <= room_level >> 2;
        4'b0100, 4'b1001: room_level <= {room_level[DEPTH-2:0], 1'b1};
        4'b1000: room_level <= {room_level[DEPTH-3:0], 2'b11};
        default: ;
      endcase
    end
  end

  // the room shown in the cycle of a pick already counts its slot
  assign room = (|evict_pick) ? room_level[1] : room_level[0];
  assign room_two = (|evict_pick) ? room_level[2] : room_level[1];

endmodule
