module config_registers
  import sabarmati_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    write_valid,
  input  logic [CFG_ADDR_W-1:0]   write_addr,
  input  logic [CFG_DATA_W-1:0]   write_data,

  output logic [SEED_W-1:0]       seed,
  output logic [FREE_COUNT_W-1:0] low_threshold,
  output logic [FREE_COUNT_W-1:0] high_threshold,
  output logic [OFFSET_W-1:0]     age_timeout,
  output logic [15:0]             tick_period,
  output logic [OFFSET_W-1:0]     quota_offset,
  output logic [CROWD_W-1:0]      crowd_level
);

  logic [7:0] write_enable;

  always_comb begin
    write_enable = '0;
    if (write_valid && write_addr[7:3] == 5'd0) begin
      write_enable[write_addr[2:0]] = 1'b1;
    end
  end

  gated_register #(.WIDTH(32), .RESETTABLE(1'b1), .RESET_VALUE(32'd0)) u_seed_low (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_enable[CFG_SEED_LOW[2:0]]),
    .d       (write_data),
    .q       (seed[31:0])
  );

  gated_register #(.WIDTH(32), .RESETTABLE(1'b1), .RESET_VALUE(32'd0)) u_seed_high (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_enable[CFG_SEED_HIGH[2:0]]),
    .d       (write_data),
    .q       (seed[63:32])
  );

  gated_register #(.WIDTH(FREE_COUNT_W), .RESETTABLE(1'b1), .RESET_VALUE(12'd96)) u_low_threshold (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_enable[CFG_LOW_THRESHOLD[2:0]]),
    .d       (write_data[FREE_COUNT_W-1:0]),
    .q       (low_threshold)
  );

  gated_register #(.WIDTH(FREE_COUNT_W), .RESETTABLE(1'b1), .RESET_VALUE(12'd192)) u_high_threshold (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_enable[CFG_HIGH_THRESHOLD[2:0]]),
    .d       (write_data[FREE_COUNT_W-1:0]),
    .q       (high_threshold)
  );

  gated_register #(.WIDTH(OFFSET_W), .RESETTABLE(1'b1), .RESET_VALUE(13'd4000)) u_age_timeout (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_enable[CFG_AGE_TIMEOUT[2:0]]),
    .d       (write_data[OFFSET_W-1:0]),
    .q       (age_timeout)
  );

  gated_register #(.WIDTH(16), .RESETTABLE(1'b1), .RESET_VALUE(16'd256)) u_tick_period (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_enable[CFG_TICK_PERIOD[2:0]]),
    .d       (write_data[15:0]),
    .q       (tick_period)
  );

  gated_register #(.WIDTH(OFFSET_W), .RESETTABLE(1'b1), .RESET_VALUE(13'd1000)) u_quota_offset (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_enable[CFG_QUOTA_OFFSET[2:0]]),
    .d       (write_data[OFFSET_W-1:0]),
    .q       (quota_offset)
  );

  gated_register #(.WIDTH(CROWD_W), .RESETTABLE(1'b1), .RESET_VALUE(CROWD_RESET)) u_crowd_level (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_enable[CFG_CROWD_LEVEL[2:0]]),
    .d       (write_data[CROWD_W-1:0]),
    .q       (crowd_level)
  );

endmodule
