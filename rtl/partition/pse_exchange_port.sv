// Crossbar registers of the partition: outbound words, inbound words and their write requests
module pse_exchange_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [2:0]  part_id,
  input  logic        load_active,
  input  logic        exchange_phase,
  input  logic        unload_phase,

  // bank read in its select cycle
  input  logic        read_valid,
  input  logic [10:0] read_addr,
  input  logic [63:0] read_data,

  // crossbar
  input  logic        xbar_in_valid,
  input  logic [63:0] xbar_in_data,
  input  logic [10:0] xbar_in_index,
  output logic        xbar_out_valid,
  output logic [63:0] xbar_out_data,
  output logic [3:0]  xbar_out_dest,
  output logic [10:0] xbar_out_index,

  // write request of a load or exchange word
  input  logic [10:0] landing_addr,
  output logic        land_en,
  output logic [10:0] land_addr,
  output logic [63:0] land_data,

  input  logic        held_empty
);

  import pse_pkg::*;

  // outbound
  logic send;
  logic outbound_clk;

  assign send = read_valid && (exchange_phase || unload_phase);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xbar_out_valid <= 1'b0;
    end
    else begin
      xbar_out_valid <= send;
    end
  end

  // The bank read data changes in every compute cycle, so the outbound word is clocked only when sent.
  pse_clock_gate u_outbound_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (send),
    .test_enable (test_mode),
    .gated_clk   (outbound_clk)
  );

  always_ff @(posedge outbound_clk) begin
    if (!rst_n) begin
      xbar_out_dest <= '0;
    end
    else begin
      xbar_out_dest <= unload_phase ? DEST_PORT : {1'b0, read_addr[9:7]};
    end
  end

  always_ff @(posedge outbound_clk) begin
    xbar_out_data <= read_data;
    xbar_out_index <= read_addr;
  end

  // inbound
  logic        in_valid;
  logic [63:0] in_data;
  logic [10:0] in_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end
    else begin
      in_valid <= xbar_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= xbar_in_data;
    in_index <= xbar_in_index;
  end

  // Exchange landing. xbar_out_valid follows our read by three cycles, and the write into the slot
  // then read follows it by EXCHANGE_LATENCY - 3 more.
  localparam int LANDING_STAGES = EXCHANGE_LATENCY - 3;

  logic [LANDING_STAGES-1:0] landing_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_due <= '0;
    end
    else begin
      landing_due <= {landing_due[LANDING_STAGES-2:0], xbar_out_valid && exchange_phase};
    end
  end

  assign land_en = exchange_phase ? landing_due[LANDING_STAGES-1] : load_active && in_valid;
  assign land_addr = exchange_phase ? landing_addr : {1'b0, in_index[9:0]};
  assign land_data = in_data;

  // Assertions start after the first reset, because a netlist simulation starts its registers at
  // random values and the reset takes a few cycles to arrive here. Synthesis drops this flop with
  // the assertions that read it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // All partitions read in the same cycle, so the word landing here left its sender in the cycle of
  // our own read of the landing slot. The sender's slot, sent as the index, differs from ours only in
  // the destination field (bits 9:7), which holds our part_id there, because the bank-select bits 2:0
  // depend on the round and the step but not on the destination.
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && exchange_phase) begin
      assert (in_valid == landing_due[LANDING_STAGES-1]);
      assert (!in_valid || in_index == {landing_addr[10], part_id, landing_addr[6:0]});
      assert (held_empty);
    end
  end

endmodule
