// Potential stream output with its credit-controlled FIFO.
// One unload read brings eight words at once, which are written into a slot as an even beat (partitions
// 0 to 3) and an odd beat (partitions 4 to 7). pot_valid and pot_data come from one output register
// stage, and pot_ready only decides whether that stage holds its beat or loads the next one. The FIFO
// pointers and the credit return follow pot_ready one cycle later, through its own register.
module pse_potential_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [7:0]       word_valid,
  input  logic [7:0][63:0] word_data,

  output logic             pot_valid,
  input  logic             pot_ready,
  output logic [255:0]     pot_data,

  output logic             credit_return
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

  localparam int SLOTS = 6;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int FILL_BITS = $clog2(2 * SLOTS + 1);

  logic [SLOTS-1:0][255:0]     even_beats;
  logic [SLOTS-1:0][255:0]     odd_beats;
  logic                        arrive;
  logic [SLOT_BITS-1:0]        write_slot;
  logic [SLOT_BITS-1:0]        even_slot;
  logic [SLOT_BITS-1:0]        odd_slot;
  logic                        head_odd;
  logic [FILL_BITS-1:0]        fill;
  logic [FILL_BITS-1:0]        fill_next;
  logic                        ready_seen;
  logic                        offered;
  logic                        taken;
  logic                        empty;
  logic                        bypass;
  logic [255:0]                even_beat;
  logic [255:0]                odd_beat;
  logic [255:0]                stored_beat;
  logic                        next_valid;
  logic [255:0]                next_beat;
  logic                        stay_valid;
  logic [255:0]                stay_beat;

  function automatic logic [SLOT_BITS-1:0] slot_after(logic [SLOT_BITS-1:0] slot);
    return slot == SLOT_BITS'(SLOTS - 1) ? '0 : slot + 1'b1;
  endfunction

  // Partition 7 is the nearest source, so its valid bit writes the slot for all eight. The slot gates
  // latch their enable half a cycle after the source register, which only a short wire allows.
  assign arrive = word_valid[7];

  // slot storage
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic             slot_clk;
    logic [7:0][63:0] slot_words;

    pse_clock_gate u_clock_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (arrive && write_slot == SLOT_BITS'(slot)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_words <= word_data;
    end

    assign even_beats[slot] = slot_words[3:0];
    assign odd_beats[slot] = slot_words[7:4];
  end

  // pot_ready register
  // The FIFO side sees each edge one cycle late. At the last edge the output stage took a beat from the
  // slots if it was empty or its beat left, and it found one.
  always_ff @(posedge clk) begin
    ready_seen <= pot_ready;
  end

  assign taken = (!offered || ready_seen) && pot_valid;
  assign credit_return = offered && ready_seen;

  // pointers and fill
  // fill and the read pointers still include the beat taken at the last edge.
  assign fill_next = fill - FILL_BITS'(taken) + (arrive ? FILL_BITS'(2) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= '0;
      even_slot <= '0;
      odd_slot <= '0;
      head_odd <= 1'b0;
      fill <= '0;
      offered <= 1'b0;
    end else begin
      if (arrive) begin
        write_slot <= slot_after(write_slot);
      end
      if (taken) begin
        head_odd <= !head_odd;
        if (head_odd) begin
          odd_slot <= slot_after(odd_slot);
        end else begin
          even_slot <= slot_after(even_slot);
        end
      end
      fill <= fill_next;
      offered <= pot_valid;
    end
  end

  // next beat
  // A beat written in this cycle is not in its slot yet, so with the slots empty it comes from word_data.
  assign empty = fill == FILL_BITS'(taken);
  assign bypass = arrive && empty;
  assign next_valid = arrive || !empty;

  assign even_beat = even_beats[even_slot];
  assign odd_beat = odd_beats[odd_slot];
  // The next read position is even when head_odd equals taken.
  assign stored_beat = head_odd == taken ? even_beat : odd_beat;
  assign next_beat = bypass ? word_data[3:0] : stored_beat;

  // output stage
  // Both choices are settled from registers before pot_ready arrives, so pot_ready only drives the last
  // select in front of each flop.
  assign stay_valid = pot_valid || next_valid;
  assign stay_beat = pot_valid ? pot_data : next_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pot_valid <= 1'b0;
    end else begin
      pot_valid <= pot_ready ? next_valid : stay_valid;
    end
  end

  always_ff @(posedge clk) begin
    pot_data <= pot_ready ? next_beat : stay_beat;
  end

  // all eight words together, never more than the slots hold
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (word_valid == 8'h00 || word_valid == 8'hff);
      assert (fill >= FILL_BITS'(taken));
      assert (!arrive || fill_next <= FILL_BITS'(2 * SLOTS));
    end
  end
`endif

endmodule
