// Grid memory of the partition
//
// Eight single-port 256x64 banks take two reads and up to two writes a cycle. The reads take their
// banks first, a write goes straight to its bank when the bank is free and the conflict buffer holds
// no entry for its address, and the buffer takes every other write and drains into idle banks. Each
// logic channel registers the read data of its own four banks, and the word appears two cycles after
// the address.
module pse_bank_array #(
  parameter int CONFLICT_DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rd_a_en,
  input  logic [10:0] rd_a_addr,
  input  logic        rd_b_en,
  input  logic [10:0] rd_b_addr,
  output logic [63:0] rd_a_data,
  output logic [63:0] rd_b_data,
  input  logic        wr0_en,
  input  logic [10:0] wr0_addr,
  input  logic [63:0] wr0_data,
  input  logic        wr1_en,
  input  logic [10:0] wr1_addr,
  input  logic [63:0] wr1_data,
  output logic [5:0]  held_count,
  output logic        held_empty
);

  import pse_pkg::*;

  // bank of every request
  logic [2:0] rd_a_bank;
  logic [2:0] rd_b_bank;
  logic [2:0] wr0_bank;
  logic [2:0] wr1_bank;
  logic [7:0] rd_a_select;
  logic [7:0] rd_b_select;
  logic [7:0] read_banks;

  assign rd_a_bank = bank_of(rd_a_addr);
  assign rd_b_bank = bank_of(rd_b_addr);
  assign wr0_bank = bank_of(wr0_addr);
  assign wr1_bank = bank_of(wr1_addr);

  always_comb begin
    rd_a_select = '0;
    rd_b_select = '0;
    rd_a_select[rd_a_bank] = rd_a_en;
    rd_b_select[rd_b_bank] = rd_b_en;
  end

  assign read_banks = rd_a_select | rd_b_select;

  // conflict buffer
  logic        wr0_direct;
  logic        wr1_direct;
  logic        drain0_en;
  logic [2:0]  drain0_bank;
  logic [7:0]  drain0_row;
  logic [63:0] drain0_data;
  logic        drain1_en;
  logic [2:0]  drain1_bank;
  logic [7:0]  drain1_row;
  logic [63:0] drain1_data;
  logic        bypass_a_hit;
  logic [63:0] bypass_a_data;
  logic        bypass_b_hit;
  logic [63:0] bypass_b_data;

  // conflict buffer
  pse_conflict_buffer #(
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_conflict_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_mode),
    .read_banks    (read_banks),
    .rd_a_en       (rd_a_en),
    .rd_a_addr     (rd_a_addr),
    .rd_b_en       (rd_b_en),
    .rd_b_addr     (rd_b_addr),
    .wr0_en        (wr0_en),
    .wr0_addr      (wr0_addr),
    .wr0_bank      (wr0_bank),
    .wr0_data      (wr0_data),
    .wr1_en        (wr1_en),
    .wr1_addr      (wr1_addr),
    .wr1_bank      (wr1_bank),
    .wr1_data      (wr1_data),
    .wr0_direct    (wr0_direct),
    .wr1_direct    (wr1_direct),
    .drain0_en     (drain0_en),
    .drain0_bank   (drain0_bank),
    .drain0_row    (drain0_row),
    .drain0_data   (drain0_data),
    .drain1_en     (drain1_en),
    .drain1_bank   (drain1_bank),
    .drain1_row    (drain1_row),
    .drain1_data   (drain1_data),
    .bypass_a_hit  (bypass_a_hit),
    .bypass_a_data (bypass_a_data),
    .bypass_b_hit  (bypass_b_hit),
    .bypass_b_data (bypass_b_data),
    .held_count    (held_count),
    .held_empty    (held_empty)
  );

  // bank ports
  logic [63:0] bank_rdata [8];

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        wr0_here;
    logic        wr1_here;
    logic        drain0_here;
    logic        drain1_here;
    logic        bank_we;
    logic        bank_ce;
    logic [7:0]  bank_row;
    logic [63:0] bank_wdata;

    assign wr0_here = wr0_direct && wr0_bank == bank;
    assign wr1_here = wr1_direct && wr1_bank == bank;
    assign drain0_here = drain0_en && drain0_bank == bank;
    assign drain1_here = drain1_en && drain1_bank == bank;

    // The sources never share a bank, so plain AND-OR selects are enough.
    assign bank_we = wr0_here || wr1_here || drain0_here || drain1_here;
    assign bank_ce = read_banks[bank] || bank_we;
    assign bank_row = ({8{rd_a_select[bank]}} & row_of(rd_a_addr))
                    | ({8{rd_b_select[bank]}} & row_of(rd_b_addr))
                    | ({8{wr0_here}} & row_of(wr0_addr))
                    | ({8{wr1_here}} & row_of(wr1_addr))
                    | ({8{drain0_here}} & drain0_row)
                    | ({8{drain1_here}} & drain1_row);
    assign bank_wdata = ({64{wr0_here}} & wr0_data)
                      | ({64{wr1_here}} & wr1_data)
                      | ({64{drain0_here}} & drain0_data)
                      | ({64{drain1_here}} & drain1_data);

    pse_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (bank_row),
      .wdata (bank_wdata),
      .rdata (bank_rdata[bank])
    );
  end

  // read data
  // The bank of each read is registered one-hot, so each channel's four banks are selected by plain
  // AND-OR terms, and a port that did not read gives zero.
  logic [7:0]  rd_a_select_q;
  logic [7:0]  rd_b_select_q;
  logic [63:0] rd_a_west;
  logic [63:0] rd_a_east;
  logic [63:0] rd_b_west;
  logic [63:0] rd_b_east;

  always_ff @(posedge clk) begin
    rd_a_select_q <= rd_a_select;
    rd_b_select_q <= rd_b_select;
  end

  always_comb begin
    rd_a_west = '0;
    rd_a_east = '0;
    rd_b_west = '0;
    rd_b_east = '0;
    for (int bank = 0; bank < 4; bank++) begin
      rd_a_west = rd_a_west | ({64{rd_a_select_q[bank]}} & bank_rdata[bank]);
      rd_a_east = rd_a_east | ({64{rd_a_select_q[bank + 4]}} & bank_rdata[bank + 4]);
      rd_b_west = rd_b_west | ({64{rd_b_select_q[bank]}} & bank_rdata[bank]);
      rd_b_east = rd_b_east | ({64{rd_b_select_q[bank + 4]}} & bank_rdata[bank + 4]);
    end
  end

  // Banks 0 to 3 face logic channel 1 and banks 4 to 7 face channel 2. Each channel registers its
  // own select so that the wire across the middle SRAM columns starts at a flop. Only one of the two
  // words of a port is nonzero, so an OR stands in for a select by the delayed bank bit.
  logic [63:0] rd_a_west_q;
  logic [63:0] rd_a_east_q;
  logic [63:0] rd_b_west_q;
  logic [63:0] rd_b_east_q;
  logic        bypass_a_hit_q;
  logic        bypass_b_hit_q;
  logic [63:0] bypass_a_data_q;
  logic [63:0] bypass_b_data_q;

  always_ff @(posedge clk) begin
    rd_a_west_q <= rd_a_west;
    rd_a_east_q <= rd_a_east;
    rd_b_west_q <= rd_b_west;
    rd_b_east_q <= rd_b_east;
  end

  // bypass, delayed to meet the channel words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_a_hit_q <= 1'b0;
      bypass_b_hit_q <= 1'b0;
    end
    else begin
      bypass_a_hit_q <= bypass_a_hit;
      bypass_b_hit_q <= bypass_b_hit;
    end
  end

  always_ff @(posedge clk) begin
    bypass_a_data_q <= bypass_a_data;
    bypass_b_data_q <= bypass_b_data;
  end

  assign rd_a_data = bypass_a_hit_q ? bypass_a_data_q : rd_a_west_q | rd_a_east_q;
  assign rd_b_data = bypass_b_hit_q ? bypass_b_data_q : rd_b_west_q | rd_b_east_q;

endmodule
