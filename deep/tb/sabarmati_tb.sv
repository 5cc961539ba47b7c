module sabarmati_tb;
  import sabarmati_tb_pkg::*;

  localparam int PROGRAM_WORDS = 32768;
  localparam int EPOCHS = 65536;
  localparam int SLOTS = 4 * INDEXES;
  localparam int GRANULES = 2048;
  localparam int INITIAL_CREDITS = 32;
  localparam int SWEEP_CYCLES = 256;
  localparam int RESET_SETTLE = 4;
  localparam int STALL_LIMIT = 40000;
  localparam int ERROR_LIMIT = 20;
  localparam int HISTORY = 8192;
  localparam int CONFIG_SETTLE = 16;
  localparam int RELEASE_SETTLE = 64;
  localparam int GRANT_SLACK = 16;
  localparam int DECISION_FLOW = 256;
  localparam longint TICK_UNIT = 65536;
  localparam int CREDIT_LAG = 4;
  localparam int HEAP_REACH = 128;

  logic         clk;
  logic         rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         bm_tx_valid;
  logic [63:0]  bm_tx_data;
  logic         bm_rx_valid;
  logic [7:0]   bm_rx_data;
  logic         stat_valid;
  logic         stat_ready;
  logic [31:0]  stat_data;
  logic [23:0]  scan_out;

  sabarmati_ree dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .bm_tx_valid (bm_tx_valid),
    .bm_tx_data  (bm_tx_data),
    .bm_rx_valid (bm_rx_valid),
    .bm_rx_data  (bm_rx_data),
    .stat_valid  (stat_valid),
    .stat_ready  (stat_ready),
    .stat_data   (stat_data),
    .scan_en     (1'b0),
    .scan_in     (24'h000000),
    .scan_out    (scan_out)
  );

  // run selection

  string test_name;
  string period_text;
  real period_ns;
  realtime half_period;
  logic [63:0] random_state;
  int unsigned seed_argument;
  int max_cycles;
  int error_limit;
  int trace_slot;
  logic trace_status;
  logic trace_all;

  initial begin
    if ($value$plusargs("period_ns=%s", period_text)) begin
      period_ns = period_text.atoreal();
    end else begin
      period_ns = 1.12;
    end
    half_period = period_ns * 0.5 * 1ns;
    clk = 1'b0;
    forever begin
      #(half_period);
      clk = ~clk;
    end
  end

  // bench state

  int unsigned cycle;
  int errors;
  logic finished;

  logic [191:0] program_memory [0:PROGRAM_WORDS-1];
  int program_length;
  int pc;
  logic op_loaded;
  logic [191:0] current_op;
  int op_phase;
  int op_timer;
  int op_index;
  logic program_done;

  logic offering;
  logic offer_taken;
  logic [127:0] offer_descriptor;
  logic [23:0] offer_arg;
  logic [31:0] offer_expect;
  int unsigned offer_cycle;
  int unsigned last_seed_write;
  int unsigned last_fragment_take;
  logic [15:0] next_fragment_id;

  logic reset_driven;
  int reset_low_count;
  int sweep_count;
  logic checking;
  int resets_seen;
  logic [63:0] seed_shadow;

  // stat_ready and credit drivers
  int stat_mode;
  int stat_parameter;
  int stat_timer;
  int credit_mode;
  int credit_parameter;
  int credit_timer;
  int initial_credit_timer;
  logic early_credits;
  int credit_count;
  int credit_high;
  int credit_add;
  int credit_pending [CREDIT_LAG];
  int credits_owed;
  int credits_returned;
  int saturate_step;
  logic stat_stalled;
  logic [31:0] stat_stalled_data;

  // descriptors taken and not yet answered, per slice
  typedef struct packed {
    logic [31:0] sequence_number;
    logic        is_release;
    logic [15:0] fragment_id;
    logic [8:0]  index;
    logic [14:0] tag;
    logic [9:0]  source;
    logic [2:0]  traffic_class;
    logic [7:0]  mask;
    logic        held_valid;
    logic [10:0] held;
    logic [31:0] taken_cycle;
    logic [63:0] taken_fast;
    logic [63:0] taken_slow;
  } pending_t;

  pending_t slice_queue [4][$];
  int unsigned next_sequence [4];

  // a victim record is matched once its slice has answered every descriptor taken before it arrived
  typedef struct packed {
    logic [31:0] record;
    logic [31:0] mark;
    logic [31:0] cycle;
  } waiting_victim_t;

  waiting_victim_t victim_wait [4][$];

  // counter reads in flight, then answered and waiting for every event up to their record
  typedef struct packed {
    logic [7:0]  address;
    logic [31:0] taken_cycle;
    logic [31:0] answer_cycle;
    logic [23:0] value;
    logic [31:0] free_low;
    logic [31:0] free_high;
  } counter_check_t;

  counter_check_t counter_queue [$];
  counter_check_t counter_answers [$];

  // counted events: a record, or a release as the bench applied it
  typedef struct packed {
    logic [7:0]  address;
    logic [31:0] taken_cycle;
    logic [31:0] record_cycle;
    logic [10:0] slot;
    logic        lost;
  } event_t;

  event_t event_log [$];
  int epoch_release_event [EPOCHS];

  // configuration values with the cycle of each write, per register
  localparam int REGISTERS = 16;
  localparam int REG_SEED_HIGH = 1;
  localparam int REG_LOW = 2;
  localparam int REG_HIGH = 3;
  localparam int REG_TIMEOUT = 4;
  localparam int REG_PERIOD = 5;
  localparam int REG_OFFSET = 6;
  localparam int REG_CROWD = 7;
  localparam int REG_CLASS_LIMIT = 8;

  int unsigned config_cycle [REGISTERS][$];
  int config_value [REGISTERS][$];

  // tick bounds in 1/65536 tick, and a clock that runs only while both streams flow
  longint tick_fast;
  longint tick_slow;
  int slow_pause_left;
  int unsigned flow_clock;
  int stat_low_age;
  longint history_fast [HISTORY];
  longint history_slow [HISTORY];
  int unsigned history_flow [HISTORY];
  int history_load [4][HISTORY];
  int history_free [HISTORY];

  // granules held as the bench sees them, and chains closed but maybe not yet returned
  int held_total;
  int source_held [1024];
  typedef struct packed {
    logic [31:0] flow;
    logic [9:0]  source;
    logic [8:0]  count;
  } close_note_t;
  close_note_t recent_closes [$];

  // granules of contexts freed since the streams were last idle, whose chains may still be on their way,
  // and a granule given back at the ceiling that no grant has taken yet
  int closed_unsettled;
  logic ceiling_waiting;

  // contexts as seen at the ports, one epoch per opening grant
  int current_epoch [SLOTS];
  int await_list [SLOTS][$];
  int epoch_total;
  logic [10:0] epoch_slot [EPOCHS];
  logic [14:0] epoch_tag [EPOCHS];
  logic [9:0] epoch_source [EPOCHS];
  int epoch_count [EPOCHS];
  logic epoch_live [EPOCHS];
  logic epoch_freed [EPOCHS];
  logic epoch_victim [EPOCHS];
  logic [31:0] epoch_opened [EPOCHS];
  logic [31:0] epoch_taken_cycle [EPOCHS];
  logic [31:0] epoch_record_cycle [EPOCHS];
  longint epoch_record_fast [EPOCHS];
  longint epoch_record_slow [EPOCHS];
  longint epoch_taken_fast [EPOCHS];
  longint epoch_taken_slow [EPOCHS];
  int unsigned epoch_record_flow [EPOCHS];
  int epoch_offset_low [EPOCHS];
  int epoch_offset_high [EPOCHS];
  int granule_epoch [GRANULES];
  int slice_live [4];

  // free list as segments: the reset order (segment 0), then each returned chain under its epoch,
  // whole and in grant order
  localparam int FREE_SLOTS = 8192;
  localparam int RESET_SEGMENT = 0;
  localparam int VICTIM_RETURN = 8;
  localparam int unsigned NEVER = 32'hFFFFFFFF;
  logic free_order_open;
  logic free_slot_taken [FREE_SLOTS];
  int free_slot_next;
  int granule_slot [GRANULES];
  int granule_segment [GRANULES];
  int granule_chain_next [GRANULES];
  int epoch_head [EPOCHS];
  int epoch_tail [EPOCHS];
  int unsigned epoch_last_grant [EPOCHS];
  int segment_start [EPOCHS];
  int segment_length [EPOCHS];
  int segment_taken [EPOCHS];
  int segment_low [EPOCHS];
  int segment_high [EPOCHS];
  int unsigned segment_early [EPOCHS];
  int unsigned segment_late [EPOCHS];
  logic segment_overtaken [EPOCHS];
  int open_segments [$];
  logic segment_order [longint];
  int free_order_segment [4];
  int free_order_rank [4];
  int last_evicted [4];

  logic [31:0] segment_victims [$];

  // pressure and age victims held against an older context of a slice that may have had no eviction
  // in flight, judged once every eviction decided with them has had time to send its record
  typedef struct packed {
    logic [31:0] record;
    logic [31:0] start;
    logic [31:0] deadline;
    logic [31:0] other;
    logic [31:0] gap;
  } cross_check_t;

  cross_check_t cross_checks [$];
  int unsigned slice_active [4];

  int refusals_by_cause [1:5];

  // report figures
  int fragments_taken;
  int releases_taken;
  int handshakes;
  int records_seen;
  int grants_seen;
  int openings_seen;
  int refusals_seen;
  int model_checked;
  int held_checked;
  int victims_seen;
  int victims_by_cause [0:3];
  int victims_expected;
  int counters_seen;
  int counters_checked;
  int victim_order_checks;
  int cross_slice_compared;
  int cross_slice_older;
  int age_checks;
  int load_checks;
  int held_bounds;
  int settled_drains;
  int releases_applied;
  int releases_ignored;
  int releases_lost;
  int granules_reused_early;
  int free_order_checked;
  int free_order_chained;
  int free_order_unknown;
  int deferred_victims;
  int latency_max;
  int blocked_reads;
  int free_reads;
  int free_reads_exact;
  int free_expected;
  int unsigned last_progress;
  int unsigned quiet_cycles;
  int unsigned mark_cycle [0:7];
  int mark_handshakes [0:7];
  int unsigned first_flood_victim;
  int unsigned last_flood_victim;
  int flood_victims;
  logic in_flood_window;

  // records of indexes 256 to 511 matched in full, the most contexts one slice held as the records show them,
  // and the refusals for a full slice with the reads of counter 0x03 between marks 5 and 6. a victim record is
  // matched late, so under evictions the bench can count one or two contexts more than the slice holds
  int upper_grants;
  int upper_refusals;
  int upper_victims;
  int slice_contexts;
  int live_expected;
  logic full_window;
  int full_refusals;
  int full_count_read;

  // reporting

  task automatic fail(input string group, input string message);
    if (finished) begin
      return;
    end
    $display("ERROR cycle %0d %s: %s", cycle, group, message);
    errors++;
    if (errors >= error_limit && !finished) begin
      $display("%0d errors, run stopped", errors);
      $display("BENCH FAIL");
      finished = 1'b1;
      $finish;
    end
  endtask

  task automatic trace(input logic [10:0] slot, input string message);
    if (int'(slot) == trace_slot || trace_all) begin
      $display("trace cycle %0d slice %0d index %0d: %s", cycle, slot[10:9], slot[8:0], message);
    end
  endtask

  function automatic logic [63:0] draw();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  // one draw a statement, and none inside a conditional operator, because simulators differ in the
  // order and the number of operands that they evaluate
  function automatic logic [127:0] draw_wide();
    logic [127:0] value;
    value[63:0] = draw();
    value[127:64] = draw();
    return value;
  endfunction

  function automatic logic [95:0] draw_key();
    logic [127:0] value;
    value = draw_wide();
    return value[95:0];
  endfunction

  function automatic logic [9:0] draw_source();
    logic [63:0] value;
    value = draw();
    return value[9:0];
  endfunction

  function automatic logic [2:0] draw_class();
    logic [63:0] value;
    value = draw();
    return value[2:0];
  endfunction

  function automatic int draw_below(input int limit);
    logic [63:0] value;
    value = draw();
    return int'(value[31:0] % limit);
  endfunction

  // tracker reset, at each reset and at start

  task automatic flush_state();
    settle_counters(1'b1);
    for (int slice_number = 0; slice_number < 4; slice_number++) begin
      slice_queue[slice_number].delete();
      victim_wait[slice_number].delete();
      slice_live[slice_number] = 0;
      next_sequence[slice_number] = 1;
    end
    counter_queue.delete();
    counter_answers.delete();
    event_log.delete();
    for (int slot = 0; slot < SLOTS; slot++) begin
      current_epoch[slot] = 0;
      await_list[slot].delete();
    end
    for (int granule = 0; granule < GRANULES; granule++) begin
      granule_epoch[granule] = 0;
    end
    reset_free_order();
    segment_victims.delete();
    cross_checks.delete();
    for (int slice_number = 0; slice_number < 4; slice_number++) begin
      slice_active[slice_number] = cycle;
    end
    credit_count = 0;
    credit_high = 0;
    for (int stage = 0; stage < CREDIT_LAG; stage++) begin
      credit_pending[stage] = 0;
    end
    credits_owed = 0;
    seed_shadow = 64'h0;
    stat_stalled = 1'b0;
    held_total = 0;
    for (int source = 0; source < 1024; source++) begin
      source_held[source] = 0;
    end
    recent_closes.delete();
    closed_unsettled = 0;
    ceiling_waiting = 1'b0;
    reset_config();
    tick_fast = 0;
    tick_slow = 0;
    slow_pause_left = 0;
  endtask

  // configuration history

  task automatic reset_config();
    for (int register = 0; register < REGISTERS; register++) begin
      config_cycle[register].delete();
      config_value[register].delete();
      config_cycle[register].push_back(0);
    end
    config_value[0].push_back(0);
    config_value[REG_SEED_HIGH].push_back(0);
    config_value[REG_LOW].push_back(96);
    config_value[REG_HIGH].push_back(192);
    config_value[REG_TIMEOUT].push_back(4000);
    config_value[REG_PERIOD].push_back(256);
    config_value[REG_OFFSET].push_back(1000);
    config_value[REG_CROWD].push_back(CROWD_RESET);
    for (int traffic_class = 0; traffic_class < 8; traffic_class++) begin
      config_value[REG_CLASS_LIMIT + traffic_class].push_back(256);
    end
  endtask

  task automatic write_config(input logic [7:0] address, input logic [31:0] data);
    int register;
    int value;
    register = -1;
    case (address)
      8'h02: value = int'(data[11:0]);
      8'h03: value = int'(data[11:0]);
      8'h04: value = int'(data[12:0]);
      8'h05: value = data[15:0] == 16'd0 ? 1 : int'(data[15:0]);
      8'h06: value = int'(data[12:0]);
      8'h07: value = int'(data[9:0]);
      default: value = int'(data[11:0]);
    endcase
    if (address >= 8'h02 && address <= 8'h07) begin
      register = int'(address);
    end else if (address >= 8'h10 && address <= 8'h17) begin
      register = REG_CLASS_LIMIT + int'(address[2:0]);
    end
    // the tick running at a period change may still take the old period, or end at once. a hold stretches
    // that tick, so the lower bound waits for its length in cycles that the slow tick counts
    if (register == REG_PERIOD) begin
      if (CONFIG_SETTLE + config_bound(REG_PERIOD, cycle, cycle, 1'b1) > slow_pause_left) begin
        slow_pause_left = CONFIG_SETTLE + config_bound(REG_PERIOD, cycle, cycle, 1'b1);
      end
      tick_fast += TICK_UNIT;
    end
    if (register >= 0) begin
      config_cycle[register].push_back(cycle);
      config_value[register].push_back(value);
    end
  endtask

  // a value is in effect from CONFIG_SETTLE cycles before its write until CONFIG_SETTLE after the next
  function automatic int config_bound(input int register, input int unsigned first, input int unsigned last,
                                      input logic upper);
    int unsigned start;
    int unsigned stop;
    int result;
    logic found;
    found = 1'b0;
    result = 0;
    for (int entry = 0; entry < config_cycle[register].size(); entry++) begin
      start = entry == 0 ? 0 : config_cycle[register][entry];
      start = start > CONFIG_SETTLE ? start - CONFIG_SETTLE : 0;
      stop = entry + 1 < config_cycle[register].size() ? config_cycle[register][entry + 1] + CONFIG_SETTLE : cycle + 1;
      if (start <= last && stop >= first) begin
        if (!found || (upper && config_value[register][entry] > result)
            || (!upper && config_value[register][entry] < result)) begin
          result = config_value[register][entry];
        end
        found = 1'b1;
      end
    end
    return result;
  endfunction

  // ticks and the flow clock, from the bench side of the ports

  task automatic advance_time();
    int unsigned slot;
    int period_low;
    int period_high;
    int load;
    stat_low_age = stat_ready ? stat_low_age + 1 : 0;
    if (rst_n && reset_low_count == 0) begin
      period_low = config_bound(REG_PERIOD, cycle, cycle, 1'b0);
      period_high = config_bound(REG_PERIOD, cycle, cycle, 1'b1);
      tick_fast += (TICK_UNIT + longint'(period_low) - 1) / longint'(period_low);
      if (stat_low_age >= 4 && sweep_count > SWEEP_CYCLES) begin
        if (slow_pause_left > 0) begin
          slow_pause_left--;
        end else begin
          tick_slow += TICK_UNIT / longint'(period_high);
        end
      end
      if (stat_ready && credit_count > 0 && sweep_count > SWEEP_CYCLES) begin
        flow_clock++;
      end
    end
    while (recent_closes.size() > 0 && recent_closes[0].flow + DECISION_FLOW < flow_clock) begin
      void'(recent_closes.pop_front());
    end
    slot = cycle % HISTORY;
    history_fast[slot] = tick_fast;
    history_slow[slot] = tick_slow;
    history_flow[slot] = flow_clock;
    load = 0;
    for (int slice_number = 0; slice_number < 4; slice_number++) begin
      history_load[slice_number][slot] = slice_live[slice_number] + slice_queue[slice_number].size();
      load += slice_queue[slice_number].size();
    end
    foreach (recent_closes[position]) begin
      load += recent_closes[position].count;
    end
    history_free[slot] = GRANULES - held_total - load - 4;
  endtask

  // earliest cycle at which an eviction whose record left at the given cycle can have been decided
  function automatic longint decision_start(input int unsigned record_cycle);
    int unsigned low;
    int unsigned high;
    int unsigned middle;
    int unsigned target;
    if (history_flow[record_cycle % HISTORY] < DECISION_FLOW) begin
      return -1;
    end
    target = history_flow[record_cycle % HISTORY] - DECISION_FLOW;
    low = record_cycle > HISTORY - 2 ? record_cycle - (HISTORY - 2) : 0;
    high = record_cycle;
    if (history_flow[low % HISTORY] > target) begin
      return -1;
    end
    while (high - low > 1) begin
      middle = low + (high - low) / 2;
      if (history_flow[middle % HISTORY] <= target) begin
        low = middle;
      end else begin
        high = middle;
      end
    end
    return longint'(low);
  endfunction

  function automatic longint fast_at(input int unsigned at);
    if (at <= cycle && cycle - at < HISTORY) begin
      return history_fast[at % HISTORY];
    end
    return -1;
  endfunction

  // epochs

  task automatic free_epoch(input int epoch);
    note_close(epoch);
    if (!epoch_freed[epoch]) begin
      return_chain(epoch);
      epoch_freed[epoch] = 1'b1;
      slice_live[epoch_slot[epoch][10:9]]--;
      held_total -= epoch_count[epoch];
      source_held[epoch_source[epoch]] -= epoch_count[epoch];
    end
  endtask

  task automatic close_epoch(input int epoch);
    free_epoch(epoch);
    epoch_live[epoch] = 1'b0;
  endtask

  // the context was freed without a victim record yet; one must follow
  task automatic infer_eviction(input int epoch);
    trace(epoch_slot[epoch], $sformatf("epoch %0d taken as evicted before its victim record", epoch));
    if (!epoch_freed[epoch]) begin
      free_epoch(epoch);
      await_list[epoch_slot[epoch]].push_back(epoch * 2 + 1);
    end
  endtask

  // a victim's chain returns after its eviction was decided, in the order of its slice's victim records,
  // and for a pressure victim within 8 cycles of the record. crowding victims can come faster than the
  // granule manager takes chains back, so theirs get no upper bound
  task automatic finish_victim(input int epoch, input logic [31:0] record, input int unsigned record_cycle);
    longint start;
    int slice_number;
    epoch_victim[epoch] = 1'b1;
    close_epoch(epoch);
    slice_number = int'(epoch_slot[epoch][10:9]);
    if (last_evicted[slice_number] != 0 && last_evicted[slice_number] != epoch) begin
      segment_order[{32'(last_evicted[slice_number]), 32'(epoch)}] = 1'b1;
    end
    last_evicted[slice_number] = epoch;
    if (record[1:0] == 2'd0 && segment_late[epoch] > record_cycle + VICTIM_RETURN) begin
      segment_late[epoch] = record_cycle + VICTIM_RETURN;
    end
    start = cycle - record_cycle < HISTORY / 2 ? decision_start(record_cycle) : -1;
    if (start > longint'(segment_early[epoch])) begin
      segment_early[epoch] = int'(start);
    end
  endtask

  task automatic claim_granule(input int granule, input int epoch);
    int owner;
    owner = granule_epoch[granule];
    if (owner != 0 && !epoch_freed[owner]) begin
      if (owner == epoch) begin
        fail("granules", $sformatf("granule %0d granted twice to the context at slice %0d index %0d",
                                    granule, epoch_slot[epoch][10:9], epoch_slot[epoch][8:0]));
      end else begin
        granules_reused_early++;
        infer_eviction(owner);
      end
    end
    granule_epoch[granule] = epoch;
    if (epoch_count[epoch] <= 1) begin
      epoch_head[epoch] = granule;
    end else begin
      granule_chain_next[epoch_tail[epoch]] = granule;
    end
    epoch_tail[epoch] = granule;
    epoch_last_grant[epoch] = cycle;
  endtask

  task automatic open_epoch(input logic [10:0] slot, input pending_t entry, input logic [63:0] record);
    int epoch;
    int previous;
    int limit_low;
    int limit_high;
    int held;
    previous = current_epoch[slot];
    if (previous != 0 && epoch_live[previous]) begin
      infer_eviction(previous);
      epoch_live[previous] = 1'b0;
    end
    epoch_total++;
    if (epoch_total >= EPOCHS) begin
      fail("bench", "too many contexts for the bench tables");
      epoch_total = 1;
    end
    epoch = epoch_total;
    trace(slot, $sformatf("opening grant, epoch %0d, source %0d, tag %h", epoch, entry.source, entry.tag));
    epoch_slot[epoch] = slot;
    epoch_tag[epoch] = entry.tag;
    epoch_source[epoch] = entry.source;
    epoch_count[epoch] = 1;
    epoch_live[epoch] = 1'b1;
    epoch_freed[epoch] = 1'b0;
    epoch_victim[epoch] = 1'b0;
    epoch_opened[epoch] = entry.sequence_number;
    epoch_taken_cycle[epoch] = entry.taken_cycle;
    epoch_record_cycle[epoch] = cycle;
    epoch_record_fast[epoch] = tick_fast;
    epoch_record_slow[epoch] = tick_slow;
    epoch_taken_fast[epoch] = longint'(entry.taken_fast);
    epoch_taken_slow[epoch] = longint'(entry.taken_slow);
    epoch_record_flow[epoch] = flow_clock;
    epoch_release_event[epoch] = -1;

    // the key is offset when the count held before this grant reaches the class limit. the record
    // saturates at 2,047, which may stand for 2,048
    held = int'(record[21:11]);
    limit_low = config_bound(REG_CLASS_LIMIT + int'(entry.traffic_class), entry.taken_cycle, cycle, 1'b0);
    limit_high = config_bound(REG_CLASS_LIMIT + int'(entry.traffic_class), entry.taken_cycle, cycle, 1'b1);
    epoch_offset_low[epoch] = 0;
    epoch_offset_high[epoch] = 0;
    if (limit_reached(held, limit_high)) begin
      epoch_offset_low[epoch] = config_bound(REG_OFFSET, entry.taken_cycle, cycle, 1'b0);
    end
    if (limit_reached(held == 2047 ? GRANULES : held, limit_low)) begin
      epoch_offset_high[epoch] = config_bound(REG_OFFSET, entry.taken_cycle, cycle, 1'b1);
    end

    if (epoch_offset_high[epoch] > 0) begin
      note_active(int'(slot[10:9]), cycle + HEAP_REACH);
    end
    current_epoch[slot] = epoch;
    slice_live[slot[10:9]]++;
    if (slice_live[slot[10:9]] > slice_contexts) begin
      slice_contexts = slice_live[slot[10:9]];
    end
    held_total++;
    source_held[entry.source]++;
    claim_granule(record[10:0], epoch);
  endtask

  task automatic continue_epoch(input logic [10:0] slot, input pending_t entry, input int granule);
    int epoch;
    epoch = current_epoch[slot];
    if (epoch == 0 || !epoch_live[epoch] || epoch_tag[epoch] != entry.tag || epoch_source[epoch] != entry.source) begin
      fail("contexts", $sformatf("fragment %0d granted without opening, but slice %0d index %0d holds no live context of its flow",
                                 entry.fragment_id, slot[10:9], slot[8:0]));
      return;
    end
    epoch_count[epoch]++;
    held_total++;
    source_held[entry.source]++;
    trace(slot, $sformatf("grant %0d of epoch %0d", epoch_count[epoch], epoch));
    if (epoch_count[epoch] > MAX_GRANULES_PER_CONTEXT) begin
      fail("contexts", $sformatf("context at slice %0d index %0d granted its granule number %0d",
                                 slot[10:9], slot[8:0], epoch_count[epoch]));
    end
    claim_granule(granule, epoch);
  endtask

  // free-list order

  function automatic int waiting_fragments(input int slice_number);
    int count;
    count = 0;
    for (int position = 0; position < slice_queue[slice_number].size(); position++) begin
      if (!slice_queue[slice_number][position].is_release) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int waiting_elsewhere(input int slice_number);
    int count;
    count = 0;
    for (int other = 0; other < 4; other++) begin
      if (other != slice_number) begin
        count += waiting_fragments(other);
      end
    end
    return count;
  endfunction

  task automatic reset_free_order();
    for (int position = 0; position < FREE_SLOTS; position++) begin
      free_slot_taken[position] = 1'b0;
    end
    for (int granule = 0; granule < GRANULES; granule++) begin
      granule_slot[granule] = granule;
      granule_segment[granule] = RESET_SEGMENT;
    end
    free_slot_next = GRANULES;
    segment_start[RESET_SEGMENT] = 0;
    segment_length[RESET_SEGMENT] = GRANULES;
    segment_taken[RESET_SEGMENT] = 0;
    segment_low[RESET_SEGMENT] = 0;
    segment_high[RESET_SEGMENT] = -1;
    segment_early[RESET_SEGMENT] = 0;
    segment_late[RESET_SEGMENT] = 0;
    segment_overtaken[RESET_SEGMENT] = 1'b0;
    open_segments.delete();
    open_segments.push_back(RESET_SEGMENT);
    segment_order.delete();
    for (int slice_number = 0; slice_number < 4; slice_number++) begin
      free_order_segment[slice_number] = -1;
      free_order_rank[slice_number] = -1;
      last_evicted[slice_number] = 0;
    end
    free_order_open = 1'b1;
  endtask

  function automatic string segment_name(input int segment);
    if (segment == RESET_SEGMENT) begin
      return "the reset order";
    end
    return $sformatf("the chain of slice %0d index %0d", epoch_slot[segment][10:9], epoch_slot[segment][8:0]);
  endfunction

  task automatic close_free_order(input string reason);
    if (free_order_open && trace_all) begin
      $display("trace cycle %0d free list: order no longer checked after %0d grants, %s", cycle, free_order_checked, reason);
    end
    free_order_open = 1'b0;
  endtask

  // a freed context's chain joins the tail of the free list whole, in the order of its grants
  task automatic return_chain(input int epoch);
    int granule;
    if (free_order_open && open_segments.size() > 0
        && free_slot_next + epoch_count[epoch] - segment_start[open_segments[0]] > FREE_SLOTS) begin
      fail("bench", "free-list order table overrun");
      close_free_order("table overrun");
    end
    segment_start[epoch] = free_slot_next;
    segment_length[epoch] = epoch_count[epoch];
    segment_taken[epoch] = 0;
    segment_low[epoch] = 0;
    segment_high[epoch] = -1;
    segment_early[epoch] = epoch_last_grant[epoch];
    segment_late[epoch] = NEVER;
    segment_overtaken[epoch] = 1'b0;
    granule = epoch_head[epoch];
    for (int rank = 0; rank < epoch_count[epoch]; rank++) begin
      free_slot_taken[free_slot_next % FREE_SLOTS] = 1'b0;
      granule_slot[granule] = free_slot_next;
      granule_segment[granule] = epoch;
      free_slot_next++;
      granule = granule_chain_next[granule];
    end
    open_segments.push_back(epoch);
  endtask

  // the reset order is first, a chain that was back before the other left its context is ahead, and so is
  // one that a slice or a slice's victim records have shown to come first
  function automatic logic surely_ahead(input int first, input int second);
    if (second == RESET_SEGMENT) begin
      return 1'b0;
    end
    return first == RESET_SEGMENT || segment_late[first] < segment_early[second]
           || segment_order.exists({32'(first), 32'(second)});
  endfunction

  // granules are granted in free-list order, and every slice's records keep it. a granule still missing
  // ahead of the one granted must belong to a fragment of another slice whose record is still to come.
  // two chains whose order neither surely_ahead nor any slice's records fix, such as two releases in
  // different slices, may come in either order, and each is then held whole and in its own order only
  task automatic check_free_order(input int slice_number, input int granule, input logic [10:0] slot, input logic opening);
    int owner;
    int segment;
    int rank;
    int last;
    int missing;
    int other;
    if (!free_order_open) begin
      return;
    end
    owner = granule_epoch[granule];
    if (owner != 0 && !epoch_freed[owner]) begin
      if (owner != current_epoch[slot]) begin
        granules_reused_early++;
        infer_eviction(owner);
      end else if (opening) begin
        infer_eviction(owner);
      end
    end
    if (owner != 0 && (!epoch_freed[owner] || granule_segment[granule] != owner)) begin
      free_order_unknown++;
      return;
    end
    segment = owner;
    rank = granule_slot[granule] - segment_start[segment];
    if (free_slot_taken[granule_slot[granule] % FREE_SLOTS]) begin
      fail("granules", $sformatf("granule %0d granted twice from %s", granule, segment_name(segment)));
      close_free_order("granule granted twice");
      return;
    end
    free_order_checked++;
    if (segment != RESET_SEGMENT) begin
      free_order_chained++;
    end

    last = free_order_segment[slice_number];
    if (last == segment && rank <= free_order_rank[slice_number]) begin
      fail("granules", $sformatf("slice %0d granted granule %0d, place %0d of %s, after place %0d",
                                 slice_number, granule, rank, segment_name(segment), free_order_rank[slice_number]));
      close_free_order("slice out of order");
      return;
    end
    if (last >= 0 && last != segment && surely_ahead(segment, last)) begin
      fail("granules", $sformatf("slice %0d granted granule %0d of %s after a granule of %s, which the free list held behind it",
                                 slice_number, granule, segment_name(segment), segment_name(last)));
      close_free_order("segment out of order");
      return;
    end

    missing = 0;
    for (int ahead = segment_low[segment]; ahead < rank; ahead++) begin
      if (!free_slot_taken[(segment_start[segment] + ahead) % FREE_SLOTS]) begin
        missing++;
      end
    end
    foreach (open_segments[position]) begin
      other = open_segments[position];
      if (other != segment && segment_taken[other] < segment_length[other] && (other == last || surely_ahead(other, segment))) begin
        missing += segment_length[other] - segment_taken[other];
        segment_overtaken[other] = 1'b1;
      end
    end
    if (missing > waiting_elsewhere(slice_number)) begin
      fail("granules", $sformatf("slice %0d granted granule %0d, place %0d of %s, while %0d granules ahead of it in the free list were never granted and %0d fragments of other slices wait for a record",
                                 slice_number, granule, rank, segment_name(segment), missing, waiting_elsewhere(slice_number)));
      close_free_order("granule skipped");
      return;
    end

    free_slot_taken[granule_slot[granule] % FREE_SLOTS] = 1'b1;
    segment_taken[segment]++;
    if (rank > segment_high[segment]) begin
      segment_high[segment] = rank;
    end
    while (segment_low[segment] < segment_length[segment]
           && free_slot_taken[(segment_start[segment] + segment_low[segment]) % FREE_SLOTS]) begin
      segment_low[segment]++;
    end
    if (last >= 0 && last != segment) begin
      segment_order[{32'(last), 32'(segment)}] = 1'b1;
    end
    free_order_segment[slice_number] = segment;
    free_order_rank[slice_number] = rank;
  endtask

  // a granule missing below the highest granted of a segment, or anywhere in a segment that a later one
  // has overtaken, can only be held by a fragment still waiting for its record
  task automatic check_free_gaps();
    int waiting;
    int missing;
    int segment;
    int kept [$];
    if (!free_order_open) begin
      return;
    end
    waiting = 0;
    for (int slice_number = 0; slice_number < 4; slice_number++) begin
      waiting += waiting_fragments(slice_number);
    end
    foreach (open_segments[position]) begin
      segment = open_segments[position];
      if (segment_taken[segment] >= segment_length[segment]) begin
        continue;
      end
      kept.push_back(segment);
      if (segment_overtaken[segment]) begin
        missing = segment_length[segment] - segment_taken[segment];
      end else begin
        missing = segment_high[segment] + 1 - segment_taken[segment];
      end
      if (missing > waiting) begin
        fail("granules", $sformatf("%0d granules of %s were passed over in the free list, and only %0d fragments wait for a record",
                                   missing, segment_name(segment), waiting));
        close_free_order("gap reported");
        return;
      end
    end
    open_segments = kept;
  endtask

  // releases take effect once every earlier descriptor of their slice has its record

  task automatic apply_release(input int slice_number, input pending_t entry);
    logic [10:0] slot;
    int epoch;
    slot = {slice_number[1:0], entry.index};
    epoch = current_epoch[slot];
    if (epoch != 0 && epoch_live[epoch] && !epoch_freed[epoch]
        && epoch_tag[epoch] == entry.tag && epoch_source[epoch] == entry.source) begin
      trace(slot, $sformatf("release of epoch %0d with %0d granules", epoch, epoch_count[epoch]));
      close_epoch(epoch);
      note_active(slice_number, cycle + HEAP_REACH);
      epoch_release_event[epoch] = event_log.size();
      log_event(8'h06, entry.taken_cycle, slot);
      releases_applied++;
      await_list[slot].push_back(epoch * 2);
    end else begin
      trace(slot, $sformatf("release of source %0d tag %h names no live flow", entry.source, entry.tag));
      releases_ignored++;
    end
  endtask

  task automatic note_close(input int epoch);
    close_note_t note;
    if (!epoch_freed[epoch]) begin
      note.flow = flow_clock;
      note.source = epoch_source[epoch];
      note.count = 9'(epoch_count[epoch]);
      recent_closes.push_back(note);
      closed_unsettled += epoch_count[epoch];
    end
  endtask

  task automatic log_event(input logic [7:0] address, input int unsigned taken_cycle, input logic [10:0] slot);
    event_t entry;
    entry.address = address;
    entry.taken_cycle = taken_cycle;
    entry.record_cycle = cycle;
    entry.slot = slot;
    entry.lost = 1'b0;
    event_log.push_back(entry);
  endtask

  task automatic apply_head_releases(input int slice_number);
    while (slice_queue[slice_number].size() > 0 && slice_queue[slice_number][0].is_release) begin
      apply_release(slice_number, slice_queue[slice_number][0]);
      void'(slice_queue[slice_number].pop_front());
    end
  endtask

  // descriptor handshake

  task automatic take_descriptor(input logic [127:0] descriptor);
    logic [25:0] hashed;
    pending_t entry;
    counter_check_t check;
    logic [1:0] slice_number;
    offer_taken = 1'b1;
    handshakes++;
    last_progress = cycle;
    if (offer_arg[SEND_EXPECT_BLOCKED]) begin
      if (cycle - offer_cycle < 16) begin
        fail("backpressure", "descriptor taken at once behind a counter read that waits for a full status FIFO");
      end else begin
        blocked_reads++;
      end
    end
    hashed = flow_hash(descriptor[95:0], seed_shadow);
    slice_number = hashed[1:0];
    case (descriptor[127:126])
      KIND_FRAGMENT, KIND_RELEASE: begin
        if (offer_arg[SEND_MODEL_FIELDS] && expect_slot(offer_expect) != hash_slot(hashed)) begin
          fail("hash", $sformatf("bench hash gives slice %0d index %0d, the model slice %0d index %0d",
                                 hash_slice(hashed), hash_index(hashed), expect_slot(offer_expect) >> 9,
                                 expect_slot(offer_expect) & 11'h1FF));
        end
        entry.is_release = descriptor[127:126] == KIND_RELEASE;
        entry.fragment_id = descriptor[124:109];
        entry.index = hash_index(hashed);
        entry.tag = hash_tag(hashed);
        entry.source = descriptor[105:96];
        entry.traffic_class = descriptor[108:106];
        entry.mask = entry.is_release ? 8'h00 : offer_expect[31:24];
        entry.held_valid = offer_arg[SEND_HELD_VALID];
        entry.held = offer_arg[22:12];
        entry.taken_cycle = cycle;
        entry.taken_fast = tick_fast;
        entry.taken_slow = tick_slow;
        last_fragment_take = cycle;
        entry.sequence_number = next_sequence[slice_number];
        next_sequence[slice_number]++;
        slice_queue[slice_number].push_back(entry);
        if (entry.is_release) begin
          releases_taken++;
          note_active(slice_number, cycle);
          apply_head_releases(slice_number);
          resolve_victims(slice_number);
        end else begin
          fragments_taken++;
        end
      end
      KIND_CONFIG: begin
        if (descriptor[39:32] == 8'h00) begin
          seed_shadow[31:0] = descriptor[31:0];
          last_seed_write = cycle;
        end
        if (descriptor[39:32] == 8'h01) begin
          seed_shadow[63:32] = descriptor[31:0];
          last_seed_write = cycle;
        end
        write_config(descriptor[39:32], descriptor[31:0]);
      end
      default: begin
        check.address = descriptor[39:32];
        check.taken_cycle = cycle;
        check.answer_cycle = 0;
        check.value = 24'h0;
        check.free_low = 32'(GRANULES);
        check.free_high = 32'h0;
        counter_queue.push_back(check);
      end
    endcase
  endtask

  // the hash of a fragment near a seed write may use either seed, so the bench keeps them apart
  function automatic logic seed_guard(input logic [127:0] descriptor);
    if (descriptor[127:126] == KIND_FRAGMENT || descriptor[127:126] == KIND_RELEASE) begin
      return cycle - last_seed_write < CONFIG_SETTLE;
    end
    if (descriptor[127:126] == KIND_CONFIG && descriptor[39:33] == 7'd0) begin
      return cycle - last_fragment_take < CONFIG_SETTLE;
    end
    return 1'b0;
  endfunction

  // buffer-manager records

  task automatic take_record(input logic [63:0] record);
    int slice_number;
    pending_t entry;
    logic [10:0] slot;
    int outcome;
    int found;
    int latency;
    records_seen++;
    last_progress = cycle;
    if (credit_high + credit_add + credit_pending.sum() <= 0) begin
      fail("credits", "record sent with no credit left");
    end
    if (credit_count > 0) begin
      credit_count--;
    end
    credits_owed++;
    slice_number = record[42:41];
    if (slice_queue[slice_number].size() == 0 || !queue_holds(slice_number, record[58:43])) begin
      report_stray(record);
      return;
    end
    entry = slice_queue[slice_number][0];
    if (entry.fragment_id != record[58:43]) begin
      found = -1;
      for (int position = 0; position < slice_queue[slice_number].size(); position++) begin
        if (found < 0 && !slice_queue[slice_number][position].is_release
            && slice_queue[slice_number][position].fragment_id == record[58:43]) begin
          found = position;
        end
      end
      fail("records", $sformatf("slice %0d answered fragment %0d ahead of fragment %0d taken before it",
                                slice_number, record[58:43], entry.fragment_id));
      entry = slice_queue[slice_number][found];
      slice_queue[slice_number].delete(found);
    end else begin
      void'(slice_queue[slice_number].pop_front());
    end
    latency = cycle - entry.taken_cycle + 1;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (record_index(record) != entry.index || record[32:23] != entry.source) begin
      fail("records", $sformatf("record %h carries index %0d source %0d, fragment %0d has index %0d source %0d",
                                record, record_index(record), record[32:23], entry.fragment_id, entry.index, entry.source));
    end else if (entry.index[8]) begin
      if (record[RECORD_GRANT_BIT]) begin
        upper_grants++;
      end else begin
        upper_refusals++;
      end
    end
    slot = {slice_number[1:0], entry.index};
    outcome = -1;
    if (record[RECORD_GRANT_BIT]) begin
      if (record[61:59] != 3'd0) begin
        fail("records", $sformatf("grant %h has bits set outside its fields", record));
      end
      check_held(entry, record);
      check_ceiling_grant(entry, record);
      grants_seen++;
      ceiling_waiting = 1'b0;
      check_free_order(slice_number, int'(record[10:0]), slot, record[22]);
      log_event(8'h01, entry.taken_cycle, slot);
      if (record[22]) begin
        outcome = OUTCOME_OPEN;
        openings_seen++;
        open_epoch(slot, entry, record);
      end else begin
        outcome = OUTCOME_CONTINUE;
        continue_epoch(slot, entry, record[10:0]);
      end
    end else if (record[61:59] == 3'd5) begin
      outcome = 6;
      take_ceiling_refusal(slot, entry, record);
    end else begin
      refusals_seen++;
      if (record[22] != 1'b0 || record[10:0] != 11'd0 || (record[61:59] != 3'd4 && record[21:11] != 11'd0)) begin
        fail("records", $sformatf("refusal %h has bits set outside its fields", record));
      end
      if (record[61:59] == 3'd4) begin
        check_held(entry, record);
      end
      if (record[61:59] < 3'd1 || record[61:59] > 3'd4) begin
        fail("refusals", $sformatf("refusal of fragment %0d with cause %0d", entry.fragment_id, record[61:59]));
      end else begin
        outcome = int'(record[61:59]) + 1;
        refusals_by_cause[record[61:59]]++;
        log_event(8'(record[61:59]) + 8'h01, entry.taken_cycle, slot);
        check_refusal(slot, entry, record[61:59]);
      end
    end
    if (entry.mask != 8'h00 && outcome >= 0) begin
      model_checked++;
      if (!entry.mask[outcome]) begin
        fail("model", $sformatf("fragment %0d at slice %0d index %0d got %s, the model expects outcome mask %b",
                                entry.fragment_id, slice_number, entry.index, outcome_name(outcome), entry.mask[5:0]));
      end
    end
    check_free_gaps();
    apply_head_releases(slice_number);
    resolve_victims(slice_number);
  endtask

  function automatic logic queue_holds(input int slice_number, input logic [15:0] fragment_id);
    for (int position = 0; position < slice_queue[slice_number].size(); position++) begin
      if (!slice_queue[slice_number][position].is_release && slice_queue[slice_number][position].fragment_id == fragment_id) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a record that matches no fragment of its slice, named by where the hash put that fragment
  task automatic report_stray(input logic [63:0] record);
    for (int slice_number = 0; slice_number < 4; slice_number++) begin
      for (int position = 0; position < slice_queue[slice_number].size(); position++) begin
        if (!slice_queue[slice_number][position].is_release
            && slice_queue[slice_number][position].fragment_id == record[58:43]) begin
          fail("hash", $sformatf("record %h places fragment %0d at slice %0d index %0d, the flow hash gives slice %0d index %0d",
                                 record, record[58:43], record[42:41], record[40:33], slice_number,
                                 slice_queue[slice_number][position].index));
          slice_queue[slice_number].delete(position);
          apply_head_releases(slice_number);
          resolve_victims(slice_number);
          return;
        end
      end
    end
    fail("records", $sformatf("record %h names fragment %0d, which is not waiting for a record", record, record[58:43]));
  endtask

  // the quota counter cannot hold more than the live chains, the grants in flight and the chains
  // closed lately, whose splices may still be on their way
  task automatic check_held(input pending_t entry, input logic [63:0] record);
    int bound;
    bound = source_held[entry.source];
    for (int slice_number = 0; slice_number < 4; slice_number++) begin
      for (int position = 0; position < slice_queue[slice_number].size(); position++) begin
        if (!slice_queue[slice_number][position].is_release && slice_queue[slice_number][position].source == entry.source) begin
          bound++;
        end
      end
    end
    foreach (recent_closes[position]) begin
      if (recent_closes[position].source == entry.source) begin
        bound += recent_closes[position].count;
      end
    end
    bound = bound > 2047 ? 2047 : bound;
    held_bounds++;
    if (int'(record[21:11]) > bound) begin
      fail("quota", $sformatf("record %h of fragment %0d reports source %0d holding %0d granules, at most %0d can be held",
                              record, entry.fragment_id, entry.source, record[21:11], bound));
    end
    if (entry.held_valid) begin
      held_checked++;
      if (record[21:11] != entry.held) begin
        fail("model", $sformatf("record %h of fragment %0d reports source %0d holding %0d granules, the model counts %0d",
                                record, entry.fragment_id, entry.source, record[21:11], entry.held));
      end
    end
  endtask

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OUTCOME_OPEN: return "an opening grant";
      OUTCOME_CONTINUE: return "a grant";
      2: return "refusal 1 (index conflict)";
      3: return "refusal 2 (slice full)";
      4: return "refusal 3 (context full)";
      6: return "refusal 5 (per-source ceiling)";
      default: return "refusal 4 (free list empty)";
    endcase
  endfunction

  // what must hold for a refusal whatever the timing
  task automatic check_refusal(input logic [10:0] slot, input pending_t entry, input logic [2:0] cause);
    int epoch;
    logic present;
    epoch = current_epoch[slot];
    present = epoch != 0 && (epoch_live[epoch] || epoch_victim[epoch]);
    case (cause)
      3'd1: begin
        if (!present) begin
          fail("refusals", $sformatf("fragment %0d refused for an index conflict at slice %0d index %0d, which holds no context",
                                     entry.fragment_id, slot[10:9], slot[8:0]));
        end else if (epoch_tag[epoch] == entry.tag && epoch_source[epoch] == entry.source) begin
          fail("refusals", $sformatf("fragment %0d refused for an index conflict with its own flow", entry.fragment_id));
        end
      end
      3'd2: begin
        if (slice_live[slot[10:9]] < SLICE_CONTEXTS - 31) begin
          fail("refusals", $sformatf("fragment %0d refused as slice full with %0d live contexts seen in slice %0d",
                                     entry.fragment_id, slice_live[slot[10:9]], slot[10:9]));
        end
      end
      3'd3: begin
        if (!present || epoch_tag[epoch] != entry.tag || epoch_source[epoch] != entry.source) begin
          fail("refusals", $sformatf("fragment %0d refused as context full without a live context of its flow", entry.fragment_id));
        end else if (epoch_count[epoch] != MAX_GRANULES_PER_CONTEXT) begin
          fail("refusals", $sformatf("fragment %0d refused as context full with %0d granules granted",
                                     entry.fragment_id, epoch_count[epoch]));
        end
      end
      default: begin
      end
    endcase
  endtask

  // per-source ceiling of the ECO design

  int ceiling_refusals;
  int ceiling_checks;

  // twice the lowest or highest class limit in force between the handshake and the record
  function automatic int ceiling_bound(input pending_t entry, input logic upper);
    return 2 * config_bound(REG_CLASS_LIMIT + int'(entry.traffic_class), entry.taken_cycle, cycle, upper);
  endfunction

  // a held field of 2,047 is saturated and may stand for 2,048
  task automatic check_ceiling_grant(input pending_t entry, input logic [63:0] record);
    ceiling_checks++;
    if (int'(record[21:11]) >= ceiling_bound(entry, 1'b1)) begin
      fail("ceiling", $sformatf("fragment %0d of source %0d granted with %0d granules held, at least twice its class limit of %0d",
                                entry.fragment_id, entry.source, record[21:11], ceiling_bound(entry, 1'b1) / 2));
    end
  endtask

  task automatic take_ceiling_refusal(input logic [10:0] slot, input pending_t entry, input logic [63:0] record);
    refusals_seen++;
    ceiling_refusals++;
    refusals_by_cause[5]++;
    ceiling_waiting = 1'b1;
    if (record[22] != 1'b0 || record[10:0] != 11'd0) begin
      fail("records", $sformatf("refusal %h has bits set outside its fields", record));
    end
    check_held(entry, record);
    ceiling_checks++;
    if (int'(record[21:11]) < ceiling_bound(entry, 1'b0) && record[21:11] != 11'h7ff) begin
      fail("ceiling", $sformatf("fragment %0d of source %0d refused at the ceiling with %0d granules held, below twice its class limit of %0d",
                                entry.fragment_id, entry.source, record[21:11], ceiling_bound(entry, 1'b0) / 2));
    end
    log_event(8'h08, entry.taken_cycle, slot);
  endtask

  // status records

  task automatic take_status(input logic [31:0] record);
    last_progress = cycle;
    if (trace_status) begin
      $display("trace cycle %0d status %h", cycle, record);
    end
    if (!record[STATUS_COUNTER_BIT]) begin
      take_victim(record);
    end else if (record[31]) begin
      fail("status", $sformatf("counter record %h has bit 31 set", record));
    end else begin
      take_counter(record);
    end
  endtask

  task automatic take_counter(input logic [31:0] record);
    counter_check_t check;
    counters_seen++;
    if (counter_queue.size() == 0) begin
      fail("counters", $sformatf("counter record %h with no counter read waiting", record));
      return;
    end
    sample_free_bounds();
    check = counter_queue.pop_front();
    if (record[29:24] != check.address[5:0]) begin
      fail("counters", $sformatf("counter record %h answers address %0h, the read named %0h", record, record[29:24], check.address));
      return;
    end
    check.answer_cycle = cycle;
    check.value = record[23:0];
    counter_answers.push_back(check);
  endtask

  // a victim record not yet matched may still show that a release lost to an eviction
  function automatic logic victim_waiting(input logic [10:0] slot);
    for (int position = 0; position < victim_wait[slot[10:9]].size(); position++) begin
      if (victim_slot(victim_wait[slot[10:9]][position].record) == slot) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // a counter counts at least the events whose records left before the read was taken, and at most
  // the events of descriptors taken before its own record left. releases have no record, so one
  // counts as settled RELEASE_SETTLE cycles after the bench applied it
  task automatic settle_counters(input logic in_reset);
    int lower;
    int upper;
    int unanswered;
    counter_check_t check;
    while (counter_answers.size() > 0) begin
      check = counter_answers.pop_front();
      counters_checked++;
      if (check.address == 8'h00) begin
        check_free_read(check, in_reset);
        continue;
      end
      if (check.address >= 8'h09) begin
        if (check.value != 24'd0) begin
          fail("counters", $sformatf("counter %0h reads %0d instead of zero", check.address, check.value));
        end
        continue;
      end
      lower = 0;
      upper = 0;
      foreach (event_log[position]) begin
        if (event_log[position].address == check.address) begin
          if (check.address == 8'h07) begin
            if (event_log[position].record_cycle < check.taken_cycle) begin
              lower++;
            end
            if (event_log[position].record_cycle <= check.answer_cycle) begin
              upper++;
            end
          end else if (check.address == 8'h06) begin
            if (!event_log[position].lost && event_log[position].record_cycle + RELEASE_SETTLE <= check.taken_cycle
                && !(in_reset && victim_waiting(event_log[position].slot))) begin
              lower++;
            end
            if (event_log[position].taken_cycle < check.answer_cycle) begin
              upper++;
            end
          end else begin
            if (event_log[position].record_cycle < check.taken_cycle) begin
              lower++;
            end
            if (event_log[position].taken_cycle < check.answer_cycle) begin
              upper++;
            end
          end
        end
      end

      // one eviction per slice can be counted before its record
      if (check.address == 8'h07) begin
        upper += 4;
      end
      if (in_reset) begin
        unanswered = 0;
        for (int slice_number = 0; slice_number < 4; slice_number++) begin
          for (int position = 0; position < slice_queue[slice_number].size(); position++) begin
            if (slice_queue[slice_number][position].taken_cycle < check.answer_cycle) begin
              unanswered++;
            end
          end
        end
        upper += unanswered;
      end
      if (int'(check.value) < lower || int'(check.value) > upper) begin
        fail("counters", $sformatf("counter %0h read at cycle %0d and answered at cycle %0d reads %0d, outside %0d to %0d",
                                   check.address, check.taken_cycle, check.answer_cycle, check.value, lower, upper));
      end
      if (check.address == 8'h03 && full_window) begin
        full_count_read = int'(check.value);
      end
    end
  endtask

  // bounds of the free count in this cycle from the bench's own model of the free list, kept for every
  // read of counter 0x00 in flight. a victim's chain may be back before its record is matched, and a
  // released chain before the records of other flows taken ahead of the release
  task automatic sample_free_bounds();
    int low;
    int high;
    int epoch;
    pending_t entry;
    logic reading;
    reading = 1'b0;
    foreach (counter_queue[position]) begin
      if (counter_queue[position].address == 8'h00) begin
        reading = 1'b1;
      end
    end
    if (!reading) begin
      return;
    end
    low = GRANULES - held_total - closed_unsettled - (ceiling_waiting ? 1 : 0);
    high = GRANULES - held_total;
    for (int slice_number = 0; slice_number < 4; slice_number++) begin
      low -= waiting_fragments(slice_number);
      foreach (victim_wait[slice_number][position]) begin
        high += int'(victim_wait[slice_number][position].record[9:2]);
      end
      foreach (slice_queue[slice_number][position]) begin
        entry = slice_queue[slice_number][position];
        epoch = current_epoch[{slice_number[1:0], entry.index}];
        if (entry.is_release && epoch != 0 && epoch_live[epoch] && !epoch_freed[epoch]
            && epoch_tag[epoch] == entry.tag && epoch_source[epoch] == entry.source) begin
          high += epoch_count[epoch];
        end
      end
    end
    low = low < 0 ? 0 : low;
    foreach (counter_queue[position]) begin
      if (counter_queue[position].address == 8'h00) begin
        if (low < int'(counter_queue[position].free_low)) begin
          counter_queue[position].free_low = 32'(low);
        end
        if (high > int'(counter_queue[position].free_high)) begin
          counter_queue[position].free_high = 32'(high);
        end
      end
    end
  endtask

  // a victim record that arrives after a read of 0x00 was taken may name a chain that was back when the
  // read sampled, unless the eviction was decided after the read's answer
  task automatic widen_free_reads(input int count);
    longint start;
    start = decision_start(cycle);
    foreach (counter_queue[position]) begin
      if (counter_queue[position].address == 8'h00) begin
        counter_queue[position].free_high += 32'(count);
      end
    end
    foreach (counter_answers[position]) begin
      if (counter_answers[position].address == 8'h00 && (start < 0 || start <= longint'(counter_answers[position].answer_cycle))) begin
        counter_answers[position].free_high += 32'(count);
      end
    end
  endtask

  // a reset drops the victim records still on their way, so it leaves the upper bound of the reads
  // answered before it unchecked
  task automatic check_free_read(input counter_check_t check, input logic in_reset);
    free_reads++;
    if (check.free_low == check.free_high) begin
      free_reads_exact++;
    end
    if (int'(check.value) < int'(check.free_low) || (!in_reset && int'(check.value) > int'(check.free_high))) begin
      fail("free count", $sformatf("counter 0 read at cycle %0d and answered at cycle %0d reads %0d, the bench's free list holds %0d to %0d granules",
                                   check.taken_cycle, check.answer_cycle, check.value, check.free_low, check.free_high));
    end
  endtask

  task automatic take_victim(input logic [31:0] record);
    waiting_victim_t waiting;
    victims_seen++;
    note_active(int'(record[29:28]), cycle);
    log_event(8'h07, cycle, victim_slot(record));
    segment_victims.push_back(record);
    victims_by_cause[record[1:0]]++;
    widen_free_reads(int'(record[9:2]));
    trace(victim_slot(record), $sformatf("victim record source %0d count %0d cause %0d", record[19:10], record[9:2], record[1:0]));
    if (in_flood_window) begin
      if (flood_victims == 0) begin
        first_flood_victim = cycle;
      end
      last_flood_victim = cycle;
      flood_victims++;
    end
    if (record[1:0] == 2'd3) begin
      fail("victims", $sformatf("victim record %h has cause 3", record));
    end
    if (record[9:2] == 8'd0) begin
      fail("victims", $sformatf("victim record %h counts no granule", record));
    end
    waiting.record = record;
    waiting.mark = next_sequence[record[29:28]] - 1;
    waiting.cycle = cycle;
    if (slice_queue[record[29:28]].size() != 0) begin
      deferred_victims++;
    end
    victim_wait[record[29:28]].push_back(waiting);
    resolve_victims(record[29:28]);
  endtask

  task automatic resolve_victims(input int slice_number);
    while (victim_wait[slice_number].size() > 0
           && (slice_queue[slice_number].size() == 0
               || slice_queue[slice_number][0].sequence_number > victim_wait[slice_number][0].mark)) begin
      match_victim(victim_wait[slice_number][0].record, victim_wait[slice_number][0].mark, victim_wait[slice_number][0].cycle);
      void'(victim_wait[slice_number].pop_front());
    end
  endtask

  // evictions of one slot come in the order its contexts opened. a context closed by a release may
  // have lost the race to an eviction and is then named by a victim record, and a context that
  // opened after the record arrived cannot be named by it
  task automatic match_victim(input logic [31:0] record, input logic [31:0] mark, input int unsigned record_cycle);
    logic [10:0] slot;
    logic [9:0] source;
    int count;
    int epoch;
    int chosen;
    int first_must;
    int released_match;
    slot = victim_slot(record);
    source = record[19:10];
    count = record[9:2];
    chosen = -1;
    first_must = -1;
    released_match = -1;
    for (int position = 0; position < await_list[slot].size(); position++) begin
      epoch = await_list[slot][position] / 2;
      if (epoch_opened[epoch] <= mark) begin
        if (await_list[slot][position] % 2 == 1) begin
          if (first_must < 0) begin
            first_must = position;
          end
          if (chosen < 0 && epoch_source[epoch] == source && epoch_count[epoch] == count) begin
            chosen = position;
          end
        end else if (released_match < 0 && epoch_source[epoch] == source && epoch_count[epoch] == count) begin
          released_match = position;
        end
      end
    end
    if (chosen >= 0 && first_must != chosen && (released_match < 0 || released_match > first_must)) begin
      chosen = -1;
    end
    if (chosen < 0 && released_match >= 0 && (first_must < 0 || released_match < first_must)) begin
      epoch = current_epoch[slot];
      if (first_must >= 0 || !(epoch != 0 && epoch_live[epoch] && !epoch_freed[epoch] && epoch_opened[epoch] <= mark
                               && epoch_source[epoch] == source && epoch_count[epoch] == count)) begin
        chosen = released_match;
        epoch = await_list[slot][chosen] / 2;
        if (epoch_release_event[epoch] >= 0) begin
          event_log[epoch_release_event[epoch]].lost = 1'b1;
        end
        releases_lost++;
      end else begin
        // the record fits the live context and the released one alike, so the release may not count
        epoch = await_list[slot][released_match] / 2;
        if (epoch_release_event[epoch] >= 0) begin
          event_log[epoch_release_event[epoch]].lost = 1'b1;
        end
      end
    end
    if (chosen >= 0) begin
      epoch = await_list[slot][chosen] / 2;
      upper_victims += slot[8] ? 1 : 0;
      check_victim(epoch, record, record_cycle);
      finish_victim(epoch, record, record_cycle);
      drop_released(slot, chosen, mark);
      return;
    end
    if (first_must >= 0) begin
      epoch = await_list[slot][first_must] / 2;
      fail("victims", $sformatf("victim record %h does not match the context freed at slice %0d index %0d (source %0d, %0d granules)",
                                record, slot[10:9], slot[8:0], epoch_source[epoch], epoch_count[epoch]));
      drop_released(slot, first_must, mark);
      return;
    end
    epoch = current_epoch[slot];
    if (epoch == 0 || !epoch_live[epoch] || epoch_freed[epoch] || epoch_opened[epoch] > mark) begin
      fail("victims", $sformatf("victim record %h for slice %0d index %0d, which holds no context", record, slot[10:9], slot[8:0]));
      return;
    end
    if (epoch_source[epoch] != source) begin
      fail("victims", $sformatf("victim record %h names source %0d, the context at slice %0d index %0d has source %0d",
                                record, source, slot[10:9], slot[8:0], epoch_source[epoch]));
    end else if (epoch_count[epoch] != count) begin
      fail("victims", $sformatf("victim record %h counts %0d granules, the context at slice %0d index %0d was granted %0d",
                                record, count, slot[10:9], slot[8:0], epoch_count[epoch]));
    end else begin
      upper_victims += slot[8] ? 1 : 0;
      check_victim(epoch, record, record_cycle);
    end
    finish_victim(epoch, record, record_cycle);
    drop_released(slot, await_list[slot].size(), mark);
  endtask

  // what must hold for a victim whatever the timing: it is the oldest of its slice, an age victim is
  // old enough, a crowding victim comes from a crowded slice, and a pressure victim was chosen while
  // the free count was below the high threshold (or the low one, where a write left it above)

  task automatic check_victim(input int epoch, input logic [31:0] record, input int unsigned record_cycle);
    longint start;
    longint age_high;
    int timeout;
    int level;
    int load;
    int free_low;
    int high;
    if (cycle - record_cycle > HISTORY / 2) begin
      return;
    end
    start = decision_start(record_cycle);
    check_slice_oldest(epoch, record, record_cycle);
    if (start >= 0 && record[1:0] != 2'd2) begin
      check_other_slices(epoch, record, record_cycle, start);
    end
    case (record[1:0])
      2'd1: begin
        age_high = (history_fast[record_cycle % HISTORY] - epoch_taken_fast[epoch] + TICK_UNIT - 1) / TICK_UNIT + 2
                   + epoch_offset_high[epoch];
        timeout = config_bound(REG_TIMEOUT, epoch_taken_cycle[epoch], record_cycle, 1'b0);
        age_checks++;
        if (age_high < longint'(timeout)) begin
          fail("victims", $sformatf("age victim %h is at most %0d ticks old, the timeout is %0d", record, age_high, timeout));
        end
      end
      2'd2: begin
        if (start >= 0) begin
          level = config_bound(REG_CROWD, int'(start), record_cycle, 1'b0);
          load = 0;
          for (longint at = start; at <= longint'(record_cycle); at++) begin
            if (history_load[record[29:28]][at % HISTORY] > load) begin
              load = history_load[record[29:28]][at % HISTORY];
            end
          end
          load_checks++;
          if (load < level) begin
            fail("victims", $sformatf("crowding victim %h from slice %0d, which held at most %0d contexts, the crowd level is %0d",
                                      record, record[29:28], load, level));
          end
        end
      end
      default: begin
        if (start >= 0) begin
          high = config_bound(REG_HIGH, int'(start), record_cycle, 1'b1);
          if (config_bound(REG_LOW, int'(start), record_cycle, 1'b1) > high) begin
            high = config_bound(REG_LOW, int'(start), record_cycle, 1'b1);
          end
          free_low = GRANULES;
          for (longint at = start; at <= longint'(record_cycle); at++) begin
            if (history_free[at % HISTORY] < free_low) begin
              free_low = history_free[at % HISTORY];
            end
          end
          load_checks++;
          if (free_low >= high) begin
            fail("victims", $sformatf("pressure victim %h while at least %0d granules were free, the high threshold is %0d",
                                      record, free_low, high));
          end
        end
      end
    endcase
  endtask

  // once the streams have been quiet with stat_ready high, no eviction can still be due: no slice is
  // crowded, the free count is not below the low threshold while contexts remain, and no context is
  // past the age timeout. the free count is taken with the prefetched granules as free
  task automatic settled_checks();
    int unsigned first;
    int level;
    int low;
    int timeout;
    int live;
    longint step;
    longint age_low;
    first = cycle > 128 ? cycle - 128 : 0;
    level = config_bound(REG_CROWD, first, cycle, 1'b1);
    low = config_bound(REG_LOW, first, cycle, 1'b0);
    timeout = config_bound(REG_TIMEOUT, first, cycle, 1'b1);
    live = 0;
    settled_drains++;
    for (int slice_number = 0; slice_number < 4; slice_number++) begin
      live += slice_live[slice_number];
      if (slice_live[slice_number] >= level) begin
        fail("victims", $sformatf("slice %0d holds %0d contexts after the streams settled, the crowd level is %0d",
                                  slice_number, slice_live[slice_number], level));
      end
    end
    if (live > 0 && GRANULES - held_total < low) begin
      fail("victims", $sformatf("%0d granules free and %0d contexts live after the streams settled, the low threshold is %0d",
                                GRANULES - held_total, live, low));
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (current_epoch[slot] == 0 || !epoch_live[current_epoch[slot]] || epoch_freed[current_epoch[slot]]) begin
        continue;
      end
      step = (TICK_UNIT + longint'(config_bound(REG_PERIOD, epoch_record_cycle[current_epoch[slot]], cycle, 1'b0)) - 1)
             / longint'(config_bound(REG_PERIOD, epoch_record_cycle[current_epoch[slot]], cycle, 1'b0));
      age_low = floor_ticks(tick_slow - epoch_record_slow[current_epoch[slot]] - step * GRANT_SLACK) - 2
                + longint'(epoch_offset_low[current_epoch[slot]]);
      if (age_low > longint'(timeout) && age_low < 8192) begin
        fail("victims", $sformatf("context at slice %0d index %0d is at least %0d ticks old after the streams settled, the timeout is %0d",
                                  slot[10:9], slot[8:0], age_low, timeout));
      end
    end
  endtask

  // a live context of the same slice that was in the heap before the eviction was decided must not
  // be older than the victim by the widest bounds of both keys
  task automatic check_slice_oldest(input int victim, input logic [31:0] record, input int unsigned record_cycle);
    logic [10:0] slot;
    int other;
    longint gap;
    if (history_flow[record_cycle % HISTORY] < DECISION_FLOW + 32) begin
      return;
    end
    victim_order_checks++;
    for (int index = 0; index < INDEXES; index++) begin
      slot = {record[29:28], 9'(index)};
      other = current_epoch[slot];
      if (other == 0 || other == victim || !epoch_live[other] || epoch_freed[other]) begin
        continue;
      end
      if (epoch_record_flow[other] + DECISION_FLOW + 32 > history_flow[record_cycle % HISTORY] || release_waiting(slot)) begin
        continue;
      end
      gap = key_gap_low(victim, other);
      if (gap >= 1) begin
        fail("victims", $sformatf("victim %h is younger by at least %0d ticks than the context at slice %0d index %0d (source %0d, opened at cycle %0d)",
                                  record, gap, slot[10:9], slot[8:0], epoch_source[other], epoch_record_cycle[other]));
      end
    end
  endtask

  // latest cycle at which a slice's root report may have been missing or moving: a victim record, a
  // release, or an opening that may have been keyed older than the root, with time for its heap step
  task automatic note_active(input int slice_number, input int unsigned active_cycle);
    if (active_cycle > slice_active[slice_number]) begin
      slice_active[slice_number] = active_cycle;
    end
  endtask

  // a pressure or age victim is the oldest root among the slices with no eviction in flight, ties to the
  // lower slice. a slice counts as in flight until 8 cycles after its victim record, so a slice is held
  // against the victim only if it had no activity from 8 cycles before the decision window on
  task automatic check_other_slices(input int victim, input logic [31:0] record, input int unsigned record_cycle,
                                    input longint start);
    logic [10:0] slot;
    int other;
    int best;
    longint gap;
    longint best_gap;
    cross_check_t check;
    for (int slice_number = 0; slice_number < 4; slice_number++) begin
      if (slice_number == int'(record[29:28]) || longint'(slice_active[slice_number]) + VICTIM_RETURN >= start) begin
        continue;
      end
      cross_slice_compared++;
      best = 0;
      best_gap = 0;
      for (int index = 0; index < INDEXES; index++) begin
        slot = {slice_number[1:0], 9'(index)};
        other = current_epoch[slot];
        if (other == 0 || !epoch_live[other] || epoch_freed[other]
            || epoch_record_flow[other] + DECISION_FLOW + 32 > history_flow[record_cycle % HISTORY]) begin
          continue;
        end
        gap = key_gap_low(victim, other);
        if (gap >= (slice_number < int'(record[29:28]) ? 0 : 1) && (best == 0 || gap > best_gap)) begin
          best = other;
          best_gap = gap;
        end
      end
      if (best != 0) begin
        check.record = record;
        check.start = 32'(start);
        check.deadline = history_flow[record_cycle % HISTORY] + DECISION_FLOW;
        check.other = best;
        check.gap = 32'(best_gap);
        cross_checks.push_back(check);
        cross_slice_older++;
      end
    end
  endtask

  // by the deadline every eviction that was in flight in the decision window has sent its record
  task automatic judge_other_slices(input logic all);
    cross_check_t check;
    int slice_number;
    while (cross_checks.size() > 0 && (all || cross_checks[0].deadline <= flow_clock)) begin
      check = cross_checks.pop_front();
      slice_number = int'(epoch_slot[check.other][10:9]);
      if (longint'(slice_active[slice_number]) + VICTIM_RETURN >= longint'(check.start)) begin
        continue;
      end
      fail("victims", $sformatf("victim %h chosen while slice %0d, with no eviction, release or older opening from cycle %0d on, held the context at index %0d (source %0d), at least %0d ticks older%s",
                                check.record, slice_number, check.start - VICTIM_RETURN, epoch_slot[check.other][8:0],
                                epoch_source[check.other], check.gap, slice_number < int'(check.record[29:28]) ? " and in a lower slice" : ""));
    end
  endtask

  function automatic logic release_waiting(input logic [10:0] slot);
    for (int position = 0; position < slice_queue[slot[10:9]].size(); position++) begin
      if (slice_queue[slot[10:9]][position].is_release && slice_queue[slot[10:9]][position].index == slot[8:0]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // lowest possible key of the first context less the key of the second, in ticks. a key is taken
  // between the take of the opening fragment and GRANT_SLACK cycles after its record
  function automatic longint key_gap_low(input int first, input int second);
    longint step;
    longint second_fast;
    longint second_slow;
    longint ticks;
    step = (TICK_UNIT + longint'(config_bound(REG_PERIOD, epoch_record_cycle[second], epoch_record_cycle[second] + GRANT_SLACK, 1'b0)) - 1)
           / longint'(config_bound(REG_PERIOD, epoch_record_cycle[second], epoch_record_cycle[second] + GRANT_SLACK, 1'b0));
    second_fast = epoch_record_fast[second] + step * GRANT_SLACK;
    second_slow = epoch_record_slow[second] + step * GRANT_SLACK;
    if (second_fast - epoch_taken_fast[first] > 4096 * TICK_UNIT || epoch_taken_fast[first] - second_fast > 4096 * TICK_UNIT) begin
      return -1;
    end
    if (epoch_taken_cycle[first] >= epoch_record_cycle[second] + GRANT_SLACK) begin
      ticks = floor_ticks(epoch_taken_slow[first] - second_slow) - 2;
    end else begin
      ticks = -(floor_ticks(second_fast - epoch_taken_fast[first] + TICK_UNIT - 1) + 2);
    end
    return ticks - longint'(epoch_offset_high[first]) + longint'(epoch_offset_low[second]);
  endfunction

  function automatic longint floor_ticks(input longint value);
    if (value >= 0) begin
      return value / TICK_UNIT;
    end
    return -((-value + TICK_UNIT - 1) / TICK_UNIT);
  endfunction

  // released contexts ahead of the one just evicted were released for good, unless they match it
  task automatic drop_released(input logic [10:0] slot, input int limit, input logic [31:0] mark);
    int kept [$];
    int epoch;
    for (int position = 0; position < await_list[slot].size(); position++) begin
      epoch = await_list[slot][position] / 2;
      if (position == limit && limit < await_list[slot].size()) begin
        continue;
      end
      if (position < limit && await_list[slot][position] % 2 == 0 && epoch_opened[epoch] <= mark) begin
        continue;
      end
      kept.push_back(await_list[slot][position]);
    end
    await_list[slot] = kept;
  endtask

  // expectations of victim records at the end of a segment

  task automatic expect_victim(input logic [31:0] record, input logic [1:0] flags);
    int found;
    found = -1;
    for (int position = 0; position < segment_victims.size(); position++) begin
      if (found < 0 && segment_victims[position] == record) begin
        found = position;
      end
    end
    if (flags[EXPECT_OPTIONAL]) begin
      if (found >= 0) begin
        segment_victims.delete(found);
      end
      return;
    end
    victims_expected++;
    if (found < 0) begin
      fail("model", $sformatf("expected victim record %h (slice %0d index %0d source %0d count %0d cause %0d) was not sent",
                              record, record[29:28], victim_index(record), record[19:10], record[9:2], record[1:0]));
      return;
    end
    if (flags[EXPECT_ORDERED]) begin
      for (int position = 0; position < found; position++) begin
        if (segment_victims[position][29:28] == record[29:28]) begin
          fail("model", $sformatf("victim record %h sent after %h of the same slice, the model evicts it first",
                                  record, segment_victims[position]));
          break;
        end
      end
    end
    segment_victims.delete(found);
  endtask

  task automatic victims_done(input logic skip);
    if (!skip) begin
      foreach (segment_victims[position]) begin
        fail("model", $sformatf("victim record %h (slice %0d index %0d count %0d cause %0d) not expected by the model",
                                segment_victims[position], segment_victims[position][29:28], victim_index(segment_victims[position]),
                                segment_victims[position][9:2], segment_victims[position][1:0]));
      end
    end
    segment_victims.delete();
  endtask

  // drivers of stat_ready and the credit returns

  task automatic drive_stat_ready();
    case (stat_mode)
      STAT_READY: stat_ready <= 1'b1;
      STAT_LOW: stat_ready <= 1'b0;
      STAT_RANDOM: stat_ready <= draw_below(100) < stat_parameter;
      default: begin
        if (stat_timer < stat_parameter) begin
          stat_timer++;
          stat_ready <= 1'b0;
        end else begin
          stat_mode = STAT_READY;
          stat_ready <= 1'b1;
        end
      end
    endcase
  endtask

  task automatic drive_credits();
    logic [63:0] junk_credit;
    int amount;
    logic from_owed;
    amount = 0;
    from_owed = 1'b1;
    if (!reset_driven) begin
      credits_owed = 0;
      initial_credit_timer = -1;
    end else if (initial_credit_timer >= 0) begin
      if (initial_credit_timer == 0) begin
        amount = INITIAL_CREDITS;
        from_owed = 1'b0;
      end else if (early_credits && sweep_count < 2) begin
        amount = 100;
        from_owed = 1'b0;
      end
      initial_credit_timer--;
    end else begin
      case (credit_mode)
        CREDIT_NORMAL: amount = credits_owed > 255 ? 255 : credits_owed;
        CREDIT_SLOW: begin
          credit_timer++;
          if (credit_timer >= credit_parameter && credits_owed > 0) begin
            amount = 1;
            credit_timer = 0;
          end
        end
        CREDIT_STOP_FOR: begin
          credit_timer++;
          if (credit_timer >= credit_parameter) begin
            if (credit_count != 0) begin
              fail("credits", $sformatf("%0d credits left unused after a long stop with work waiting", credit_count));
            end
            credit_mode = CREDIT_NORMAL;
          end
        end
        CREDIT_PAUSE: begin
          credit_timer++;
          if (credit_timer >= credit_parameter) begin
            credit_mode = CREDIT_NORMAL;
          end
        end
        CREDIT_SATURATE: begin
          if (saturate_step < 4) begin
            amount = 255;
            from_owed = 1'b0;
            saturate_step++;
          end else begin
            credit_mode = CREDIT_STOP_FOR;
            credit_timer = 0;
          end
        end
        default: begin
        end
      endcase
    end
    if (amount > 0) begin
      bm_rx_valid <= 1'b1;
      bm_rx_data <= 8'(amount);
      credits_returned += amount;
      if (from_owed) begin
        credits_owed -= amount;
      end
    end else begin
      bm_rx_valid <= 1'b0;
      junk_credit = draw();
      bm_rx_data <= junk_credit[7:0];
    end
  endtask

  // program

  task automatic offer(input logic [127:0] descriptor, input logic [23:0] arg, input logic [31:0] expect_word);
    logic [127:0] junk;
    junk = draw_wide();
    offer_descriptor = descriptor | (junk & ignored_bits(descriptor[127:126]));
    offer_arg = arg;
    offer_expect = expect_word;
    offer_cycle = cycle;
    offering = 1'b1;
    desc_valid <= 1'b1;
    desc_data <= offer_descriptor;
  endtask

  task automatic idle_input();
    offering = 1'b0;
    desc_valid <= 1'b0;
    desc_data <= draw_wide();
  endtask

  function automatic logic [7:0] tally_address(input int step);
    case (step)
      0: return 8'h00;
      1: return 8'h01;
      2: return 8'h02;
      3: return 8'h03;
      4: return 8'h04;
      5: return 8'h05;
      6: return 8'h06;
      7: return 8'h07;
      8: return 8'h08;
      9: return 8'h09;
      default: return 8'h3F;
    endcase
  endfunction

  localparam int TALLY_STEPS = 11;

  function automatic logic drain_ready(input int quiet);
    for (int slice_number = 0; slice_number < 4; slice_number++) begin
      if (slice_queue[slice_number].size() != 0) begin
        return 1'b0;
      end
    end
    return counter_queue.size() == 0 && !offering && quiet_cycles >= quiet;
  endfunction

  // a new flow at a slot that the bench sees free
  function automatic logic [127:0] flood_descriptor(input logic one_slice, input logic [1:0] wanted_slice);
    logic [95:0] key;
    logic [25:0] hashed;
    logic [10:0] slot;
    logic [9:0] source;
    logic [2:0] traffic_class;
    int epoch;
    for (int attempt = 0; attempt < 64; attempt++) begin
      key = draw_key();
      hashed = flow_hash(key, seed_shadow);
      slot = hash_slot(hashed);
      epoch = current_epoch[slot];
      if ((!one_slice || hashed[1:0] == wanted_slice) && (epoch == 0 || epoch_freed[epoch] || !epoch_live[epoch])) begin
        break;
      end
    end
    next_fragment_id++;
    source = draw_source();
    traffic_class = draw_class();
    return fragment_descriptor(key, source, traffic_class, next_fragment_id);
  endfunction

  task automatic run_program();
    logic [7:0] opcode;
    logic [23:0] arg;
    logic [31:0] expect_word;
    logic [127:0] descriptor;
    for (int step = 0; step < 64; step++) begin
      if (!op_loaded) begin
        if (program_done || pc >= PROGRAM_WORDS) begin
          return;
        end
        current_op = program_memory[pc];
        op_index = pc;
        pc++;
        op_loaded = 1'b1;
        op_phase = 0;
        op_timer = 0;
        last_progress = cycle;
      end
      opcode = current_op[191:184];
      arg = current_op[183:160];
      expect_word = current_op[159:128];
      descriptor = current_op[127:0];
      case (opcode)
        OP_SEND: begin
          if (op_phase == 0) begin
            op_timer = arg[7:0];
            op_phase = 1;
          end
          if (op_phase == 1) begin
            if (op_timer > 0 || seed_guard(descriptor)) begin
              if (op_timer > 0) begin
                op_timer--;
              end
              idle_input();
              return;
            end
            offer(descriptor, arg, expect_word);
            op_phase = 2;
            return;
          end
          if (!offer_taken) begin
            return;
          end
          offer_taken = 1'b0;
          idle_input();
          op_loaded = 1'b0;
        end
        OP_TALLY, OP_FLOOD: begin
          if (op_phase == 0) begin
            op_timer = opcode == OP_TALLY ? TALLY_STEPS : int'(arg[15:0]);
            op_phase = 1;
          end
          if (op_phase == 2) begin
            if (!offer_taken) begin
              return;
            end
            offer_taken = 1'b0;
            op_timer--;
            op_phase = 1;
          end
          if (op_timer == 0) begin
            idle_input();
            op_loaded = 1'b0;
          end else if (opcode == OP_FLOOD && cycle - last_seed_write < CONFIG_SETTLE) begin
            idle_input();
            return;
          end else begin
            if (opcode == OP_TALLY) begin
              offer(counter_descriptor(tally_address(TALLY_STEPS - op_timer)), 24'h0, 32'h0);
            end else begin
              offer(flood_descriptor(arg[FLOOD_ONE_SLICE], arg[18:17]), 24'h0, 32'h0);
            end
            op_phase = 2;
            return;
          end
        end
        OP_DRAIN: begin
          if (!drain_ready(int'(arg))) begin
            return;
          end
          settle_counters(1'b0);
          if (arg >= 24'd64 && stat_low_age >= 128 && sweep_count > SWEEP_CYCLES) begin
            settled_checks();
          end
          op_loaded = 1'b0;
        end
        OP_WAIT: begin
          if (op_phase == 0) begin
            op_timer = arg;
            op_phase = 1;
          end
          if (op_timer > 0) begin
            op_timer--;
            return;
          end
          op_loaded = 1'b0;
        end
        OP_STAT: begin
          stat_mode = arg[3:0];
          stat_parameter = arg[23:4];
          stat_timer = 0;
          op_loaded = 1'b0;
        end
        OP_CREDIT: begin
          credit_mode = arg[3:0];
          credit_parameter = arg[23:4];
          credit_timer = 0;
          saturate_step = 0;
          op_loaded = 1'b0;
        end
        OP_EXPECT_VICTIM: begin
          expect_victim(expect_word, arg[1:0]);
          op_loaded = 1'b0;
        end
        OP_VICTIMS_DONE: begin
          victims_done(arg[0]);
          op_loaded = 1'b0;
        end
        OP_EXPECT_LIVE: begin
          live_expected++;
          if (slice_live[arg[17:16]] != int'(arg[9:0])) begin
            fail("contexts", $sformatf("slice %0d holds %0d live contexts after the drain, the program expects %0d",
                                       arg[17:16], slice_live[arg[17:16]], arg[9:0]));
          end
          op_loaded = 1'b0;
        end
        OP_EXPECT_FREE: begin
          free_expected++;
          if (GRANULES - held_total != int'(arg[15:0])) begin
            fail("free count", $sformatf("%0d granules free after the drain, the program expects %0d",
                                         GRANULES - held_total, arg[15:0]));
          end
          op_loaded = 1'b0;
        end
        OP_RESET: begin
          if (op_phase == 0) begin
            op_timer = arg[23:16];
            op_phase = 1;
          end
          if (op_phase == 1) begin
            if (op_timer > 0) begin
              op_timer--;
              return;
            end
            rst_n <= 1'b0;
            reset_driven = 1'b0;
            if (expect_word[0]) begin
              offer(descriptor, 24'h0, 32'h0);
            end else begin
              idle_input();
            end
            op_timer = arg[7:0];
            op_phase = 2;
          end
          if (op_timer > 1) begin
            op_timer--;
            return;
          end
          rst_n <= 1'b1;
          reset_driven = 1'b1;
          offer_taken = 1'b0;
          idle_input();
          initial_credit_timer = arg[15:8] == NO_INITIAL_CREDITS ? -1 : int'(arg[14:8]);
          early_credits = arg[15] && arg[15:8] != NO_INITIAL_CREDITS;
          credit_mode = CREDIT_NORMAL;
          op_loaded = 1'b0;
        end
        OP_MARK: begin
          mark_cycle[arg[2:0]] = cycle;
          mark_handshakes[arg[2:0]] = handshakes;
          in_flood_window = arg[2:0] == 3'd3;
          if (arg[2:0] == 3'd5) begin
            full_window = 1'b1;
            full_refusals = -refusals_by_cause[2];
          end
          if (arg[2:0] == 3'd6 && full_window) begin
            full_window = 1'b0;
            full_refusals += refusals_by_cause[2];
          end
          op_loaded = 1'b0;
        end
        OP_LABEL: begin
          $display("case %s at cycle %0d", label_text(descriptor), cycle);
          op_loaded = 1'b0;
        end
        OP_FINISH: begin
          finish_run();
          return;
        end
        default: begin
          program_done = 1'b1;
          op_loaded = 1'b0;
          return;
        end
      endcase
    end
  endtask

  function automatic string label_text(input logic [127:0] text);
    string result;
    result = "";
    for (int position = 15; position >= 0; position--) begin
      if (text[position*8 +: 8] != 8'h00) begin
        result = $sformatf("%s%c", result, text[position*8 +: 8]);
      end
    end
    return result;
  endfunction

  // program builders for the runs that the bench makes itself

  task automatic emit(input logic [7:0] opcode, input logic [23:0] arg, input logic [31:0] expect_word,
                      input logic [127:0] descriptor);
    if (program_length >= PROGRAM_WORDS - 8) begin
      fail("bench", "program memory full");
      return;
    end
    program_memory[program_length] = {opcode, arg, expect_word, descriptor};
    program_length++;
  endtask

  task automatic emit_send(input logic [127:0] descriptor, input int gap);
    emit(OP_SEND, 24'(gap), 32'h0, descriptor);
  endtask

  task automatic emit_fragment(input logic [95:0] key, input logic [9:0] source, input logic [2:0] traffic_class,
                               input int gap);
    next_fragment_id++;
    emit_send(fragment_descriptor(key, source, traffic_class, next_fragment_id), gap);
  endtask

  task automatic emit_label(input string text);
    logic [127:0] packed_text;
    packed_text = '0;
    for (int position = 0; position < text.len() && position < 16; position++) begin
      packed_text = {packed_text[119:0], text[position]};
    end
    emit(OP_LABEL, 24'h0, 32'h0, packed_text);
  endtask

  // a task, and no draw under a condition, so that no simulator draws ahead for a branch not taken
  task automatic pick_key(input logic one_slice, input logic [63:0] seed, output logic [95:0] key);
    logic [25:0] hashed;
    for (int attempt = 0; attempt < 256; attempt++) begin
      key = draw_key();
      hashed = flow_hash(key, seed);
      if (!one_slice || hashed[1:0] == 2'd0) begin
        break;
      end
    end
  endtask

  task automatic build_latency();
    logic [95:0] key;
    logic [9:0] source;
    logic [2:0] traffic_class;
    logic [63:0] seed;
    int repeats;
    seed = draw();
    emit_label("latency");
    emit_send(config_descriptor(8'h00, seed[31:0]), 0);
    emit_send(config_descriptor(8'h01, seed[63:32]), 0);
    emit(OP_DRAIN, 24'd16, 32'h0, 128'h0);
    repeats = 0;
    key = draw_key();
    source = draw_source();
    for (int number = 0; number < 96; number++) begin
      if (repeats == 0) begin
        key = draw_key();
        source = draw_source();
        repeats = 1 + draw_below(4);
      end
      traffic_class = draw_class();
      emit_fragment(key, source, traffic_class, 24 + number % 5);
      repeats--;
      if (repeats == 0 && number % 3 == 0) begin
        emit_send(release_descriptor(key, source), 24);
      end
    end
    emit(OP_END, 24'h0, 32'h0, 128'h0);
  endtask

  task automatic build_saturated(input logic one_slice, input int descriptors, input int flood);
    logic [95:0] pool_key [64];
    logic [9:0] pool_source [64];
    logic [2:0] pool_class [64];
    int pool_left [64];
    logic [63:0] seed;
    int choice;
    seed = draw();
    emit_send(config_descriptor(8'h00, seed[31:0]), 0);
    emit_send(config_descriptor(8'h01, seed[63:32]), 0);
    emit(OP_DRAIN, 24'd16, 32'h0, 128'h0);
    for (int slot = 0; slot < 64; slot++) begin
      pick_key(one_slice, seed, pool_key[slot]);
      pool_source[slot] = draw_source();
      pool_class[slot] = draw_class();
      pool_left[slot] = 2 + draw_below(5);
    end
    emit_label("saturated");
    emit(OP_MARK, 24'd1, 32'h0, 128'h0);
    for (int number = 0; number < descriptors; number++) begin
      choice = draw_below(64);
      if (pool_left[choice] == 0) begin
        emit_send(release_descriptor(pool_key[choice], pool_source[choice]), 0);
        pick_key(one_slice, seed, pool_key[choice]);
        pool_source[choice] = draw_source();
        pool_class[choice] = draw_class();
        pool_left[choice] = 2 + draw_below(5);
      end else begin
        emit_fragment(pool_key[choice], pool_source[choice], pool_class[choice], 0);
        pool_left[choice]--;
      end
    end
    emit(OP_MARK, 24'd2, 32'h0, 128'h0);
    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
    emit(OP_TALLY, 24'h0, 32'h0, 128'h0);
    emit(OP_DRAIN, 24'd16, 32'h0, 128'h0);
    emit_label("flood");
    emit(OP_MARK, 24'd3, 32'h0, 128'h0);
    emit(OP_FLOOD, 24'(flood) | (24'(one_slice) << FLOOD_ONE_SLICE), 32'h0, 128'h0);
    emit(OP_MARK, 24'd4, 32'h0, 128'h0);
    emit(OP_END, 24'h0, 32'h0, 128'h0);
  endtask

  task automatic build_random();
    int amount;
    int wanted;
    logic [95:0] pool_key [48];
    logic [9:0] pool_source [48];
    logic [95:0] key;
    logic [9:0] source;
    logic [2:0] traffic_class;
    int choice;
    int timeout;
    int burst;
    int slot;
    int gap;
    int length;
    int credit_delay;
    int offset;
    logic [63:0] value;
    for (int slot = 0; slot < 48; slot++) begin
      pool_key[slot] = draw_key();
      pool_source[slot] = draw_source();
    end
    emit_label("random");
    amount = 16 + draw_below(48);
    emit_send(config_descriptor(8'h07, 32'(amount)), 0);
    amount = 1 + draw_below(8);
    emit_send(config_descriptor(8'h05, 32'(amount)), 0);
    timeout = 300 + draw_below(1500);
    amount = draw_below(500);
    emit_send(config_descriptor(8'h06, 32'(amount)), 0);
    emit_send(config_descriptor(8'h04, 32'(timeout)), 0);
    amount = 1700 + draw_below(300);
    value = 64'(amount);
    emit_send(config_descriptor(8'h03, value[31:0] + 32'd60), 0);
    emit_send(config_descriptor(8'h02, value[31:0]), 0);
    for (int traffic_class = 0; traffic_class < 8; traffic_class++) begin
      amount = 4 + draw_below(60);
      emit_send(config_descriptor(8'(8'h10 + traffic_class), 32'(amount)), 0);
    end
    for (int segment = 0; segment < 160; segment++) begin
      choice = draw_below(100);
      if (choice < 45) begin
        burst = 40 + draw_below(120);
        for (int number = 0; number < burst; number++) begin
          choice = draw_below(100);
          if (choice < 70) begin
            slot = draw_below(48);
            amount = draw_below(10);
            source = draw_source();
            if (amount != 0) begin
              source = pool_source[slot];
            end
            traffic_class = draw_class();
            amount = draw_below(4);
            gap = draw_below(4);
            if (amount != 0) begin
              gap = 0;
            end
            emit_fragment(pool_key[slot], source, traffic_class, gap);
          end else if (choice < 85) begin
            slot = draw_below(48);
            emit_send(release_descriptor(pool_key[slot], pool_source[slot]), 0);
            pool_key[slot] = draw_key();
            pool_source[slot] = draw_source();
          end else if (choice < 90) begin
            key = draw_key();
            source = draw_source();
            emit_send(release_descriptor(key, source), 0);
          end else if (choice < 95) begin
            amount = draw_below(4);
            value = draw();
            if (amount != 0) begin
              value = value % 10;
            end
            emit_send(counter_descriptor(value[7:0]), 0);
          end else begin
            slot = draw_below(48);
            traffic_class = draw_class();
            emit_fragment(pool_key[slot], pool_source[slot], traffic_class, 0);
          end
        end
      end else if (choice < 60) begin
        case (draw_below(8))
          0: begin
            value = draw();
            emit_send(config_descriptor(8'h01, value[31:0]), 0);
          end
          7: begin
            // register extremes: a tick every cycle, tiny timeouts and limits, crowding at once
            amount = draw_below(6);
            case (amount)
              0: emit_send(config_descriptor(8'h05, 32'h0), 0);
              1: begin
                emit_send(config_descriptor(8'h06, 32'h0), 0);
                emit_send(config_descriptor(8'h04, 32'd1), 0);
              end
              2: begin
                traffic_class = draw_class();
                emit_send(config_descriptor(8'h10 + 8'(traffic_class), 32'h0), 0);
              end
              3: emit_send(config_descriptor(8'h07, 32'd1), 0);
              4: emit_send(config_descriptor(8'h07, 32'(SLICE_CONTEXTS)), 0);
              default: begin
                emit_send(config_descriptor(8'h03, 32'd4095), 0);
                emit_send(config_descriptor(8'h02, 32'd2040), 0);
              end
            endcase
          end
          6: begin
            value = draw();
            emit_send(config_descriptor(8'h00, value[31:0]), 0);
          end
          1: begin
            amount = draw_below(2000);
            value = 64'(amount);
            gap = draw_below(200);
            emit_send(config_descriptor(8'h03, value[31:0] + 32'(gap)), 0);
            emit_send(config_descriptor(8'h02, value[31:0]), 0);
          end
          2: begin
            amount = 8 + draw_below(240);
            emit_send(config_descriptor(8'h07, 32'(amount)), 0);
          end
          3: begin
            amount = draw_below(64);
            emit_send(config_descriptor(8'h05, 32'(amount)), 0);
          end
          4: begin
            timeout = 30 + draw_below(3000);
            amount = draw_below(8191 - timeout);
            emit_send(config_descriptor(8'h06, 32'(amount)), 0);
            emit_send(config_descriptor(8'h04, 32'(timeout)), 0);
          end
          default: begin
            traffic_class = draw_class();
            amount = 1 + draw_below(300);
            emit_send(config_descriptor(8'h10 + 8'(traffic_class), 32'(amount)), 0);
          end
        endcase
      end else if (choice < 70) begin
        case (draw_below(3))
          0: emit(OP_STAT, 24'(STAT_READY), 32'h0, 128'h0);
          1: begin
            amount = 10 + draw_below(80);
            emit(OP_STAT, 24'(STAT_RANDOM) | 24'(amount << 4), 32'h0, 128'h0);
          end
          default: begin
            amount = 100 + draw_below(2000);
            emit(OP_STAT, 24'(STAT_LOW_FOR) | 24'(amount << 4), 32'h0, 128'h0);
          end
        endcase
      end else if (choice < 80) begin
        case (draw_below(4))
          0: emit(OP_CREDIT, 24'(CREDIT_NORMAL), 32'h0, 128'h0);
          1: begin
            amount = 2 + draw_below(20);
            emit(OP_CREDIT, 24'(CREDIT_SLOW) | 24'(amount << 4), 32'h0, 128'h0);
          end
          2: begin
            emit(OP_CREDIT, 24'(CREDIT_SATURATE) | 24'(4000 << 4), 32'h0, 128'h0);
            emit(OP_WAIT, 24'd8, 32'h0, 128'h0);
            emit(OP_CREDIT, 24'(CREDIT_NORMAL), 32'h0, 128'h0);
          end
          default: begin
            amount = 100 + draw_below(1500);
            emit(OP_CREDIT, 24'(CREDIT_PAUSE) | 24'(amount << 4), 32'h0, 128'h0);
          end
        endcase
      end else if (choice < 88) begin
        amount = 50 + draw_below(250);
        slot = draw_below(3);
        wanted = draw_below(4);
        if (slot == 0) begin
          amount = amount + 24'(1 << FLOOD_ONE_SLICE) + 24'(wanted << 17);
        end
        emit(OP_FLOOD, 24'(amount), 32'h0, 128'h0);
        emit(OP_CREDIT, 24'(CREDIT_NORMAL), 32'h0, 128'h0);
      end else if (choice < 93) begin
        length = 8 + draw_below(40);
        credit_delay = 2 + draw_below(19);
        offset = draw_below(13);
        emit(OP_RESET, 24'(length) | 24'(credit_delay << 8) | 24'(offset << 16), 32'h0, 128'h0);
      end else begin
        emit(OP_STAT, 24'(STAT_READY), 32'h0, 128'h0);
        emit(OP_CREDIT, 24'(CREDIT_NORMAL), 32'h0, 128'h0);
        emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
        emit(OP_VICTIMS_DONE, 24'd1, 32'h0, 128'h0);
        emit(OP_TALLY, 24'h0, 32'h0, 128'h0);
      end
    end
    emit(OP_END, 24'h0, 32'h0, 128'h0);
  endtask

  // counter 0x00 and the reset thresholds after a reset with no configuration write. one-granule contexts
  // open first and are the oldest, and every context lies in slice 0, so pressure evicts one at a time and
  // stops with exactly the high threshold free. the reads come at 2,048 and 2,047 free, which set every
  // bit of the count between them, under load, at both thresholds and at an empty list
  localparam int FREE_SINGLES = 110;
  localparam int FREE_BULK = 10;
  localparam int FREE_BULK_SIZE = 200;
  localparam int PRESSURE_LOW = 96;
  localparam int PRESSURE_HIGH = 192;

  logic index_used [INDEXES];

  task automatic pick_slice_key(output logic [95:0] key);
    logic [25:0] hashed;
    for (int attempt = 0; attempt < 4096; attempt++) begin
      key = draw_key();
      hashed = flow_hash(key, 64'h0);
      if (hash_slice(hashed) == 2'd0 && !index_used[hash_index(hashed)]) begin
        break;
      end
    end
    index_used[hash_index(hashed)] = 1'b1;
  endtask

  task automatic build_free_count();
    logic [95:0] single_key [FREE_SINGLES];
    logic [95:0] bulk_key [FREE_BULK];
    logic [25:0] hashed;
    int granted;
    int bulk;
    for (int index = 0; index < INDEXES; index++) begin
      index_used[index] = 1'b0;
    end
    for (int number = 0; number < FREE_SINGLES; number++) begin
      pick_slice_key(single_key[number]);
    end
    for (int number = 0; number < FREE_BULK; number++) begin
      pick_slice_key(bulk_key[number]);
    end

    emit_label("free count");
    emit(OP_STAT, 24'(STAT_READY), 32'h0, 128'h0);
    emit(OP_CREDIT, 24'(CREDIT_NORMAL), 32'h0, 128'h0);
    emit(OP_RESET, 24'h001010, 32'h0, 128'h0);

    // full list, and the addresses one high bit away from 0x00, which read zero
    emit_send(counter_descriptor(8'h00), 0);
    for (int bit_number = 4; bit_number < 8; bit_number++) begin
      emit_send(counter_descriptor(8'(1 << bit_number)), 0);
    end
    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
    emit(OP_EXPECT_FREE, 24'(GRANULES), 32'h0, 128'h0);

    for (int number = 0; number < FREE_SINGLES; number++) begin
      emit_fragment(single_key[number], 10'(256 + number), 3'd0, 0);
      if (number == 0) begin
        emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
        emit(OP_EXPECT_FREE, 24'(GRANULES - 1), 32'h0, 128'h0);
        emit_send(counter_descriptor(8'h00), 0);
        emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
      end
    end

    // two ticks of the reset period, so that every bulk context is younger
    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
    emit(OP_WAIT, 24'd600, 32'h0, 128'h0);
    granted = FREE_SINGLES;
    for (int number = 0; granted < GRANULES - PRESSURE_LOW; number++) begin
      bulk = number / FREE_BULK_SIZE;
      emit_fragment(bulk_key[bulk], 10'(512 + bulk), 3'd0, 0);
      granted++;
      if (number % 32 == 31) begin
        emit_send(counter_descriptor(8'h00), 0);
      end
    end
    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
    emit(OP_EXPECT_FREE, 24'(PRESSURE_LOW), 32'h0, 128'h0);
    emit_send(counter_descriptor(8'h00), 0);
    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
    emit(OP_VICTIMS_DONE, 24'd0, 32'h0, 128'h0);

    // one granule more, and pressure takes one-granule contexts until the high threshold is free
    emit_fragment(bulk_key[FREE_BULK - 1], 10'(512 + FREE_BULK - 1), 3'd0, 0);
    emit(OP_DRAIN, 24'd128, 32'h0, 128'h0);
    for (int number = 0; number < FREE_SINGLES; number++) begin
      hashed = flow_hash(single_key[number], 64'h0);
      emit(OP_EXPECT_VICTIM, 24'(1 << EXPECT_OPTIONAL), victim_record(hash_slot(hashed), 10'(256 + number), 8'd1, 2'd0), 128'h0);
    end
    emit(OP_VICTIMS_DONE, 24'd0, 32'h0, 128'h0);
    emit(OP_EXPECT_FREE, 24'(PRESSURE_HIGH), 32'h0, 128'h0);
    emit_send(counter_descriptor(8'h00), 0);
    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);

    // empty list, with pressure held off by a low threshold of 0
    emit_send(config_descriptor(8'h02, 32'h0), CONFIG_SETTLE);
    emit(OP_WAIT, 24'(CONFIG_SETTLE), 32'h0, 128'h0);
    for (int number = 0; number < PRESSURE_HIGH; number++) begin
      emit_fragment(bulk_key[FREE_BULK - 1], 10'(512 + FREE_BULK - 1), 3'd0, 0);
    end
    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
    emit(OP_EXPECT_FREE, 24'd0, 32'h0, 128'h0);
    emit_send(counter_descriptor(8'h00), 0);
    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
  endtask

  // after the model's capacity program, the bench's own: one slice filled to its 511 contexts with crowding
  // off, then a slice filled past the crowd level that a reset leaves. keys come from seed 0, which every
  // reset restores, and both fills open lower and upper indexes in turn, so that the first contexts opened
  // (the crowding victims) hold both
  localparam int CAPACITY_SLICE = 2;
  localparam int CROWD_SLICE = 1;
  localparam int CROWD_FILL = 500;
  localparam int CROWD_PERIOD = 4;
  localparam int CROWD_GAP = 8;
  localparam int RELEASED_INDEX = 480;
  localparam int LIVE_INDEX = 511;

  logic [95:0] slice_key [INDEXES];
  logic index_found [INDEXES];

  task automatic pick_slice_keys(input logic [1:0] slice_number);
    logic [95:0] key;
    logic [25:0] hashed;
    int left;
    for (int index = 0; index < INDEXES; index++) begin
      index_found[index] = 1'b0;
    end
    left = INDEXES;
    for (int attempt = 0; attempt < (1 << 18) && left > 0; attempt++) begin
      key = draw_key();
      hashed = flow_hash(key, 64'h0);
      if (hash_slice(hashed) == slice_number && !index_found[hash_index(hashed)]) begin
        slice_key[hash_index(hashed)] = key;
        index_found[hash_index(hashed)] = 1'b1;
        left--;
      end
    end
    if (left > 0) begin
      fail("bench", $sformatf("no key found for %0d indexes of slice %0d", left, slice_number));
    end
  endtask

  // a key of another tag at the index of the given one
  task automatic pick_other_tag(input logic [95:0] given, output logic [95:0] key);
    logic [25:0] wanted;
    logic [25:0] hashed;
    wanted = flow_hash(given, 64'h0);
    key = given;
    for (int attempt = 0; attempt < (1 << 22); attempt++) begin
      key = draw_key();
      hashed = flow_hash(key, 64'h0);
      if (hash_slot(hashed) == hash_slot(wanted) && hash_tag(hashed) != hash_tag(wanted)) begin
        break;
      end
    end
  endtask

  // a fragment whose outcome the program states
  task automatic emit_expected(input logic [95:0] key, input logic [9:0] source, input int gap, input int outcome);
    logic [10:0] slot;
    logic [7:0] mask;
    slot = hash_slot(flow_hash(key, 64'h0));
    mask = 8'(1 << outcome);
    next_fragment_id++;
    emit(OP_SEND, 24'(gap) | 24'(1 << SEND_MODEL_FIELDS), {mask, 24'h0} | slot_fields(slot),
         fragment_descriptor(key, source, 3'd0, next_fragment_id));
  endtask

  function automatic int fill_index(input int number);
    return number % 2 == 0 ? number / 2 : INDEXES / 2 + number / 2;
  endfunction

  task automatic build_capacity();
    logic [95:0] key;
    int last;
    int index;
    int victims;
    emit_label("full slice");
    emit(OP_RESET, 24'h001010, 32'h0, 128'h0);
    emit(OP_MARK, 24'd5, 32'h0, 128'h0);
    emit_send(config_descriptor(8'h07, 32'(SLICE_CONTEXTS + 1)), CONFIG_SETTLE);
    emit(OP_WAIT, 24'(CONFIG_SETTLE), 32'h0, 128'h0);
    pick_slice_keys(2'(CAPACITY_SLICE));

    // every index but one upper index opens, and no context is evicted
    last = INDEXES / 2 + draw_below(RELEASED_INDEX - INDEXES / 2);
    for (int number = 0; number < INDEXES; number++) begin
      index = fill_index(number);
      if (index != last) begin
        emit_expected(slice_key[index], 10'(index), 0, OUTCOME_OPEN);
      end
    end
    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
    emit(OP_VICTIMS_DONE, 24'd0, 32'h0, 128'h0);
    emit(OP_EXPECT_LIVE, 24'(CAPACITY_SLICE << 16) | 24'(SLICE_CONTEXTS), 32'h0, 128'h0);

    // the full slice refuses the 512th context and still serves live flows, and an index held by another
    // source conflicts
    emit_expected(slice_key[last], 10'(last), 0, OUTCOME_SLICE_FULL);
    emit_expected(slice_key[LIVE_INDEX], 10'(LIVE_INDEX), 0, OUTCOME_CONTINUE);
    emit_expected(slice_key[RELEASED_INDEX + 1], 10'(RELEASED_INDEX + 1) ^ 10'h200, 0, OUTCOME_CONFLICT);
    emit_expected(slice_key[1], 10'(1), 0, OUTCOME_CONTINUE);
    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);

    // a release makes room for the refused flow, and the slice is full again
    emit_send(release_descriptor(slice_key[RELEASED_INDEX], 10'(RELEASED_INDEX)), 0);
    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
    emit_expected(slice_key[last], 10'(last), 0, OUTCOME_OPEN);
    pick_other_tag(slice_key[RELEASED_INDEX], key);
    emit_expected(key, 10'(RELEASED_INDEX), 0, OUTCOME_SLICE_FULL);
    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
    emit(OP_VICTIMS_DONE, 24'd0, 32'h0, 128'h0);
    emit(OP_EXPECT_LIVE, 24'(CAPACITY_SLICE << 16) | 24'(SLICE_CONTEXTS), 32'h0, 128'h0);
    emit_send(counter_descriptor(8'h03), 0);
    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
    emit(OP_MARK, 24'd6, 32'h0, 128'h0);

    // crowding from the reset level. a tick of CROWD_PERIOD cycles and openings CROWD_GAP cycles apart give
    // every context a key of its own, so the victims are exactly the first ones opened, in order
    emit_label("crowding");
    emit(OP_RESET, 24'h001010, 32'h0, 128'h0);
    emit_send(config_descriptor(8'h05, 32'(CROWD_PERIOD)), CONFIG_SETTLE);
    emit(OP_WAIT, 24'(CONFIG_SETTLE + 256), 32'h0, 128'h0);
    pick_slice_keys(2'(CROWD_SLICE));
    for (int number = 0; number < CROWD_FILL; number++) begin
      index = fill_index(number);
      emit_expected(slice_key[index], 10'(index), CROWD_GAP, OUTCOME_OPEN);
    end
    emit(OP_DRAIN, 24'd128, 32'h0, 128'h0);
    victims = CROWD_FILL - (CROWD_RESET - 1);
    for (int number = 0; number < victims; number++) begin
      index = fill_index(number);
      emit(OP_EXPECT_VICTIM, 24'(1 << EXPECT_ORDERED),
           victim_record({2'(CROWD_SLICE), 9'(index)}, 10'(index), 8'd1, 2'd2), 128'h0);
    end
    emit(OP_VICTIMS_DONE, 24'd0, 32'h0, 128'h0);
    emit(OP_EXPECT_LIVE, 24'(CROWD_SLICE << 16) | 24'(CROWD_RESET - 1), 32'h0, 128'h0);
  endtask

  task automatic emit_settle();
    emit(OP_STAT, 24'(STAT_READY), 32'h0, 128'h0);
    emit(OP_CREDIT, 24'(CREDIT_NORMAL), 32'h0, 128'h0);
    emit(OP_DRAIN, 24'd128, 32'h0, 128'h0);
    emit(OP_VICTIMS_DONE, 24'd1, 32'h0, 128'h0);
    emit(OP_TALLY, 24'h0, 32'h0, 128'h0);
    emit(OP_DRAIN, 24'd64, 32'h0, 128'h0);
  endtask

  function automatic logic [63:0] seed_state(input int unsigned seed_value);
    return {32'h9E3779B9, seed_value} ^ 64'h2545F4914F6CDD1D;
  endfunction

  task automatic load_program();
    string file_name;
    int unsigned second_seed;
    int unsigned third_seed;
    logic [63:0] first_state;
    for (int word = 0; word < PROGRAM_WORDS; word++) begin
      program_memory[word] = '0;
    end
    program_length = 0;
    next_fragment_id = 16'h8000;
    case (test_name)
      "latency": build_latency();
      "workload": build_saturated(1'b0, 4000, 2400);
      "single_slice": build_saturated(1'b1, 3000, 1500);
      "random": begin
        build_random();
        first_state = random_state;

        // a second seed's program after a reset, as its own run would build it
        if ($value$plusargs("second_seed=%d", second_seed)) begin
          program_length--;
          emit_settle();
          emit(OP_RESET, 24'h001010, 32'h0, 128'h0);
          random_state = seed_state(second_seed);
          build_random();
        end

        // seed 32 drew the burst of evictions from four slices in which the granule manager's count of
        // evicted contexts once lagged victim records that had left the port
        if ($value$plusargs("third_seed=%d", third_seed)) begin
          program_length--;
          emit_settle();
          emit(OP_RESET, 24'h001010, 32'h0, 128'h0);
          random_state = seed_state(third_seed);
          build_random();
        end

        // the run draws on from where the first seed's own run would, so that its segment runs as that run
        random_state = first_state;
      end
      "basic", "refusals", "eviction", "freelist", "backpressure", "reset", "ceiling", "capacity": begin
        if (!$value$plusargs("case_file=%s", file_name)) begin
          file_name = {"tests/cases/deep/", test_name, ".hex"};
        end
        $readmemh(file_name, program_memory);
        while (program_length < PROGRAM_WORDS - 8 && program_memory[program_length][191:184] != OP_END) begin
          program_length++;
        end
        if (program_length == 0) begin
          fail("bench", $sformatf("no program read from %s", file_name));
        end
      end
      default: fail("bench", $sformatf("unknown test %s", test_name));
    endcase
    while (program_length > 0 && program_memory[program_length - 1][191:184] == OP_END) begin
      program_length--;
    end
    if (test_name == "reset") begin
      build_free_count();
    end
    if (test_name == "capacity") begin
      build_capacity();
    end

    // every run ends with the streams drained and every counter compared
    emit_settle();
    emit(OP_FINISH, 24'h0, 32'h0, 128'h0);
  endtask

  // end of run

  task automatic final_checks();
    int open_victims;
    int missing_victims;
    for (int slice_number = 0; slice_number < 4; slice_number++) begin
      if (slice_queue[slice_number].size() != 0) begin
        fail("records", $sformatf("%0d descriptors of slice %0d never answered", slice_queue[slice_number].size(), slice_number));
      end
    end
    if (counter_queue.size() != 0) begin
      fail("counters", $sformatf("%0d counter reads never answered", counter_queue.size()));
    end
    settle_counters(1'b0);
    judge_other_slices(1'b1);
    missing_victims = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int position = 0; position < await_list[slot].size(); position++) begin
        if (await_list[slot][position] % 2 == 1) begin
          missing_victims++;
        end
      end
    end
    if (missing_victims != 0) begin
      fail("victims", $sformatf("%0d contexts were freed (granule granted again or index reopened) with no victim record",
                                missing_victims));
    end
    open_victims = 0;
    for (int slice_number = 0; slice_number < 4; slice_number++) begin
      open_victims += victim_wait[slice_number].size();
    end
    if (open_victims != 0) begin
      fail("victims", $sformatf("%0d victim records never matched a context", open_victims));
    end
  endtask

  task automatic check_coverage();
    case (test_name)
      "refusals": begin
        for (int cause = 1; cause <= 3; cause++) begin
          if (refusals_by_cause[cause] == 0) begin
            fail("coverage", $sformatf("no refusal with cause %0d", cause));
          end
        end
      end
      "reset": begin
        if (free_expected < 5 || free_reads_exact < 5 || victims_by_cause[0] < PRESSURE_HIGH - PRESSURE_LOW + 1) begin
          fail("coverage", $sformatf("%0d free counts as expected, %0d exact reads of counter 0x00 and %0d pressure victims",
                                     free_expected, free_reads_exact, victims_by_cause[0]));
        end
      end
      "ceiling": begin
        if (ceiling_refusals == 0 || refusals_by_cause[4] == 0) begin
          fail("coverage", "no refusal at the ceiling or for an empty free list");
        end
      end
      "freelist": begin
        if (refusals_by_cause[4] == 0) begin
          fail("coverage", "no refusal for an empty free list");
        end
      end
      "eviction": begin
        for (int cause = 0; cause <= 2; cause++) begin
          if (victims_by_cause[cause] == 0) begin
            fail("coverage", $sformatf("no victim with cause %0d", cause));
          end
        end
      end
      "backpressure": begin
        if (blocked_reads == 0) begin
          fail("coverage", "no descriptor waited behind a counter read");
        end
      end
      "workload", "single_slice": begin
        if (flood_victims < 20) begin
          fail("coverage", $sformatf("only %0d victims during the flood", flood_victims));
        end
      end
      "capacity": begin
        if (slice_contexts != SLICE_CONTEXTS) begin
          fail("capacity", $sformatf("no slice held more than %0d contexts", slice_contexts));
        end
        if (full_refusals != 2 || full_count_read != full_refusals) begin
          fail("capacity", $sformatf("%0d refusals for a full slice, counter 0x03 read as %0d", full_refusals,
                                     full_count_read));
        end
        if (live_expected < 3 || victims_by_cause[2] < CROWD_FILL - CROWD_RESET + 1) begin
          fail("coverage", $sformatf("%0d live counts as the program expects, %0d crowding victims", live_expected,
                                     victims_by_cause[2]));
        end
      end
      default: begin
      end
    endcase
    if (upper_missing(grants_seen, upper_grants) || upper_missing(refusals_seen, upper_refusals)
        || upper_missing(victims_seen, upper_victims)) begin
      fail("coverage", $sformatf("indexes 256 to 511: %0d grants, %0d refusals and %0d victims checked",
                                 upper_grants, upper_refusals, upper_victims));
    end
  endtask

  // the capacity run reaches indexes 256 to 511 in every kind of record by construction. in other runs the
  // hash spreads the indexes, so UPPER_REACH records of one kind all below 256 have a chance of 2^-32
  localparam int UPPER_REACH = 32;

  function automatic logic upper_missing(input int seen, input int upper);
    return upper == 0 && (seen >= UPPER_REACH || test_name == "capacity");
  endfunction

  task automatic print_figures();
    real descriptor_interval;
    real victim_interval;
    if (handshakes > mark_handshakes[1] && mark_cycle[2] > mark_cycle[1]) begin
      descriptor_interval = real'(mark_cycle[2] - mark_cycle[1]) / real'(mark_handshakes[2] - mark_handshakes[1]);
    end else begin
      descriptor_interval = 0.0;
    end
    if (flood_victims > 1) begin
      victim_interval = real'(last_flood_victim - first_flood_victim) / real'(flood_victims - 1);
    end else begin
      victim_interval = 0.0;
    end
    case (test_name)
      "latency": begin
        $display("FIGURE grant_latency %0d", latency_max);
        if (latency_max > 12) begin
          fail("latency", $sformatf("uncontended grant latency %0d cycles, above 12", latency_max));
        end
      end
      "workload": begin
        $display("FIGURE descriptor_interval %0.2f", descriptor_interval);
        $display("FIGURE victim_interval %0.2f", victim_interval);
        if (descriptor_interval > 3.0 || descriptor_interval == 0.0) begin
          fail("throughput", $sformatf("%0.2f cycles per descriptor, above 3.0", descriptor_interval));
        end
        if (victim_interval > 12.0 || victim_interval == 0.0) begin
          fail("throughput", $sformatf("%0.2f cycles per victim under a flood, above 12.0", victim_interval));
        end
        $display("FIGURE index_conflict_rate %0.3f", fragments_taken > 0 ? real'(refusals_by_cause[1]) / real'(fragments_taken) : 0.0);
        $display("FIGURE workload_start_ns %0.0f", real'(mark_cycle[1]) * period_ns);
        $display("FIGURE workload_end_ns %0.0f", real'(mark_cycle[4]) * period_ns);
      end
      "capacity": begin
        $display("FIGURE slice_contexts %0d", slice_contexts);
      end
      "single_slice": begin
        $display("FIGURE single_slice_descriptor_interval %0.2f", descriptor_interval);
        $display("FIGURE single_slice_victim_interval %0.2f", victim_interval);
      end
      default: begin
      end
    endcase
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic finish_run();
    final_checks();
    check_coverage();
    $display("check records: %0d fragments and %0d releases taken, %0d records in slice order, longest grant path %0d cycles",
             fragments_taken, releases_taken, records_seen, latency_max);
    $display("check outcomes: %0d grants (%0d opening), %0d refusals (conflict %0d, slice full %0d, context full %0d, free list %0d)",
             grants_seen, openings_seen, refusals_seen, refusals_by_cause[1], refusals_by_cause[2],
             refusals_by_cause[3], refusals_by_cause[4]);
    $display("check granules: owners tracked for every grant, %0d granted again before their victim record was seen, %0d in free-list order (%0d from returned chains), %0d of unknown place",
             granules_reused_early, free_order_checked, free_order_chained, free_order_unknown);
    $display("check victims: %0d records (pressure %0d, age %0d, crowding %0d), %0d ahead of earlier records of their slice, %0d releases lost to an eviction",
             victims_seen, victims_by_cause[0], victims_by_cause[1], victims_by_cause[2], deferred_victims, releases_lost);
    $display("check releases: %0d freed a live flow, %0d named no live flow", releases_applied, releases_ignored);
    $display("check upper indexes: %0d grants, %0d refusals and %0d victim records of indexes 256 to 511 matched with their full index",
             upper_grants, upper_refusals, upper_victims);
    $display("check contexts: at most %0d contexts of one slice opened and not yet closed by a victim record or release, %0d live counts as the program expects",
             slice_contexts, live_expected);
    $display("check model: %0d fragment outcomes, %0d held counts and %0d victim records compared with the reference model",
             model_checked, held_checked, victims_expected);
    $display("check victims: %0d compared with their slice, %0d pressure or age victims with a quiet other slice (%0d of these held an older context there, judged after the slice's later records), %0d ages, %0d crowd or pressure windows",
             victim_order_checks, cross_slice_compared, cross_slice_older, age_checks, load_checks);
    $display("check quota: %0d held counts within the bench bound", held_bounds);
    $display("check ceiling: %0d refusals at the per-source ceiling, %0d held counts against twice their class limit",
             ceiling_refusals, ceiling_checks);
    $display("check settled: %0d quiet points with no eviction left due", settled_drains);
    $display("check counters: %0d counter records, %0d within their bounds", counters_seen, counters_checked);
    $display("check free count: %0d reads of counter 0x00 within the bench's bounds (%0d of them exact), %0d free counts as the program expects",
             free_reads, free_reads_exact, free_expected);
    $display("check credits: %0d credits returned, no record beyond them", credits_returned);
    $display("check reset: %0d resets, desc_ready low and outputs quiet for %0d cycles after each", resets_seen, SWEEP_CYCLES);
    print_figures();
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // reset window and output checks, from the bench's view of rst_n

  task automatic watch_reset();
    if (!rst_n) begin
      reset_low_count++;
      sweep_count = 0;
      if (reset_low_count == RESET_SETTLE) begin
        flush_state();
        checking = 1'b1;
      end
    end else begin
      if (reset_low_count > 0) begin
        resets_seen++;
        reset_low_count = 0;
      end
      if (sweep_count <= SWEEP_CYCLES) begin
        sweep_count++;
      end
    end
  endtask

  // desc_ready and stat_valid fall from the third cycle of reset, bm_tx_valid from the fourth
  function automatic logic quiet_window(input int first_cycle);
    return reset_low_count >= first_cycle || (rst_n && sweep_count <= SWEEP_CYCLES);
  endfunction

  task automatic check_outputs();
    if ($isunknown(desc_ready) || $isunknown(bm_tx_valid) || $isunknown(stat_valid)) begin
      fail("outputs", $sformatf("control output unknown: desc_ready %b bm_tx_valid %b stat_valid %b",
                                desc_ready, bm_tx_valid, stat_valid));
    end
    if (bm_tx_valid === 1'b1 && $isunknown(bm_tx_data)) begin
      fail("outputs", $sformatf("bm_tx_data unknown while valid: %h", bm_tx_data));
    end
    if (stat_valid === 1'b1 && $isunknown(stat_data)) begin
      fail("outputs", $sformatf("stat_data unknown while valid: %h", stat_data));
    end
    if (quiet_window(3)) begin
      if (desc_ready !== 1'b0) begin
        fail("reset", $sformatf("desc_ready high in reset cycle %0d or sweep cycle %0d", reset_low_count, sweep_count));
      end
      if (stat_valid !== 1'b0) begin
        fail("reset", $sformatf("stat_valid high in reset cycle %0d or sweep cycle %0d", reset_low_count, sweep_count));
      end
    end
    if (quiet_window(4) && bm_tx_valid !== 1'b0) begin
      fail("reset", $sformatf("bm_tx_valid high in reset cycle %0d or sweep cycle %0d", reset_low_count, sweep_count));
    end
    if (stat_stalled && rst_n && reset_low_count == 0) begin
      if (stat_valid !== 1'b1 || stat_data !== stat_stalled_data) begin
        fail("status", $sformatf("status record %h withdrawn before stat_ready", stat_stalled_data));
      end
    end
  endtask

  // main loop

  initial begin
    cycle = 0;
    errors = 0;
    error_limit = ERROR_LIMIT;
    finished = 1'b0;
    rst_n = 1'b0;
    reset_driven = 1'b0;
    desc_valid = 1'b0;
    desc_data = '0;
    bm_rx_valid = 1'b0;
    bm_rx_data = 8'h00;
    stat_ready = 1'b1;
    reset_low_count = 0;
    sweep_count = SWEEP_CYCLES + 1;
    checking = 1'b0;
    resets_seen = 0;
    op_loaded = 1'b0;
    program_done = 1'b0;
    offering = 1'b0;
    offer_taken = 1'b0;
    offer_arg = '0;
    offer_expect = '0;
    offer_cycle = 0;
    last_seed_write = 0;
    last_fragment_take = 0;
    tick_fast = 0;
    tick_slow = 0;
    flow_clock = 0;
    stat_low_age = 0;
    for (int slot = 0; slot < HISTORY; slot++) begin
      history_fast[slot] = 0;
      history_slow[slot] = 0;
      history_flow[slot] = 0;
      history_free[slot] = GRANULES;
      for (int slice_number = 0; slice_number < 4; slice_number++) begin
        history_load[slice_number][slot] = 0;
      end
    end
    stat_mode = STAT_READY;
    stat_parameter = 0;
    stat_timer = 0;
    credit_mode = CREDIT_NORMAL;
    credit_parameter = 0;
    credit_timer = 0;
    initial_credit_timer = -1;
    early_credits = 1'b0;
    credits_returned = 0;
    saturate_step = 0;
    epoch_total = 0;
    for (int cause = 1; cause <= 5; cause++) begin
      refusals_by_cause[cause] = 0;
    end
    for (int cause = 0; cause <= 3; cause++) begin
      victims_by_cause[cause] = 0;
    end
    for (int mark = 0; mark < 8; mark++) begin
      mark_cycle[mark] = 0;
      mark_handshakes[mark] = 0;
    end
    fragments_taken = 0;
    releases_taken = 0;
    handshakes = 0;
    records_seen = 0;
    grants_seen = 0;
    openings_seen = 0;
    refusals_seen = 0;
    model_checked = 0;
    held_checked = 0;
    victims_seen = 0;
    victims_expected = 0;
    counters_seen = 0;
    counters_checked = 0;
    victim_order_checks = 0;
    cross_slice_compared = 0;
    cross_slice_older = 0;
    age_checks = 0;
    load_checks = 0;
    held_bounds = 0;
    settled_drains = 0;
    releases_applied = 0;
    releases_ignored = 0;
    releases_lost = 0;
    granules_reused_early = 0;
    free_order_checked = 0;
    free_order_chained = 0;
    free_order_unknown = 0;
    deferred_victims = 0;
    latency_max = 0;
    blocked_reads = 0;
    free_reads = 0;
    free_reads_exact = 0;
    free_expected = 0;
    last_progress = 0;
    quiet_cycles = 0;
    first_flood_victim = 0;
    last_flood_victim = 0;
    flood_victims = 0;
    in_flood_window = 1'b0;
    upper_grants = 0;
    upper_refusals = 0;
    upper_victims = 0;
    slice_contexts = 0;
    live_expected = 0;
    full_window = 1'b0;
    full_refusals = 0;
    full_count_read = -1;
    flush_state();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed_argument)) begin
      seed_argument = 1;
    end
    random_state = seed_state(seed_argument);
    load_program();
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = ERROR_LIMIT;
    end
    trace_status = $test$plusargs("trace_status");
    trace_all = $test$plusargs("trace_all");
    if (!$value$plusargs("trace_slot=%d", trace_slot)) begin
      trace_slot = -1;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 400000;
    end

    // the first reset is part of every run
    pc = 0;
    program_memory[PROGRAM_WORDS - 1] = {OP_RESET, 24'h001010, 32'h0, 128'h0};
    current_op = program_memory[PROGRAM_WORDS - 1];
    op_loaded = 1'b1;
    op_phase = 0;
  end

  always @(posedge clk) begin
    if (!finished) begin
      cycle++;
      watch_reset();
      advance_time();
      judge_other_slices(1'b0);
      if (checking) begin
        check_outputs();
        // the count may take a return some cycles late, after records that saturation would have cut
        // short, so it is known only between taking returns at once and taking them CREDIT_LAG cycles late
        credit_add = 0;
        if (bm_rx_valid && rst_n && sweep_count >= 3) begin
          credit_add = int'(bm_rx_data);
          credit_count = credit_count + credit_add > CREDIT_LIMIT ? CREDIT_LIMIT : credit_count + credit_add;
        end
        if (reset_low_count < RESET_SETTLE) begin
          if (bm_tx_valid === 1'b1) begin
            take_record(bm_tx_data);
          end
          if (stat_valid === 1'b1 && stat_ready && reset_low_count < 3) begin
            take_status(stat_data);
          end
        end
        if (bm_tx_valid === 1'b1 && reset_low_count < RESET_SETTLE) begin
          credit_high--;
        end
        credit_high += credit_pending[CREDIT_LAG - 1];
        credit_high = credit_high > CREDIT_LIMIT ? CREDIT_LIMIT : credit_high;
        for (int stage = CREDIT_LAG - 1; stage > 0; stage--) begin
          credit_pending[stage] = credit_pending[stage - 1];
        end
        credit_pending[0] = credit_add;
        stat_stalled = stat_valid === 1'b1 && !stat_ready;
        stat_stalled_data = stat_data;
        quiet_cycles = (bm_tx_valid === 1'b1 || stat_valid === 1'b1) ? 0 : quiet_cycles + 1;
      end
      if (desc_valid && desc_ready === 1'b1 && rst_n && reset_low_count == 0) begin
        take_descriptor(desc_data);
        quiet_cycles = 0;
      end
      if (quiet_cycles >= RELEASE_SETTLE) begin
        closed_unsettled = 0;
      end
      sample_free_bounds();
      run_program();
      drive_credits();
      drive_stat_ready();
      if (int'(cycle) > max_cycles) begin
        fail("watchdog", $sformatf("run passed %0d cycles", max_cycles));
        finish_run();
      end else if (cycle - last_progress > STALL_LIMIT) begin
        fail("watchdog", $sformatf("no progress for %0d cycles in operation %0d (code %0h)", STALL_LIMIT, op_index,
                                   current_op[191:184]));
        finish_run();
      end
    end
  end

endmodule
