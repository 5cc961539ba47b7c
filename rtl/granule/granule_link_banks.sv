module granule_link_banks
  import sabarmati_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       sweeping,
  input  logic [7:0]                 sweep_index,

  // link heads of the four lanes
  input  logic [SLICES-1:0]          lane_valid,
  input  logic [SLICES*LINK_W-1:0]   lane_head,
  output logic [SLICES-1:0]          lane_take,

  // free-list controller, served ahead of the lanes
  input  logic                       list_valid,
  input  logic                       list_write,
  input  logic [GRANULE_W-1:0]       list_granule,
  input  logic [GRANULE_W-1:0]       list_next,
  output logic [GRANULE_W-1:0]       read_next
);

  localparam int BANKS = 8;

  typedef struct packed {
    logic                          splice;
    logic [LINK_W-2*GRANULE_W-2:0] spare;
    logic [GRANULE_W-1:0]          to;
    logic [GRANULE_W-1:0]          from;
  } link_t;

  // only the next pointer is kept, and the bits above it are written as zero
  typedef struct packed {
    logic [31-GRANULE_W:0] spare;
    logic [GRANULE_W-1:0]  next;
  } granule_word_t;

  link_t [SLICES-1:0]         head;
  logic [BANKS-1:0][SLICES-1:0] bank_grant;
  granule_word_t [BANKS-1:0]  bank_read;
  logic [2:0]                 read_bank;

  assign head = lane_head;

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    logic                list_here;
    logic [SLICES-1:0]   request;
    logic [SLICES-1:0]   grant;
    link_t               winner;
    logic                enable;
    logic                write;
    logic [7:0]          address;
    granule_word_t       word;
    granule_word_t       sweep_word;

    assign list_here = list_valid && (list_granule[2:0] == 3'(bank));

    for (genvar lane = 0; lane < SLICES; lane++) begin : gen_request
      assign request[lane] = lane_valid[lane] && (head[lane].from[2:0] == 3'(bank)) && !list_here;
    end

    granule_round_robin #(.WIDTH(SLICES)) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .advance (request != '0),
      .grant   (grant)
    );

    always_comb begin
      winner = '0;
      for (int lane = 0; lane < SLICES; lane++) begin
        if (grant[lane]) begin
          winner = winner | head[lane];
        end
      end
    end

    // the sweep threads granule g to g + 1
    always_comb begin
      sweep_word = '0;
      sweep_word.next = {sweep_index, 3'(bank)} + 1'b1;
    end

    always_comb begin
      word = '0;
      if (sweeping) begin
        word = sweep_word;
      end else if (list_here) begin
        word.next = list_next;
      end else begin
        word.next = winner.to;
      end
    end

    assign enable = sweeping || list_here || (grant != '0);
    assign write = sweeping || (list_here && list_write) || (grant != '0);
    assign address = sweeping ? sweep_index : (list_here ? list_granule[10:3] : winner.from[10:3]);
    assign bank_grant[bank] = grant;

    single_port_ram_256x32 u_bank (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (word),
      .read_data  (bank_read[bank])
    );
  end

  always_comb begin
    lane_take = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_take = lane_take | bank_grant[bank];
    end
  end

  // successor for a pop, from the bank read in the cycle before
  always_ff @(posedge clk) begin
    if (list_valid && !list_write) begin
      read_bank <= list_granule[2:0];
    end
  end

  assign read_next = bank_read[read_bank].next;

endmodule
