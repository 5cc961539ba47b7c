module granule_manager_tb;

  localparam int LANES = 4;
  localparam int BANKS = 8;
  localparam int GRANULES = 2048;
  localparam int ALLOC_W = 42;
  localparam int GRANT_W = 13;
  localparam int LINK_W = 42;
  localparam int LANE_CREDITS = 4;
  localparam int BLOCK = 8;
  localparam int CHAIN_LENGTH = 128;
  localparam int ROUND_LINKS = 8;
  localparam int RESET_CYCLES = 8;
  localparam int BM_CREDITS = 64;
  localparam int SETTLE = 16;
  localparam int STALL_LIMIT = 2000;
  localparam int ERROR_LIMIT = 20;

  // phases of the run
  localparam int PHASE_RESET = 0;
  localparam int PHASE_START = 1;
  localparam int PHASE_FILL = 2;
  localparam int PHASE_ROUNDS = 3;
  localparam int PHASE_REST = 4;
  localparam int PHASE_SPLICE = 5;
  localparam int PHASE_REFILL = 6;
  localparam int PHASE_DONE = 7;

  logic                       clk;
  logic                       rst_n;
  logic [LANES-1:0]           alloc_valid;
  logic [LANES*ALLOC_W-1:0]   alloc_data;
  logic [LANES-1:0]           alloc_credit;
  logic [LANES-1:0]           grant_valid;
  logic [LANES*GRANT_W-1:0]   grant_data;
  logic [LANES-1:0]           link_valid;
  logic [LANES*LINK_W-1:0]    link_data;
  logic [LANES-1:0]           link_credit;
  logic                       cfg_read_valid;
  logic [23:0]                cfg_read_data;
  logic                       cfg_ready;
  logic [11:0]                free_count;
  logic                       bm_tx_valid;
  logic [63:0]                bm_tx_data;
  logic                       bm_rx_valid;
  logic [7:0]                 bm_rx_data;
  logic [3:0]                 scan_out;

  granule_manager dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'h0),
    .scan_out       (scan_out),
    .alloc_valid    (alloc_valid),
    .alloc_data     (alloc_data),
    .alloc_credit   (alloc_credit),
    .grant_valid    (grant_valid),
    .grant_data     (grant_data),
    .link_valid     (link_valid),
    .link_data      (link_data),
    .link_credit    (link_credit),
    .cfg_valid      (1'b0),
    .cfg_write      (1'b0),
    .cfg_addr       (8'h00),
    .cfg_data       (32'h0),
    .cfg_read_valid (cfg_read_valid),
    .cfg_read_data  (cfg_read_data),
    .cfg_ready      (cfg_ready),
    .free_count     (free_count),
    .bm_tx_valid    (bm_tx_valid),
    .bm_tx_data     (bm_tx_data),
    .bm_rx_valid    (bm_rx_valid),
    .bm_rx_data     (bm_rx_data)
  );

  string test_name;
  string period_text;
  real period_ns;
  realtime half_period;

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

  // a link or splice sent on a lane and not yet answered by its credit
  typedef struct packed {
    logic        splice;
    logic [2:0]  bank;
    logic [31:0] sent;
  } sent_t;

  int unsigned edge_count;
  int errors;
  logic finished;
  int phase;
  int phase_timer;
  int unsigned last_progress;

  int alloc_credits [LANES];
  int link_credits [LANES];
  int alloc_credits_seen [LANES];
  int link_credits_seen [LANES];
  sent_t in_flight [LANES][$];
  int grants_owed [LANES];
  int bm_owed;
  logic bm_started;

  // granules of each lane in the order granted, cut into chains of CHAIN_LENGTH
  int owned [LANES][$];
  int bank_links [LANES][BANKS][$];
  int other_links [LANES][$];
  int link_target [GRANULES];
  int expected_order [$];
  int granted_order [$];

  int block_lane;
  int block_left;
  int block_owed;
  int blocks_done;

  int round_bank;
  int round_set;
  int round_left [LANES];
  logic [LANES-1:0] lane_sets [11];

  int splice_lane;
  int splice_chain;
  logic splice_waiting;

  // service while a link waits at a bank, and contention seen
  int served_while_waiting [LANES][LANES];
  int contention [BANKS][2:4];
  int longest_wait [BANKS];
  int wait_start [LANES];
  int links_written;
  int splices_taken;
  int grants_seen;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", edge_count, message);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  // the eleven sets of two or more lanes: all four, each three, each two
  task automatic build_lane_sets();
    int number;
    number = 0;
    lane_sets[number] = 4'b1111;
    number++;
    for (int set = 1; set < 16; set++) begin
      if ($countones(4'(set)) == 3) begin
        lane_sets[number] = 4'(set);
        number++;
      end
    end
    for (int set = 1; set < 16; set++) begin
      if ($countones(4'(set)) == 2) begin
        lane_sets[number] = 4'(set);
        number++;
      end
    end
  endtask

  function automatic logic [ALLOC_W-1:0] allocation(input int lane, input int number);
    logic [9:0] source;
    source = 10'(lane * 256 + 17);
    // {notice, cause, opening, fragment identifier, class, source, index}
    return {1'b0, 3'd0, 1'b0, 16'(number), 3'd0, source, 8'(number)};
  endfunction

  function automatic logic [LINK_W-1:0] link_word(input int from, input int to);
    return {1'b0, 19'h0, 11'(to), 11'(from)};
  endfunction

  function automatic logic [LINK_W-1:0] splice_word(input int lane, input int head, input int tail, input int count);
    logic [9:0] source;
    source = 10'(lane * 256 + 17);
    return {1'b1, 1'b1, source, 8'(count), 11'(tail), 11'(head)};
  endfunction

  // the links of each lane's chains, sorted by the bank of the granule they are written to
  task automatic plan_links();
    int from;
    for (int lane = 0; lane < LANES; lane++) begin
      if (owned[lane].size() != GRANULES / LANES) begin
        fail($sformatf("lane %0d holds %0d granules, %0d expected", lane, owned[lane].size(), GRANULES / LANES));
      end
      for (int position = 0; position < owned[lane].size(); position++) begin
        if (position % CHAIN_LENGTH == CHAIN_LENGTH - 1 || position == owned[lane].size() - 1) begin
          continue;
        end
        from = owned[lane][position];
        link_target[from] = owned[lane][position + 1];
        bank_links[lane][from % BANKS].push_back(from);
      end
    end
  endtask

  // inputs, driven for the next edge

  task automatic drive_idle();
    alloc_valid <= '0;
    link_valid <= '0;
    bm_rx_valid <= 1'b0;
  endtask

  task automatic send_allocation(input int lane, input int number);
    alloc_valid[lane] <= 1'b1;
    alloc_data[lane*ALLOC_W +: ALLOC_W] <= allocation(lane, number);
    alloc_credits[lane]--;
    grants_owed[lane]++;
  endtask

  task automatic send_link(input int lane, input int from);
    sent_t entry;
    link_valid[lane] <= 1'b1;
    link_data[lane*LINK_W +: LINK_W] <= link_word(from, link_target[from]);
    link_credits[lane]--;
    entry.splice = 1'b0;
    entry.bank = 3'(from % BANKS);
    entry.sent = edge_count;
    in_flight[lane].push_back(entry);
  endtask

  task automatic send_splice(input int lane, input int chain);
    sent_t entry;
    int first;
    int last;
    first = chain * CHAIN_LENGTH;
    last = first + CHAIN_LENGTH - 1;
    link_valid[lane] <= 1'b1;
    link_data[lane*LINK_W +: LINK_W] <= splice_word(lane, owned[lane][first], owned[lane][last], CHAIN_LENGTH);
    link_credits[lane]--;
    entry.splice = 1'b1;
    entry.bank = '0;
    entry.sent = edge_count;
    in_flight[lane].push_back(entry);
    for (int position = first; position <= last; position++) begin
      expected_order.push_back(owned[lane][position]);
    end
  endtask

  // buffer-manager credits: a first batch, then one back for every record
  task automatic drive_bm_credits();
    if (!bm_started) begin
      bm_rx_valid <= 1'b1;
      bm_rx_data <= 8'(BM_CREDITS);
      bm_started = 1'b1;
    end else if (bm_owed > 0) begin
      bm_rx_valid <= 1'b1;
      bm_rx_data <= 8'(bm_owed);
      bm_owed = 0;
    end
  endtask

  // outputs, as registered at the last edge

  task automatic take_credits();
    for (int lane = 0; lane < LANES; lane++) begin
      if (alloc_credit[lane] === 1'b1) begin
        alloc_credits[lane]++;
        alloc_credits_seen[lane]++;
        last_progress = edge_count;
      end
      if (link_credit[lane] === 1'b1) begin
        link_credits[lane]++;
        link_credits_seen[lane]++;
        last_progress = edge_count;
      end
      if (alloc_credits[lane] > LANE_CREDITS || link_credits[lane] > LANE_CREDITS) begin
        fail($sformatf("lane %0d holds %0d allocation and %0d link credits, above %0d", lane, alloc_credits[lane],
                       link_credits[lane], LANE_CREDITS));
      end
    end
  endtask

  task automatic take_grants();
    int granule;
    int granted_lane;
    granted_lane = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant_valid[lane] === 1'b1) begin
        granule = int'(grant_data[lane*GRANT_W +: 11]);
        if (granted_lane >= 0) begin
          fail($sformatf("grants to lanes %0d and %0d in one cycle", granted_lane, lane));
        end
        granted_lane = lane;
        if (grants_owed[lane] == 0) begin
          fail($sformatf("grant to lane %0d with no request waiting", lane));
        end else begin
          grants_owed[lane]--;
        end
        if (grant_data[lane*GRANT_W + 11] !== 1'b1) begin
          fail($sformatf("lane %0d refused with %0d granules free", lane, free_count));
        end
        owned[lane].push_back(granule);
        block_owed--;
        grants_seen++;
        last_progress = edge_count;
      end
    end
    if (bm_tx_valid === 1'b1) begin
      bm_owed++;
      granted_order.push_back(int'(bm_tx_data[10:0]));
      if (bm_tx_data[63:62] !== 2'd1 || granted_lane < 0 || int'(bm_tx_data[42:41]) != granted_lane
          || bm_tx_data[10:0] !== grant_data[granted_lane*GRANT_W +: 11]) begin
        fail($sformatf("record %h does not match the grant to lane %0d", bm_tx_data, granted_lane));
      end
    end else if (granted_lane >= 0) begin
      fail($sformatf("grant to lane %0d without its record", granted_lane));
    end
  endtask

  // link arbitration, rebuilt for the cycle that ended at the last edge: a lane's oldest link in flight
  // waits at its bank from the cycle after it was sampled, and its credit comes in the cycle after the take
  task automatic judge_banks();
    int requesting [BANKS];
    int taken [BANKS];
    logic [LANES-1:0] request_lanes [BANKS];
    logic [LANES-1:0] taken_lanes;
    logic [LANES-1:0] waiting;
    int bank;
    int judged;
    judged = int'(edge_count) - 1;
    taken_lanes = '0;
    waiting = '0;
    for (bank = 0; bank < BANKS; bank++) begin
      requesting[bank] = 0;
      taken[bank] = 0;
      request_lanes[bank] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_flight[lane].size() != 0 && !in_flight[lane][0].splice && int'(in_flight[lane][0].sent) <= judged - 2) begin
        bank = int'(in_flight[lane][0].bank);
        requesting[bank]++;
        request_lanes[bank][lane] = 1'b1;
        waiting[lane] = 1'b1;
      end
      if (link_credit[lane] === 1'b1 && in_flight[lane].size() != 0) begin
        taken_lanes[lane] = 1'b1;
        if (int'(in_flight[lane][0].sent) > judged - 2) begin
          fail($sformatf("lane %0d credited before its entry sent at cycle %0d could be taken", lane,
                         in_flight[lane][0].sent));
        end else if (in_flight[lane][0].splice) begin
          splices_taken++;
        end else begin
          taken[in_flight[lane][0].bank]++;
          links_written++;
        end
      end
    end

    for (bank = 0; bank < BANKS; bank++) begin
      if (requesting[bank] >= 2) begin
        contention[bank][requesting[bank]]++;
      end
      // only link writes use a bank while no allocation or splice runs
      if ((phase == PHASE_ROUNDS || phase == PHASE_REST) && requesting[bank] != 0 && taken[bank] != 1) begin
        fail($sformatf("bank %0d wrote %0d links with lanes %b waiting", bank, taken[bank], request_lanes[bank]));
      end
    end

    // the bound of the interface: no lane is served twice at a bank while another lane waits there
    for (int lane = 0; lane < LANES; lane++) begin
      if (!waiting[lane] || taken_lanes[lane]) begin
        continue;
      end
      bank = int'(in_flight[lane][0].bank);
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && taken_lanes[other] && request_lanes[bank][other]) begin
          served_while_waiting[lane][other]++;
          if (served_while_waiting[lane][other] == 2) begin
            fail($sformatf("bank %0d wrote a second link of lane %0d while a link of lane %0d waited since cycle %0d",
                           bank, other, lane, wait_start[lane]));
          end
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (waiting[lane] && wait_start[lane] < 0) begin
        wait_start[lane] = judged;
      end
      if (taken_lanes[lane]) begin
        if (waiting[lane]) begin
          bank = int'(in_flight[lane][0].bank);
          if (judged - wait_start[lane] + 1 > longest_wait[bank]) begin
            longest_wait[bank] = judged - wait_start[lane] + 1;
          end
        end
        void'(in_flight[lane].pop_front());
      end
      if (taken_lanes[lane] || !waiting[lane]) begin
        wait_start[lane] = -1;
        for (int other = 0; other < LANES; other++) begin
          served_while_waiting[lane][other] = 0;
        end
      end
    end
  endtask

  // phases

  function automatic logic initial_credits_in();
    for (int lane = 0; lane < LANES; lane++) begin
      if (alloc_credits_seen[lane] != LANE_CREDITS || link_credits_seen[lane] != LANE_CREDITS) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic lanes_quiet();
    for (int lane = 0; lane < LANES; lane++) begin
      if (in_flight[lane].size() != 0 || grants_owed[lane] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // allocations in blocks of eight from one lane at a time, so that every lane holds granules of every bank
  task automatic run_allocations(input int next_phase);
    if (block_left == 0 && block_owed == 0) begin
      if (blocks_done == GRANULES / BLOCK) begin
        phase = next_phase;
        phase_timer = 0;
        return;
      end
      block_lane = blocks_done % LANES;
      block_left = BLOCK;
      block_owed = BLOCK;
      blocks_done++;
    end
    if (block_left > 0 && alloc_credits[block_lane] > 0) begin
      send_allocation(block_lane, blocks_done * BLOCK + BLOCK - block_left);
      block_left--;
    end
  endtask

  task automatic start_round();
    for (int lane = 0; lane < LANES; lane++) begin
      round_left[lane] = lane_sets[round_set][lane] ? ROUND_LINKS : 0;
    end
  endtask

  task automatic run_rounds();
    logic left;
    left = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (round_left[lane] > 0 && bank_links[lane][round_bank].size() != 0) begin
        left = 1'b1;
        if (link_credits[lane] > 0) begin
          send_link(lane, bank_links[lane][round_bank].pop_front());
          round_left[lane]--;
        end
      end
    end
    if (left || !lanes_quiet()) begin
      return;
    end
    round_set++;
    if (round_set == 11) begin
      round_set = 0;
      round_bank++;
    end
    if (round_bank == BANKS) begin
      phase = PHASE_REST;
      return;
    end
    start_round();
  endtask

  // the links that no round took, so that every chain is whole before it is spliced
  task automatic run_rest();
    logic left;
    left = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (other_links[lane].size() == 0) begin
        for (int bank = 0; bank < BANKS; bank++) begin
          while (bank_links[lane][bank].size() != 0) begin
            other_links[lane].push_back(bank_links[lane][bank].pop_front());
          end
        end
      end
      if (other_links[lane].size() != 0) begin
        left = 1'b1;
        if (link_credits[lane] > 0) begin
          send_link(lane, other_links[lane].pop_front());
        end
      end
    end
    if (!left && lanes_quiet()) begin
      phase = PHASE_SPLICE;
      phase_timer = 0;
    end
  endtask

  // one splice at a time, so that the free list takes the chains in a known order
  task automatic run_splices();
    if (splice_waiting) begin
      if (in_flight[splice_lane].size() != 0) begin
        return;
      end
      splice_waiting = 1'b0;
      phase_timer = SETTLE;
      splice_lane++;
      if (splice_lane == LANES) begin
        splice_lane = 0;
        splice_chain++;
      end
    end
    if (phase_timer > 0) begin
      phase_timer--;
      return;
    end
    if (splice_chain == GRANULES / LANES / CHAIN_LENGTH) begin
      if (int'(free_count) != GRANULES) begin
        fail($sformatf("free count %0d after every chain was spliced back", free_count));
      end
      if (expected_order.size() != GRANULES) begin
        fail($sformatf("%0d granules spliced back", expected_order.size()));
      end
      granted_order.delete();
      blocks_done = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        owned[lane].delete();
      end
      phase = PHASE_REFILL;
      return;
    end
    if (link_credits[splice_lane] > 0) begin
      send_splice(splice_lane, splice_chain);
      splice_waiting = 1'b1;
    end
  endtask

  // every granule granted again, in the order of the chains as spliced
  task automatic check_refill();
    int mismatches;
    mismatches = 0;
    if (granted_order.size() != GRANULES) begin
      fail($sformatf("%0d granules granted after the splices, %0d expected", granted_order.size(), GRANULES));
      return;
    end
    for (int position = 0; position < GRANULES; position++) begin
      if (granted_order[position] != expected_order[position]) begin
        if (mismatches < 4) begin
          fail($sformatf("grant %0d after the splices is granule %0d, the chains give %0d", position,
                         granted_order[position], expected_order[position]));
        end
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%0d of %0d granules out of chain order", mismatches, GRANULES));
    end
  endtask

  task automatic finish_run();
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("contention bank %0d: two lanes %0d cycles, three %0d, four %0d, longest wait %0d cycles", bank,
               contention[bank][2], contention[bank][3], contention[bank][4], longest_wait[bank]);
      if (contention[bank][2] == 0 || contention[bank][3] == 0 || contention[bank][4] == 0) begin
        errors++;
        $display("ERROR: bank %0d did not see two, three and four lanes waiting at once", bank);
      end
    end
    $display("check links: %0d links written, %0d splices, %0d grants", links_written, splices_taken, grants_seen);
    $display("FIGURE cycles %0d", edge_count);
    finished = 1'b1;
    if (errors == 0 && phase == PHASE_DONE) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    edge_count = 0;
    errors = 0;
    finished = 1'b0;
    phase = PHASE_RESET;
    phase_timer = 0;
    last_progress = 0;
    rst_n = 1'b0;
    alloc_valid = '0;
    alloc_data = '0;
    link_valid = '0;
    link_data = '0;
    bm_rx_valid = 1'b0;
    bm_rx_data = 8'h00;
    bm_owed = 0;
    bm_started = 1'b0;
    block_lane = 0;
    block_left = 0;
    block_owed = 0;
    blocks_done = 0;
    round_bank = 0;
    round_set = 0;
    splice_lane = 0;
    splice_chain = 0;
    splice_waiting = 1'b0;
    links_written = 0;
    splices_taken = 0;
    grants_seen = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      alloc_credits[lane] = 0;
      link_credits[lane] = 0;
      alloc_credits_seen[lane] = 0;
      link_credits_seen[lane] = 0;
      grants_owed[lane] = 0;
      round_left[lane] = 0;
      wait_start[lane] = -1;
      for (int other = 0; other < LANES; other++) begin
        served_while_waiting[lane][other] = 0;
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      longest_wait[bank] = 0;
      for (int lanes = 2; lanes <= 4; lanes++) begin
        contention[bank][lanes] = 0;
      end
    end
    for (int granule = 0; granule < GRANULES; granule++) begin
      link_target[granule] = -1;
    end
    build_lane_sets();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "link_banks";
    end
    if (test_name != "link_banks") begin
      fail($sformatf("unknown test %s", test_name));
    end
  end

  always @(posedge clk) begin
    if (!finished) begin
      edge_count++;
      drive_idle();
      if (phase != PHASE_RESET) begin
        take_credits();
        judge_banks();
        take_grants();
      end
      case (phase)
        PHASE_RESET: begin
          phase_timer++;
          if (phase_timer == RESET_CYCLES) begin
            rst_n <= 1'b1;
            phase = PHASE_START;
            phase_timer = 0;
            last_progress = edge_count;
          end
        end
        PHASE_START: begin
          // the credits of the sweep arrive once the memories are cleared
          if (cfg_ready === 1'b1 && initial_credits_in()) begin
            phase_timer++;
            if (phase_timer == SETTLE) begin
              if (int'(free_count) != GRANULES) begin
                fail($sformatf("free count %0d after reset", free_count));
              end
              phase = PHASE_FILL;
            end
          end
        end
        PHASE_FILL: run_allocations(PHASE_ROUNDS);
        PHASE_ROUNDS: begin
          if (phase_timer == 0 && lanes_quiet()) begin
            plan_links();
            start_round();
            phase_timer = 1;
          end
          if (phase_timer != 0) begin
            run_rounds();
          end
        end
        PHASE_REST: run_rest();
        PHASE_SPLICE: run_splices();
        PHASE_REFILL: begin
          run_allocations(PHASE_DONE);
          if (phase == PHASE_DONE) begin
            phase_timer = SETTLE;
          end
        end
        PHASE_DONE: begin
          if (phase_timer > 0) begin
            phase_timer--;
          end else begin
            check_refill();
            if (int'(free_count) != 0) begin
              fail($sformatf("free count %0d with every granule granted", free_count));
            end
            finish_run();
          end
        end
        default: begin
        end
      endcase
      // credits returned before the sweep has ended would be lost to the reset
      if (phase >= PHASE_FILL && phase != PHASE_DONE) begin
        drive_bm_credits();
      end
      if (edge_count - last_progress > STALL_LIMIT) begin
        fail($sformatf("no credit or grant for %0d cycles in phase %0d", STALL_LIMIT, phase));
        finish_run();
      end
    end
  end

endmodule
