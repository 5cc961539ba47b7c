module single_port_ram_512x64 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // address bit 8 picks the macro, and the macro not addressed keeps its enable low
  logic [63:0] low_read_data;
  logic [63:0] high_read_data;
  logic        high_read;

  single_port_ram_256x64 u_low (
    .clk        (clk),
    .enable     (enable && !address[8]),
    .write      (write),
    .address    (address[7:0]),
    .write_data (write_data),
    .read_data  (low_read_data)
  );

  single_port_ram_256x64 u_high (
    .clk        (clk),
    .enable     (enable && address[8]),
    .write      (write),
    .address    (address[7:0]),
    .write_data (write_data),
    .read_data  (high_read_data)
  );

  always_ff @(posedge clk) begin
    high_read <= address[8];
  end

  assign read_data = high_read ? high_read_data : low_read_data;

endmodule
