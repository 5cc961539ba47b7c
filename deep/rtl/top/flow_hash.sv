module flow_hash
  import sabarmati_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [SEED_W-1:0]    seed,

  // from the input register
  input  logic                 in_valid,
  output logic                 in_ready,
  output logic                 full_next,
  input  logic                 release_flag,
  input  logic [KEY_W-1:0]     key,
  input  logic [SOURCE_W-1:0]  source,
  input  logic [CLASS_W-1:0]   frag_class,
  input  logic [FRAG_ID_W-1:0] frag_id,

  // to the dispatcher
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [1:0]           out_slice,
  output logic [REQ_W-1:0]     out_request
);

  localparam int CARRY_W = 1 + FRAG_ID_W + CLASS_W + SOURCE_W;

  logic [31:0]        keyed_low;
  logic [31:0]        keyed_middle;
  logic [31:0]        keyed_high;
  logic [31:0]        folded;
  logic [31:0]        fold_q;
  logic [CARRY_W-1:0] carry_q;
  logic [25:0]        hashed;
  logic               load;

  function automatic logic [31:0] rotate_left(input logic [31:0] word, input int unsigned places);
    return (word << places) | (word >> (32 - places));
  endfunction

  function automatic logic [31:0] mix(input logic [31:0] word);
    return word ^ (rotate_left(word, 5) & rotate_left(word, 11));
  endfunction

  // stage 1, key fold with the seed
  assign keyed_low = key[31:0] ^ seed[31:0];
  assign keyed_middle = key[63:32] ^ seed[63:32];
  assign keyed_high = key[95:64] ^ seed[31:0] ^ seed[63:32];
  assign folded = mix(keyed_low) ^ rotate_left(mix(keyed_middle), 8) ^ rotate_left(mix(keyed_high), 16);

  assign in_ready = !out_valid | out_ready;
  assign load = in_valid & in_ready;
  assign full_next = load | (out_valid & !out_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  gated_register #(.WIDTH(32 + CARRY_W)) u_stage (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (load),
    .d       ({folded, release_flag, frag_id, frag_class, source}),
    .q       ({fold_q, carry_q})
  );

  // stage 2, mix and slice select
  assign hashed = 26'(mix(fold_q) ^ rotate_left(fold_q, 16));

  assign out_slice = hashed[1:0];
  assign out_request = {carry_q, hashed[2+INDEX_W +: TAG_W], hashed[2 +: INDEX_W]};

endmodule
