// Solve sequencer and Green set state.
// A solve start first swaps in a Green set that has completed since the last swap, and is refused
// when the active set is not valid. Each phase is started with one seq_start pulse and ends when all
// eight partitions have raised seq_done. In UNLOAD we lower seq_hold for single cycles while the
// potential port has room for the two beats of one read.
module pse_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start_solve,
  input  logic        start_refill,
  input  logic        config_write,
  input  logic        wall,

  output logic [3:0]  seq_phase,
  output logic        seq_start,
  output logic        seq_hold,
  output logic        seq_wall,
  output logic        seq_green_bank,
  input  logic [7:0]  seq_done,

  output logic        load_start,
  input  logic        first_beat,
  input  logic        credit_return,

  output logic        refill_start,
  output logic        refill_abort,
  output logic        refill_bank,
  input  logic        refill_done,

  output logic [7:0]  status,
  output logic [31:0] solve_cycles,
  output logic [31:0] solve_count
);

  // Assertions start once rst_n has been low for eight cycles in a row. A netlist simulation starts
  // its registers at random values, so before the real reset the two synchronizer flops and the
  // reset registers on the way here can pass a low pulse of up to four cycles; a real reset lasts at
  // least 16 (specification, Resets). Synthesis drops these flops with the assertions that read them.
  logic [7:0] reset_history = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], !rst_n};
    if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  import pse_pkg::*;

  localparam logic [10:0] READS = 11'd1024;
  localparam logic [11:0] BEATS = 12'd2048;
  localparam logic [3:0]  CREDITS = 4'd12;

  logic [7:0]  done_seen;
  logic        all_done;
  logic        reads_finished;

  logic [1:0]  set_valid;
  logic [1:0]  set_wall;
  logic        active;
  logic        active_next;
  logic        active_wall;
  logic        pending_swap;
  logic        refilling;
  logic        refill_target;
  logic        refill_wall;
  logic        refused;
  logic        aborted;
  logic        swap;
  logic        solve_accepted;
  logic        solve_refused;
  logic        refill_complete;

  logic        unload_delay;
  logic [3:0]  credits;
  logic [3:0]  credits_next;
  logic [10:0] reads_issued;
  logic [11:0] beats_out;
  logic        strobe;
  logic        last_beat;
  logic        counting;

  // In LOAD the partitions 4 to 7 take their last word one beat or more after 0 to 3, so we collect
  // each partition's done pulse and end the phase when all eight have arrived.
  always_ff @(posedge clk) begin
    if (!rst_n || all_done) begin
      done_seen <= '0;
    end else begin
      done_seen <= done_seen | seq_done;
    end
  end

  assign all_done = &done_seen;

  // solve start and Green set selection
  assign swap = start_solve && seq_phase == PH_IDLE && pending_swap;
  assign active_next = active ^ swap;
  assign solve_accepted = start_solve && seq_phase == PH_IDLE && set_valid[active_next];
  assign solve_refused = start_solve && seq_phase == PH_IDLE && !set_valid[active_next];

  // A restart or an abort in the cycle of completion wins, so a set is never marked complete after either.
  assign refill_start = start_refill;
  assign refill_bank = !active_next;
  assign refill_abort = refilling && config_write;
  assign refill_complete = refilling && refill_done && !config_write && !start_refill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= '0;
      set_wall <= '0;
      active <= 1'b0;
      active_wall <= 1'b0;
      pending_swap <= 1'b0;
      refilling <= 1'b0;
      refill_target <= 1'b0;
      refill_wall <= 1'b0;
      refused <= 1'b0;
      aborted <= 1'b0;
    end else begin
      active <= active_next;
      active_wall <= set_wall[active_next];
      if (solve_accepted) begin
        refused <= 1'b0;
      end else if (solve_refused) begin
        refused <= 1'b1;
      end
      if (start_refill) begin
        set_valid[!active_next] <= 1'b0;
        pending_swap <= 1'b0;
        refilling <= 1'b1;
        refill_target <= !active_next;
        refill_wall <= wall;
        aborted <= 1'b0;
      end else if (refill_abort) begin
        refilling <= 1'b0;
        aborted <= 1'b1;
      end else if (refill_complete) begin
        set_valid[refill_target] <= 1'b1;
        set_wall[refill_target] <= refill_wall;
        pending_swap <= 1'b1;
        refilling <= 1'b0;
      end else if (swap) begin
        pending_swap <= 1'b0;
      end
    end
  end

  assign seq_green_bank = active;
  assign seq_wall = active_wall;

  // phase order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_phase <= PH_IDLE;
      seq_start <= 1'b0;
      load_start <= 1'b0;
      reads_finished <= 1'b0;
      solve_count <= '0;
    end else begin
      seq_start <= 1'b0;
      load_start <= 1'b0;
      if (seq_phase == PH_IDLE) begin
        if (solve_accepted) begin
          seq_phase <= PH_LOAD;
          seq_start <= 1'b1;
          load_start <= 1'b1;
          reads_finished <= 1'b0;
        end
      end else if (seq_phase == PH_UNLOAD) begin
        if (all_done) begin
          reads_finished <= 1'b1;
        end
        if (reads_finished && beats_out == BEATS) begin
          seq_phase <= PH_IDLE;
          solve_count <= solve_count + 32'd1;
        end
      end else if (all_done) begin
        seq_phase <= seq_phase + 4'd1;
        seq_start <= 1'b1;
      end
    end
  end

  // unload reads and credits
  // The first read strobe is held back two cycles after seq_start, so the partitions have taken up the phase first.
  assign strobe = seq_phase == PH_UNLOAD
               && !seq_start
               && !unload_delay
               && seq_hold
               && credits >= 4'd2
               && reads_issued != READS;

  always_comb begin
    credits_next = credits;
    if (strobe) begin
      credits_next = credits_next - 4'd2;
    end
    if (credit_return) begin
      credits_next = credits_next + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_delay <= 1'b0;
      seq_hold <= 1'b1;
      credits <= CREDITS;
      reads_issued <= '0;
      beats_out <= '0;
    end else begin
      unload_delay <= seq_start;
      seq_hold <= !strobe;
      credits <= credits_next;
      if (solve_accepted) begin
        reads_issued <= '0;
        beats_out <= '0;
      end else begin
        if (strobe) begin
          reads_issued <= reads_issued + 11'd1;
        end
        if (credit_return) begin
          beats_out <= beats_out + 12'd1;
        end
      end
    end
  end

  // solve cycles, first charge beat to last potential beat
  assign last_beat = credit_return && beats_out == BEATS - 12'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      solve_cycles <= '0;
    end else if (solve_accepted) begin
      counting <= 1'b0;
      solve_cycles <= '0;
    end else if (first_beat) begin
      counting <= 1'b1;
      solve_cycles <= 32'd1;
    end else if (counting) begin
      counting <= !last_beat;
      solve_cycles <= solve_cycles + 32'd1;
    end
  end

  assign status = {aborted, refused, active_wall, active, pending_swap, set_valid[active], refilling, seq_phase != PH_IDLE};

  // partitions in lockstep outside LOAD
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && seq_phase != PH_LOAD) begin
      assert (seq_done == 8'h00 || seq_done == 8'hff);
    end
    if (reset_seen && rst_n) begin
      assert (credits_next <= CREDITS);
    end
  end
`endif

endmodule
