module sabarmati_ree
  import sabarmati_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // descriptor and configuration stream
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // buffer-manager link
  output logic         bm_tx_valid,
  output logic [63:0]  bm_tx_data,
  input  logic         bm_rx_valid,
  input  logic [7:0]   bm_rx_data,

  // victim and status stream
  output logic         stat_valid,
  input  logic         stat_ready,
  output logic [31:0]  stat_data,

  // scan
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // reset registers
  logic rst_n_part;

  // dispatcher to slices
  logic [SLICES-1:0]          req_valid;
  logic [SLICES*REQ_W-1:0]    req_data;
  logic [SLICES-1:0]          req_credit;

  // configuration to partitions
  logic [TICK_W-1:0]          cfg_tick;
  logic [OFFSET_W-1:0]        cfg_offset;
  logic [CROWD_W-1:0]         cfg_crowd_level;
  logic                       cfg_valid;
  logic                       cfg_write;
  logic [CFG_ADDR_W-1:0]      cfg_addr;
  logic [CFG_DATA_W-1:0]      cfg_data;
  logic                       cfg_read_valid;
  logic [COUNTER_W-1:0]       cfg_read_data;
  logic                       cfg_ready;
  logic [FREE_COUNT_W-1:0]    free_count;

  // slices to granule manager, wired through the top's channels
  logic [SLICES-1:0]          alloc_valid;
  logic [SLICES*ALLOC_W-1:0]  alloc_data;
  logic [SLICES-1:0]          alloc_credit;
  logic [SLICES-1:0]          grant_valid;
  logic [SLICES*GRANT_W-1:0]  grant_data;
  logic [SLICES-1:0]          link_valid;
  logic [SLICES*LINK_W-1:0]   link_data;
  logic [SLICES-1:0]          link_credit;

  // root reports and evictions
  logic [SLICES-1:0]          oldest_valid;
  logic [SLICES*TICK_W-1:0]   oldest_key;
  logic [SLICES-1:0]          oldest_crowded;
  logic [SLICES-1:0]          evict_valid;
  logic [SLICES-1:0]          victim_valid;
  logic [SLICES*VICTIM_W-1:0] victim_data;

  // top-level logic: ingress, hash, dispatch, victim select, status

  top_logic u_top_logic (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:20]),
    .scan_out        (scan_out[23:20]),
    .rst_n_part      (rst_n_part),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .stat_valid      (stat_valid),
    .stat_ready      (stat_ready),
    .stat_data       (stat_data),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .req_credit      (req_credit),
    .cfg_tick        (cfg_tick),
    .cfg_offset      (cfg_offset),
    .cfg_crowd_level (cfg_crowd_level),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_read_valid  (cfg_read_valid),
    .cfg_read_data   (cfg_read_data),
    .cfg_ready       (cfg_ready),
    .free_count      (free_count),
    .oldest_valid    (oldest_valid),
    .oldest_key      (oldest_key),
    .oldest_crowded  (oldest_crowded),
    .evict_valid     (evict_valid),
    .victim_valid    (victim_valid),
    .victim_data     (victim_data)
  );

  // context slices

  context_slice u_slice0 (
    .clk             (clk),
    .rst_n           (rst_n_part),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .req_valid       (req_valid[0]),
    .req_data        (req_data[0*REQ_W +: REQ_W]),
    .req_credit      (req_credit[0]),
    .cfg_tick        (cfg_tick),
    .cfg_offset      (cfg_offset),
    .cfg_crowd_level (cfg_crowd_level),
    .alloc_valid     (alloc_valid[0]),
    .alloc_data      (alloc_data[0*ALLOC_W +: ALLOC_W]),
    .alloc_credit    (alloc_credit[0]),
    .grant_valid     (grant_valid[0]),
    .grant_data      (grant_data[0*GRANT_W +: GRANT_W]),
    .link_valid      (link_valid[0]),
    .link_data       (link_data[0*LINK_W +: LINK_W]),
    .link_credit     (link_credit[0]),
    .oldest_valid    (oldest_valid[0]),
    .oldest_key      (oldest_key[0*TICK_W +: TICK_W]),
    .oldest_crowded  (oldest_crowded[0]),
    .evict_valid     (evict_valid[0]),
    .victim_valid    (victim_valid[0]),
    .victim_data     (victim_data[0*VICTIM_W +: VICTIM_W])
  );

  context_slice u_slice1 (
    .clk             (clk),
    .rst_n           (rst_n_part),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .req_valid       (req_valid[1]),
    .req_data        (req_data[1*REQ_W +: REQ_W]),
    .req_credit      (req_credit[1]),
    .cfg_tick        (cfg_tick),
    .cfg_offset      (cfg_offset),
    .cfg_crowd_level (cfg_crowd_level),
    .alloc_valid     (alloc_valid[1]),
    .alloc_data      (alloc_data[1*ALLOC_W +: ALLOC_W]),
    .alloc_credit    (alloc_credit[1]),
    .grant_valid     (grant_valid[1]),
    .grant_data      (grant_data[1*GRANT_W +: GRANT_W]),
    .link_valid      (link_valid[1]),
    .link_data       (link_data[1*LINK_W +: LINK_W]),
    .link_credit     (link_credit[1]),
    .oldest_valid    (oldest_valid[1]),
    .oldest_key      (oldest_key[1*TICK_W +: TICK_W]),
    .oldest_crowded  (oldest_crowded[1]),
    .evict_valid     (evict_valid[1]),
    .victim_valid    (victim_valid[1]),
    .victim_data     (victim_data[1*VICTIM_W +: VICTIM_W])
  );

  context_slice u_slice2 (
    .clk             (clk),
    .rst_n           (rst_n_part),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .req_valid       (req_valid[2]),
    .req_data        (req_data[2*REQ_W +: REQ_W]),
    .req_credit      (req_credit[2]),
    .cfg_tick        (cfg_tick),
    .cfg_offset      (cfg_offset),
    .cfg_crowd_level (cfg_crowd_level),
    .alloc_valid     (alloc_valid[2]),
    .alloc_data      (alloc_data[2*ALLOC_W +: ALLOC_W]),
    .alloc_credit    (alloc_credit[2]),
    .grant_valid     (grant_valid[2]),
    .grant_data      (grant_data[2*GRANT_W +: GRANT_W]),
    .link_valid      (link_valid[2]),
    .link_data       (link_data[2*LINK_W +: LINK_W]),
    .link_credit     (link_credit[2]),
    .oldest_valid    (oldest_valid[2]),
    .oldest_key      (oldest_key[2*TICK_W +: TICK_W]),
    .oldest_crowded  (oldest_crowded[2]),
    .evict_valid     (evict_valid[2]),
    .victim_valid    (victim_valid[2]),
    .victim_data     (victim_data[2*VICTIM_W +: VICTIM_W])
  );

  context_slice u_slice3 (
    .clk             (clk),
    .rst_n           (rst_n_part),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .req_valid       (req_valid[3]),
    .req_data        (req_data[3*REQ_W +: REQ_W]),
    .req_credit      (req_credit[3]),
    .cfg_tick        (cfg_tick),
    .cfg_offset      (cfg_offset),
    .cfg_crowd_level (cfg_crowd_level),
    .alloc_valid     (alloc_valid[3]),
    .alloc_data      (alloc_data[3*ALLOC_W +: ALLOC_W]),
    .alloc_credit    (alloc_credit[3]),
    .grant_valid     (grant_valid[3]),
    .grant_data      (grant_data[3*GRANT_W +: GRANT_W]),
    .link_valid      (link_valid[3]),
    .link_data       (link_data[3*LINK_W +: LINK_W]),
    .link_credit     (link_credit[3]),
    .oldest_valid    (oldest_valid[3]),
    .oldest_key      (oldest_key[3*TICK_W +: TICK_W]),
    .oldest_crowded  (oldest_crowded[3]),
    .evict_valid     (evict_valid[3]),
    .victim_valid    (victim_valid[3]),
    .victim_data     (victim_data[3*VICTIM_W +: VICTIM_W])
  );

  // granule manager

  granule_manager u_granule (
    .clk             (clk),
    .rst_n           (rst_n_part),
    .scan_en         (scan_en),
    .scan_in         (scan_in[19:16]),
    .scan_out        (scan_out[19:16]),
    .alloc_valid     (alloc_valid),
    .alloc_data      (alloc_data),
    .alloc_credit    (alloc_credit),
    .grant_valid     (grant_valid),
    .grant_data      (grant_data),
    .link_valid      (link_valid),
    .link_data       (link_data),
    .link_credit     (link_credit),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .cfg_read_valid  (cfg_read_valid),
    .cfg_read_data   (cfg_read_data),
    .cfg_ready       (cfg_ready),
    .free_count      (free_count),
    .bm_tx_valid     (bm_tx_valid),
    .bm_tx_data      (bm_tx_data),
    .bm_rx_valid     (bm_rx_valid),
    .bm_rx_data      (bm_rx_data)
  );

endmodule
