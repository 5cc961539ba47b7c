module ingress
  import sabarmati_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // descriptor stream
  input  logic                  desc_valid,
  output logic                  desc_ready,
  // no descriptor kind uses bit 125
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]          desc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // sweep state of the partitions
  input  logic                  slices_swept,
  input  logic                  cfg_ready,

  // fragments and releases towards the hash
  output logic                  hash_valid,
  input  logic                  hash_ready,
  input  logic                  hash_full_next,
  output logic                  release_flag,
  output logic [KEY_W-1:0]      key,
  output logic [SOURCE_W-1:0]   source,
  output logic [CLASS_W-1:0]    frag_class,
  output logic [FRAG_ID_W-1:0]  frag_id,

  // writes to the top registers
  output logic                  write_valid,
  output logic [CFG_ADDR_W-1:0] write_addr,
  output logic [CFG_DATA_W-1:0] write_data,

  // configuration bus to the granule manager
  output logic                  cfg_valid,
  output logic                  cfg_write,
  output logic [CFG_ADDR_W-1:0] cfg_addr,
  output logic [CFG_DATA_W-1:0] cfg_data,

  // counter reads
  input  logic                  status_room,
  input  logic                  read_outstanding,
  output logic                  read_issue,
  output logic [5:0]            read_addr,
  output logic                  read_evicted
);

  logic         in_valid;
  logic [1:0]   in_kind;
  logic [124:0] in_body;
  logic         accept;
  logic         is_dispatch;
  logic         is_config;
  logic         is_counter;
  logic         limit_write;
  logic         leave;
  logic         in_valid_next;
  logic [1:0]   kind_next;
  logic         intake_enable;
  logic         cfg_ready_q;
  logic         cfg_send;

  // input register
  assign accept = desc_valid & desc_ready;

  gated_register #(.WIDTH(127)) u_input (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (accept),
    .d       ({desc_data[127:126], desc_data[124:0]}),
    .q       ({in_kind, in_body})
  );

  // kind decode
  assign is_dispatch = in_valid & !in_kind[1];
  assign is_config = in_valid & (in_kind == DESC_CONFIG);
  assign is_counter = in_valid & (in_kind == DESC_COUNTER);

  assign hash_valid = is_dispatch;
  assign release_flag = (in_kind == DESC_RELEASE);
  assign key = in_body[KEY_W-1:0];
  assign source = in_body[105:96];
  assign frag_class = in_body[108:106];
  assign frag_id = in_body[124:109];

  assign write_valid = is_config;
  assign write_addr = in_body[39:32];
  assign write_data = in_body[31:0];

  // a counter read leaves only with its status slot reserved
  assign read_issue = is_counter & !read_outstanding & status_room;
  assign read_addr = in_body[37:32];
  assign read_evicted = in_body[39:32] == STAT_EVICTED;

  assign leave = (is_dispatch & hash_ready) | is_config | read_issue;
  assign in_valid_next = accept | (in_valid & !leave);
  assign kind_next = accept ? desc_data[127:126] : in_kind;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= in_valid_next;
    end
  end

  // ready for the next cycle
  // desc_ready is a flop and rises only when the input register is sure to be free next cycle
  assign intake_enable = slices_swept & cfg_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready_q <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      cfg_ready_q <= cfg_ready;
      desc_ready <= intake_enable
                  & (!in_valid_next
                     | (kind_next == DESC_CONFIG)
                     | (!kind_next[1] & !hash_full_next));
    end
  end

  // class limits and counter reads go to the granule manager
  assign limit_write = is_config & (in_body[39:35] == CFG_CLASS_LIMIT[7:3]);
  assign cfg_send = limit_write | read_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= cfg_send;
    end
  end

  gated_register #(.WIDTH(1 + CFG_ADDR_W + CFG_DATA_W)) u_cfg_bus (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (cfg_send),
    .d       ({limit_write, in_body[39:32], in_body[31:0]}),
    .q       ({cfg_write, cfg_addr, cfg_data})
  );

endmodule
