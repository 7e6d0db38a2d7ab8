// Solver partition: grid banks, Green store, butterfly and the control that runs each phase
//
// The address generator forms one issue a cycle under the pass control and registers it for the bank
// read (R). Each logic channel registers the data of its own banks in the next cycle (D1), and in the
// cycle after (D2) the bank data and the issue's fields are registered at the butterfly inputs. The
// butterfly's outputs carry their slots in the tag back to the bank array as write requests. Load,
// exchange and unload words pass through the exchange port instead of the butterfly.
module pse_partition #(
  parameter int CONFLICT_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  part_id,

  input  logic        xbar_in_valid,
  input  logic [63:0] xbar_in_data,
  input  logic [10:0] xbar_in_index,
  output logic        xbar_out_valid,
  output logic [63:0] xbar_out_data,
  output logic [3:0]  xbar_out_dest,
  output logic [10:0] xbar_out_index,

  input  logic        green_valid,
  input  logic        green_bank,
  input  logic [10:0] green_index,
  input  logic [15:0] green_factor,

  input  logic [3:0]  seq_phase,
  input  logic        seq_start,
  input  logic        seq_hold,
  input  logic        seq_wall,
  input  logic        seq_green_bank,
  output logic        seq_done,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // reset and identity
  logic       reset_n;
  logic [2:0] part;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    part <= part_id;
  end

  // Green refill
  logic        refill_valid;
  logic        refill_bank;
  logic [10:0] refill_index;
  logic [15:0] refill_factor;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      refill_valid <= 1'b0;
    end
    else begin
      refill_valid <= green_valid;
    end
  end

  always_ff @(posedge clk) begin
    refill_bank <= green_bank;
    refill_index <= green_index;
    refill_factor <= green_factor;
  end

  // phase control
  logic [3:0]  phase;
  logic        wall;
  logic        active_green_bank;
  logic        start;
  logic        load_active;
  logic        exchange_phase;
  logic        unload_phase;
  logic        transfer_phase;
  logic        pipeline_enable;
  logic        fire;
  logic        phase_last;
  logic        load_complete;
  logic [5:0]  held_count;
  logic        held_empty;

  // address cycle
  logic        rd_a_en;
  logic [10:0] rd_a_addr;
  logic        rd_b_en;
  logic [10:0] rd_b_addr;
  logic        read_split;
  logic        op_valid;
  logic        b_from_a;
  logic        write0;
  logic        write1;
  logic        write1_from_a;
  logic        write1_upper;
  logic        conj_b;
  logic [2:0]  cmode;
  logic        sh1;
  logic        w_green;
  logic [4:0]  tw_index;
  logic        tw_conj;
  logic        green_j;
  logic        green_rd_en;
  logic [7:0]  green_word;
  logic [2:0]  green_lane;
  logic        landing_step;
  logic [10:0] landing_addr;

  pse_pass_ctrl #(
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_pass_ctrl (
    .clk             (clk),
    .rst_n           (reset_n),
    .seq_start       (seq_start),
    .seq_phase       (seq_phase),
    .seq_hold        (seq_hold),
    .seq_wall        (seq_wall),
    .seq_green_bank  (seq_green_bank),
    .seq_done        (seq_done),
    .phase           (phase),
    .wall            (wall),
    .green_bank      (active_green_bank),
    .start           (start),
    .load_active     (load_active),
    .exchange_phase  (exchange_phase),
    .unload_phase    (unload_phase),
    .transfer_phase  (transfer_phase),
    .pipeline_enable (pipeline_enable),
    .fire            (fire),
    .phase_last      (phase_last),
    .read_split      (read_split),
    .load_complete   (load_complete),
    .held_count      (held_count),
    .held_empty      (held_empty)
  );

  pse_addr_gen u_addr_gen (
    .clk           (clk),
    .rst_n         (reset_n),
    .part_id       (part),
    .phase         (phase),
    .wall          (wall),
    .start         (start),
    .fire          (fire),
    .phase_last    (phase_last),
    .rd_a_en       (rd_a_en),
    .rd_a_addr     (rd_a_addr),
    .rd_b_en       (rd_b_en),
    .rd_b_addr     (rd_b_addr),
    .read_split    (read_split),
    .op_valid      (op_valid),
    .b_from_a      (b_from_a),
    .write0        (write0),
    .write1        (write1),
    .write1_from_a (write1_from_a),
    .write1_upper  (write1_upper),
    .conj_b        (conj_b),
    .cmode         (cmode),
    .sh1           (sh1),
    .w_green       (w_green),
    .tw_index      (tw_index),
    .tw_conj       (tw_conj),
    .green_j       (green_j),
    .green_rd_en   (green_rd_en),
    .green_word    (green_word),
    .green_lane    (green_lane),
    .landing_step  (landing_step),
    .landing_addr  (landing_addr),
    .load_complete (load_complete)
  );

  // grid banks
  logic [63:0] rd_a_data;
  logic [63:0] rd_b_data;
  logic        wr0_en;
  logic [10:0] wr0_addr;
  logic [63:0] wr0_data;
  logic        wr1_en;
  logic [10:0] wr1_addr;
  logic [63:0] wr1_data;

  pse_bank_array #(
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) u_bank_array (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .rd_a_en    (rd_a_en),
    .rd_a_addr  (rd_a_addr),
    .rd_b_en    (rd_b_en),
    .rd_b_addr  (rd_b_addr),
    .rd_a_data  (rd_a_data),
    .rd_b_data  (rd_b_data),
    .wr0_en     (wr0_en),
    .wr0_addr   (wr0_addr),
    .wr0_data   (wr0_data),
    .wr1_en     (wr1_en),
    .wr1_addr   (wr1_addr),
    .wr1_data   (wr1_data),
    .held_count (held_count),
    .held_empty (held_empty)
  );

  // Green factors
  logic [15:0] green_factor_read;

  pse_green_store u_green_store (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .refill_valid  (refill_valid),
    .refill_bank   (refill_bank),
    .refill_index  (refill_index),
    .refill_factor (refill_factor),
    .rd_en         (green_rd_en),
    .rd_bank       (active_green_bank),
    .rd_word       (green_word),
    .rd_lane       (green_lane),
    .rd_factor     (green_factor_read)
  );

  // data and select cycles, shared with the exchange port
  logic        data_read_a;
  logic [10:0] data_addr_a;
  logic        select_read_a;
  logic [10:0] select_addr_a;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_read_a <= 1'b0;
      select_read_a <= 1'b0;
    end
    else begin
      data_read_a <= rd_a_en;
      select_read_a <= data_read_a;
    end
  end

  always_ff @(posedge clk) begin
    data_addr_a <= rd_a_addr;
    select_addr_a <= data_addr_a;
  end

  // The butterfly pipeline and its input registers are clocked only while a compute phase has
  // issues in flight.
  logic pipeline_clk;

  pse_clock_gate u_pipeline_gate (
    .clk         (clk),
    .rst_n       (reset_n),
    .enable      (pipeline_enable),
    .test_enable (test_mode),
    .gated_clk   (pipeline_clk)
  );

  // data cycle of compute issues
  logic        data_op_valid;
  logic        data_b_from_a;
  logic [10:0] data_addr_b;
  logic        data_write0;
  logic        data_write1;
  logic        data_write1_from_a;
  logic        data_write1_upper;
  logic        data_conj_b;
  logic [2:0]  data_cmode;
  logic        data_sh1;
  logic        data_w_green;
  logic [4:0]  data_tw_index;
  logic        data_tw_conj;
  logic        data_green_j;

  always_ff @(posedge pipeline_clk) begin
    if (!reset_n) begin
      data_op_valid <= 1'b0;
    end
    else begin
      data_op_valid <= op_valid;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    data_b_from_a <= b_from_a;
    data_addr_b <= rd_b_addr;
    data_write0 <= write0;
    data_write1 <= write1;
    data_write1_from_a <= write1_from_a;
    data_write1_upper <= write1_upper;
    data_conj_b <= conj_b;
    data_cmode <= cmode;
    data_sh1 <= sh1;
    data_w_green <= w_green;
    data_tw_index <= tw_index;
    data_tw_conj <= tw_conj;
    data_green_j <= green_j;
  end

  // select cycle of compute issues
  logic        select_op_valid;
  logic        select_b_from_a;
  logic [10:0] select_addr_b;
  logic        select_write0;
  logic        select_write1;
  logic        select_write1_from_a;
  logic        select_write1_upper;
  logic        select_conj_b;
  logic [2:0]  select_cmode;
  logic        select_sh1;
  logic        select_w_green;
  logic [4:0]  select_tw_index;
  logic        select_tw_conj;
  logic        select_green_j;
  logic [15:0] select_green;

  always_ff @(posedge pipeline_clk) begin
    if (!reset_n) begin
      select_op_valid <= 1'b0;
    end
    else begin
      select_op_valid <= data_op_valid;
    end
  end

  // The Green store answers in the cycle after its read, like the banks, so its factor waits here.
  always_ff @(posedge pipeline_clk) begin
    select_b_from_a <= data_b_from_a;
    select_addr_b <= data_addr_b;
    select_write0 <= data_write0;
    select_write1 <= data_write1;
    select_write1_from_a <= data_write1_from_a;
    select_write1_upper <= data_write1_upper;
    select_conj_b <= data_conj_b;
    select_cmode <= data_cmode;
    select_sh1 <= data_sh1;
    select_w_green <= data_w_green;
    select_tw_index <= data_tw_index;
    select_tw_conj <= data_tw_conj;
    select_green_j <= data_green_j;
    select_green <= green_factor_read;
  end

  // butterfly inputs
  localparam int TAG_W = 24;

  logic             butterfly_in_valid;
  logic [63:0]      butterfly_in_a;
  logic [63:0]      butterfly_in_b;
  logic             butterfly_in_conj_b;
  logic [2:0]       butterfly_in_cmode;
  logic             butterfly_in_sh1;
  logic             butterfly_in_w_green;
  logic [4:0]       butterfly_in_tw_index;
  logic             butterfly_in_tw_conj;
  logic [15:0]      butterfly_in_green;
  logic             butterfly_in_green_j;
  logic [TAG_W-1:0] butterfly_in_tag;
  logic [10:0]      select_write1_addr;

  // A split read brings A in its first select cycle and B in its second, so A has its own clock gate
  // to hold it. A self-paired split point reads once and uses the word for both operands.
  logic operand_a_clk;

  pse_clock_gate u_operand_a_gate (
    .clk         (clk),
    .rst_n       (reset_n),
    .enable      (pipeline_enable && select_read_a),
    .test_enable (test_mode),
    .gated_clk   (operand_a_clk)
  );

  always_ff @(posedge operand_a_clk) begin
    butterfly_in_a <= rd_a_data;
  end

  always_ff @(posedge pipeline_clk) begin
    butterfly_in_b <= select_b_from_a ? rd_a_data : rd_b_data;
  end

  always_ff @(posedge pipeline_clk) begin
    if (!reset_n) begin
      butterfly_in_valid <= 1'b0;
    end
    else begin
      butterfly_in_valid <= select_op_valid;
    end
  end

  assign select_write1_addr = select_write1_from_a ? {select_addr_a[10] | select_write1_upper, select_addr_a[9:0]} : select_addr_b;

  always_ff @(posedge pipeline_clk) begin
    butterfly_in_conj_b <= select_conj_b;
    butterfly_in_cmode <= select_cmode;
    butterfly_in_sh1 <= select_sh1;
    butterfly_in_w_green <= select_w_green;
    butterfly_in_tw_index <= select_tw_index;
    butterfly_in_tw_conj <= select_tw_conj;
    butterfly_in_green <= select_green;
    butterfly_in_green_j <= select_green_j;
    butterfly_in_tag <= {select_write0, select_addr_a, select_write1, select_write1_addr};
  end

  // butterfly
  logic             butterfly_out_valid;
  logic [63:0]      butterfly_out0;
  logic [63:0]      butterfly_out1;
  logic [TAG_W-1:0] butterfly_out_tag;

  pse_butterfly #(
    .TAG_W (TAG_W)
  ) u_butterfly (
    .clk         (pipeline_clk),
    .rst_n       (reset_n),
    .in_valid    (butterfly_in_valid),
    .in_a        (butterfly_in_a),
    .in_b        (butterfly_in_b),
    .in_conj_b   (butterfly_in_conj_b),
    .in_cmode    (butterfly_in_cmode),
    .in_sh1      (butterfly_in_sh1),
    .in_w_green  (butterfly_in_w_green),
    .in_tw_index (butterfly_in_tw_index),
    .in_tw_conj  (butterfly_in_tw_conj),
    .in_green    (butterfly_in_green),
    .in_green_j  (butterfly_in_green_j),
    .in_tag      (butterfly_in_tag),
    .out_valid   (butterfly_out_valid),
    .out0        (butterfly_out0),
    .out1        (butterfly_out1),
    .out_tag     (butterfly_out_tag)
  );

  // exchange port
  logic        land_en;
  logic [10:0] land_addr;
  logic [63:0] land_data;

  pse_exchange_port u_exchange_port (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .part_id        (part),
    .load_active    (load_active),
    .exchange_phase (exchange_phase),
    .unload_phase   (unload_phase),
    .read_valid     (select_read_a),
    .read_addr      (select_addr_a),
    .read_data      (rd_a_data),
    .xbar_in_valid  (xbar_in_valid),
    .xbar_in_data   (xbar_in_data),
    .xbar_in_index  (xbar_in_index),
    .xbar_out_valid (xbar_out_valid),
    .xbar_out_data  (xbar_out_data),
    .xbar_out_dest  (xbar_out_dest),
    .xbar_out_index (xbar_out_index),
    .landing_addr   (landing_addr),
    .land_en        (land_en),
    .land_addr      (land_addr),
    .land_data      (land_data),
    .held_empty     (held_empty)
  );

  assign landing_step = land_en;

  // write requests
  logic        out_write0;
  logic [10:0] out_addr0;
  logic        out_write1;
  logic [10:0] out_addr1;

  assign {out_write0, out_addr0, out_write1, out_addr1} = butterfly_out_tag;

  assign wr0_en = transfer_phase ? land_en : butterfly_out_valid && out_write0;
  assign wr0_addr = transfer_phase ? land_addr : out_addr0;
  assign wr0_data = transfer_phase ? land_data : butterfly_out0;
  assign wr1_en = butterfly_out_valid && out_write1;
  assign wr1_addr = out_addr1;
  assign wr1_data = butterfly_out1;

endmodule
