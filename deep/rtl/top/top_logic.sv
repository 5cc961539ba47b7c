module top_logic
  import sabarmati_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  // scan inputs are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                 scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                 scan_out,
  output logic                       rst_n_part,

  // descriptor stream
  input  logic                       desc_valid,
  output logic                       desc_ready,
  input  logic [127:0]               desc_data,

  // status stream
  output logic                       stat_valid,
  input  logic                       stat_ready,
  output logic [31:0]                stat_data,

  // slices
  output logic [SLICES-1:0]          req_valid,
  output logic [SLICES*REQ_W-1:0]    req_data,
  input  logic [SLICES-1:0]          req_credit,
  output logic [TICK_W-1:0]          cfg_tick,
  output logic [OFFSET_W-1:0]        cfg_offset,
  output logic [CROWD_W-1:0]         cfg_crowd_level,

  // granule manager
  output logic                       cfg_valid,
  output logic                       cfg_write,
  output logic [CFG_ADDR_W-1:0]      cfg_addr,
  output logic [CFG_DATA_W-1:0]      cfg_data,
  input  logic                       cfg_read_valid,
  input  logic [COUNTER_W-1:0]       cfg_read_data,
  input  logic                       cfg_ready,
  input  logic [FREE_COUNT_W-1:0]    free_count,

  // root reports and evictions
  input  logic [SLICES-1:0]          oldest_valid,
  input  logic [SLICES*TICK_W-1:0]   oldest_key,
  input  logic [SLICES-1:0]          oldest_crowded,
  output logic [SLICES-1:0]          evict_valid,
  input  logic [SLICES-1:0]          victim_valid,
  input  logic [SLICES*VICTIM_W-1:0] victim_data
);

  logic rst_n_top;

  logic                    slices_swept;
  logic                    hash_valid;
  logic                    hash_ready;
  logic                    hash_full_next;
  logic                    release_flag;
  logic [KEY_W-1:0]        key;
  logic [SOURCE_W-1:0]     source;
  logic [CLASS_W-1:0]      frag_class;
  logic [FRAG_ID_W-1:0]    frag_id;
  logic                    dispatch_valid;
  logic                    dispatch_ready;
  logic [1:0]              dispatch_slice;
  logic [REQ_W-1:0]        dispatch_request;

  logic                    write_valid;
  logic [CFG_ADDR_W-1:0]   write_addr;
  logic [CFG_DATA_W-1:0]   write_data;
  logic [SEED_W-1:0]       seed;
  logic [FREE_COUNT_W-1:0] low_threshold;
  logic [FREE_COUNT_W-1:0] high_threshold;
  logic [OFFSET_W-1:0]     age_timeout;
  logic [15:0]             tick_period;
  logic                    tick_hold;
  logic [TICK_W-1:0]       tick;
  logic [SLICES-1:0]       evict_pick;

  logic [1:0]              evict_cause;
  logic [SLICES-1:0]       outstanding;
  logic [SLICES-1:0]       returned;
  logic                    read_issue;
  logic [5:0]              read_addr;
  logic                    read_evicted;
  logic                    read_outstanding;
  logic                    status_room;
  logic                    status_room_two;

  assign scan_out = '0;

  // reset
  // the partitions get a reset register of their own, off the top's reset tree, and register it
  // again to leave reset a cycle after the top
  reset_register u_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_n_top)
  );

  reset_register u_reset_part (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_n_part)
  );

  // ingress and configuration
  ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_n_top),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_data        (desc_data),
    .slices_swept     (slices_swept),
    .cfg_ready        (cfg_ready),
    .hash_valid       (hash_valid),
    .hash_ready       (hash_ready),
    .hash_full_next   (hash_full_next),
    .release_flag     (release_flag),
    .key              (key),
    .source           (source),
    .frag_class       (frag_class),
    .frag_id          (frag_id),
    .write_valid      (write_valid),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .status_room      (status_room),
    .read_outstanding (read_outstanding),
    .read_issue       (read_issue),
    .read_addr        (read_addr),
    .read_evicted     (read_evicted)
  );

  config_registers u_config (
    .clk            (clk),
    .rst_n          (rst_n_top),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .seed           (seed),
    .low_threshold  (low_threshold),
    .high_threshold (high_threshold),
    .age_timeout    (age_timeout),
    .tick_period    (tick_period),
    .quota_offset   (cfg_offset),
    .crowd_level    (cfg_crowd_level)
  );

  // hash and dispatch
  flow_hash u_hash (
    .clk          (clk),
    .rst_n        (rst_n_top),
    .scan_en      (scan_en),
    .seed         (seed),
    .in_valid     (hash_valid),
    .in_ready     (hash_ready),
    .full_next    (hash_full_next),
    .release_flag (release_flag),
    .key          (key),
    .source       (source),
    .frag_class   (frag_class),
    .frag_id      (frag_id),
    .out_valid    (dispatch_valid),
    .out_ready    (dispatch_ready),
    .out_slice    (dispatch_slice),
    .out_request  (dispatch_request)
  );

  dispatcher u_dispatcher (
    .clk          (clk),
    .rst_n        (rst_n_top),
    .scan_en      (scan_en),
    .in_valid     (dispatch_valid),
    .in_ready     (dispatch_ready),
    .in_slice     (dispatch_slice),
    .in_request   (dispatch_request),
    .req_valid    (req_valid),
    .req_data     (req_data),
    .req_credit   (req_credit),
    .slices_swept (slices_swept)
  );

  // eviction
  tick_counter u_tick (
    .clk            (clk),
    .rst_n          (rst_n_top),
    .tick_period    (tick_period),
    .hold           (tick_hold),
    .tick           (tick),
    .partition_tick (cfg_tick)
  );

  victim_select u_victim (
    .clk             (clk),
    .rst_n           (rst_n_top),
    .low_threshold   (low_threshold),
    .high_threshold  (high_threshold),
    .age_timeout     (age_timeout),
    .tick            (tick),
    .free_count      (free_count),
    .oldest_valid    (oldest_valid),
    .oldest_key      (oldest_key),
    .oldest_crowded  (oldest_crowded),
    .outstanding     (outstanding),
    .returned        (returned),
    .status_room     (status_room),
    .status_room_two (status_room_two),
    .read_issue      (read_issue),
    .evict_valid     (evict_valid),
    .evict_pick      (evict_pick),
    .evict_cause     (evict_cause),
    .tick_hold       (tick_hold)
  );

  // status
  status_fifo u_status (
    .clk              (clk),
    .rst_n            (rst_n_top),
    .scan_en          (scan_en),
    .evict_pick       (evict_pick),
    .evict_cause      (evict_cause),
    .read_issue       (read_issue),
    .read_addr        (read_addr),
    .read_evicted     (read_evicted),
    .outstanding      (outstanding),
    .returned         (returned),
    .read_outstanding (read_outstanding),
    .room             (status_room),
    .room_two         (status_room_two),
    .victim_valid     (victim_valid),
    .victim_data      (victim_data),
    .cfg_read_valid   (cfg_read_valid),
    .cfg_read_data    (cfg_read_data),
    .stat_valid       (stat_valid),
    .stat_ready       (stat_ready),
    .stat_data        (stat_data)
  );

endmodule
