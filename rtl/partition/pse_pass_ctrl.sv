// Phase control of the partition
//
// A start from the sequencer latches the phase, and from the next cycle one issue a cycle is taken
// from the address generator until its last, across stage and sub-pass boundaries without a pause.
// Issue waits while the conflict buffer is close to full, while the second read of a split issue goes
// out, and in the unload while the sequencer holds it. The phase is done, and seq_done pulses for one
// cycle, once the pipeline and the conflict buffer are empty (the load ends after its 1,024th word).
module pse_pass_ctrl #(
  parameter int CONFLICT_DEPTH = 16
) (
  input  logic       clk,
  input  logic       rst_n,

  // sequencer
  input  logic       seq_start,
  input  logic [3:0] seq_phase,
  input  logic       seq_hold,
  input  logic       seq_wall,
  input  logic       seq_green_bank,
  output logic       seq_done,

  // phase state
  output logic [3:0] phase,
  output logic       wall,
  output logic       green_bank,
  output logic       start,
  output logic       load_active,
  output logic       exchange_phase,
  output logic       unload_phase,
  output logic       transfer_phase,
  output logic       pipeline_enable,

  // issue
  output logic       fire,
  input  logic       phase_last,
  input  logic       read_split,
  input  logic       load_complete,
  input  logic [5:0] held_count,
  input  logic       held_empty
);

  import pse_pkg::*;

  // An issue taken in cycle I reads in I + 1 and writes in I + 4 + BUTTERFLY_LATENCY. The count starts
  // one above that so that it ends on the cycle after the write, when held_empty has seen it.
  localparam int FLIGHT_CYCLES = BUTTERFLY_LATENCY + 4;

  // The decision uses the count at the start of the issue cycle. Reads in that cycle and in the
  // issue's own read cycle can each add two entries before the next decision sees them.
  localparam int HELD_LIMIT = CONFLICT_DEPTH - 4;

  // sequencer inputs
  logic       start_q;
  logic [3:0] phase_q;
  logic       hold_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end
    else begin
      start_q <= seq_start;
    end
  end

  always_ff @(posedge clk) begin
    phase_q <= seq_phase;
    hold_q <= seq_hold;
    wall <= seq_wall;
    green_bank <= seq_green_bank;
  end

  assign start = start_q;

  // command classes
  logic command_issues;
  logic command_exchange;
  logic command_compute;

  assign command_issues = phase_q >= PH_XFWD && phase_q <= PH_UNLOAD;
  assign command_exchange = phase_q == PH_EXFWD || phase_q == PH_EXBWD;
  assign command_compute = command_issues && !command_exchange && phase_q != PH_UNLOAD;

  // phase state
  logic       compute_phase;
  logic       load_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
      compute_phase <= 1'b0;
      load_phase <= 1'b0;
      exchange_phase <= 1'b0;
      unload_phase <= 1'b0;
      transfer_phase <= 1'b0;
    end
    else if (start_q) begin
      phase <= phase_q;
      compute_phase <= command_compute;
      load_phase <= phase_q == PH_LOAD;
      exchange_phase <= command_exchange;
      unload_phase <= phase_q == PH_UNLOAD;
      transfer_phase <= phase_q == PH_LOAD || command_exchange;
    end
  end

  // issue
  logic       running;
  logic       issued_all;
  logic       buffer_near_full;
  logic [3:0] in_flight;
  logic       done_now;

  assign buffer_near_full = held_count > 6'(HELD_LIMIT);
  assign fire = running && !issued_all && !read_split && !buffer_near_full && !(unload_phase && hold_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      issued_all <= 1'b0;
    end
    else if (start_q) begin
      running <= 1'b1;
      issued_all <= !command_issues;
    end
    else begin
      if (done_now) begin
        running <= 1'b0;
      end
      if (fire) begin
        issued_all <= phase_last;
      end
    end
  end

  // issues in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '0;
    end
    else if (fire || read_split) begin
      in_flight <= 4'(FLIGHT_CYCLES);
    end
    else if (in_flight != '0) begin
      in_flight <= in_flight - 4'd1;
    end
  end

  // The butterfly's own valid bits clear on the last enabled edge, so the count runs one cycle past
  // the write.
  assign pipeline_enable = compute_phase && in_flight != '0;

  // done
  assign done_now = running && issued_all && in_flight == '0 && held_empty && (!load_phase || load_complete);
  assign load_active = running && load_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_done <= 1'b0;
    end
    else begin
      seq_done <= done_now;
    end
  end

endmodule
