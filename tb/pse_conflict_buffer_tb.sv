// Unit testbench of pse_bank_array and its conflict buffer
module pse_conflict_buffer_tb #(
  parameter int CONFLICT_DEPTH = 16
);

  import pse_pkg::*;

  // A read is presented only while held_count is at most this, and every request of a cycle is
  // decided on the count of that same cycle, which is the tightest a caller can run the buffer.
  localparam int THRESHOLD = CONFLICT_DEPTH - 2;
  localparam int WATCHDOG_CYCLES = 60000;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  logic        rst_n = 1'b0;
  logic        rd_a_en = 1'b0;
  logic [10:0] rd_a_addr = '0;
  logic        rd_b_en = 1'b0;
  logic [10:0] rd_b_addr = '0;
  logic [63:0] rd_a_data;
  logic [63:0] rd_b_data;
  logic        wr0_en = 1'b0;
  logic [10:0] wr0_addr = '0;
  logic [63:0] wr0_data = '0;
  logic        wr1_en = 1'b0;
  logic [10:0] wr1_addr = '0;
  logic [63:0] wr1_data = '0;
  logic [5:0]  held_count;
  logic        held_empty;

  pse_bank_array #(
    .CONFLICT_DEPTH (CONFLICT_DEPTH)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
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

  // reference memory and results
  logic [63:0] reference [2048];
  int          errors = 0;
  int          cycles = 0;
  int          bypass_hits = 0;
  int          replacements = 0;
  int          inserts = 0;
  int          direct_writes = 0;
  int          dual_drains = 0;
  int          overwritten_reads = 0;
  int          max_held = 0;

  // Reads in flight, index 0 in its address cycle and index 1 in the cycle after. A read expects the
  // reference word of its address cycle, before that cycle's writes.
  typedef struct packed {
    logic        valid;
    logic [10:0] addr;
    logic [63:0] data;
  } read_t;

  read_t read_a [2] = '{default: '0};
  read_t read_b [2] = '{default: '0};

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("error at cycle %0d: %s", cycles, message);
    end
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic bit chance(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [10:0] address_in_bank(input logic [2:0] bank);
    logic [10:0] addr;
    addr = 11'($urandom());
    while (bank_of(addr) != bank) begin
      addr = 11'($urandom());
    end
    return addr;
  endfunction

  // random held address, if any, looked up in the buffer itself
  task automatic held_address(input bit any_bank, input logic [2:0] bank, output bit found, output logic [10:0] addr);
    int seen;
    seen = 0;
    found = 1'b0;
    addr = '0;
    for (int i = 0; i < CONFLICT_DEPTH; i++) begin
      if (dut.u_conflict_buffer.entry_valid[i] && (any_bank || bank_of(dut.u_conflict_buffer.entry_addr[i]) == bank)) begin
        seen++;
        if ($urandom_range(seen - 1) == 0) begin
          addr = dut.u_conflict_buffer.entry_addr[i];
          found = 1'b1;
        end
      end
    end
  endtask

  task automatic clear_requests();
    rd_a_en = 1'b0;
    rd_b_en = 1'b0;
    wr0_en = 1'b0;
    wr1_en = 1'b0;
  endtask

  // One clock cycle. The requests are set at one time unit after the edge, and outputs are sampled
  // there too, well before the clock gate samples its enable on the falling edge.
  task automatic run_cycle();
    if (rd_a_en && rd_b_en && bank_of(rd_a_addr) == bank_of(rd_b_addr)) begin
      fail("bench broke the read contract");
    end
    if (wr0_en && wr1_en && bank_of(wr0_addr) == bank_of(wr1_addr)) begin
      fail("bench broke the write contract");
    end

    #1;
    if (dut.u_conflict_buffer.write_dropped) begin
      fail("write request dropped");
      finish_bench();
    end
    if (dut.u_conflict_buffer.wr0_held || dut.u_conflict_buffer.wr1_held) begin
      replacements++;
    end
    inserts += int'(dut.u_conflict_buffer.wr0_insert) + int'(dut.u_conflict_buffer.wr1_insert);
    direct_writes += int'(dut.u_conflict_buffer.wr0_direct) + int'(dut.u_conflict_buffer.wr1_direct);
    dual_drains += int'(dut.u_conflict_buffer.drain0_en && dut.u_conflict_buffer.drain1_en);

    // read pipeline
    read_a[1] = read_a[0];
    read_b[1] = read_b[0];
    read_a[0] = '{valid: rd_a_en, addr: rd_a_addr, data: reference[rd_a_addr]};
    read_b[0] = '{valid: rd_b_en, addr: rd_b_addr, data: reference[rd_b_addr]};

    // writes to a slot whose read is one cycle past its address
    for (int port = 0; port < 2; port++) begin
      read_t late;
      late = port == 0 ? read_a[1] : read_b[1];
      if (late.valid && ((wr0_en && wr0_addr == late.addr) || (wr1_en && wr1_addr == late.addr))) begin
        overwritten_reads++;
      end
    end

    if (wr0_en) begin
      reference[wr0_addr] = wr0_data;
    end
    if (wr1_en) begin
      reference[wr1_addr] = wr1_data;
    end

    @(posedge clk);
    #1;
    cycles++;
    if (read_a[1].valid && rd_a_data !== read_a[1].data) begin
      fail($sformatf("read a of %0d gave %h, expected %h", read_a[1].addr, rd_a_data, read_a[1].data));
    end
    if (read_b[1].valid && rd_b_data !== read_b[1].data) begin
      fail($sformatf("read b of %0d gave %h, expected %h", read_b[1].addr, rd_b_data, read_b[1].data));
    end

    // the buffer flags a hit in the cycle after the address
    if (read_a[0].valid && dut.u_conflict_buffer.bypass_a_hit) begin
      bypass_hits++;
    end
    if (read_b[0].valid && dut.u_conflict_buffer.bypass_b_hit) begin
      bypass_hits++;
    end
    if (int'(held_count) > CONFLICT_DEPTH) begin
      fail($sformatf("held_count %0d above the depth", held_count));
    end
    if (held_empty != (held_count == '0)) begin
      fail("held_empty disagrees with held_count");
    end
    if (int'(held_count) > max_held) begin
      max_held = int'(held_count);
    end
    clear_requests();
  endtask

  // Address for a request. Kind 0 is any address, 1 a held one (any address when nothing is held),
  // 2 one in the bank of read a. The result avoids the bank of avoid_addr when asked, and valid is
  // low when no such address was found.
  task automatic choose_address(
    input  int          kind,
    input  bit          avoid,
    input  logic [10:0] avoid_addr,
    output bit          valid,
    output logic [10:0] addr
  );
    bit found;
    valid = 1'b0;
    addr = '0;
    for (int attempt = 0; attempt < 16 && !valid; attempt++) begin
      found = 1'b0;
      if (kind == 1) begin
        held_address(1'b1, 3'd0, found, addr);
      end
      if (kind == 2 && rd_a_en) begin
        addr = address_in_bank(bank_of(rd_a_addr));
      end
      else if (!found) begin
        addr = 11'($urandom());
      end
      valid = !(avoid && bank_of(addr) == bank_of(avoid_addr));
    end
  endtask

  task automatic random_cycle(input int read_percent, input int write_percent, input int held_percent);
    bit          valid;
    logic [10:0] addr;

    // reads
    if (int'(held_count) <= THRESHOLD && chance(read_percent)) begin
      choose_address(chance(held_percent) ? 1 : 0, 1'b0, '0, valid, addr);
      rd_a_en = valid;
      rd_a_addr = addr;
    end
    if (int'(held_count) <= THRESHOLD && chance(read_percent)) begin
      choose_address(chance(held_percent) ? 1 : 0, rd_a_en, rd_a_addr, valid, addr);
      rd_b_en = valid;
      rd_b_addr = addr;
    end

    // writes, often into a bank that is being read
    if (chance(write_percent)) begin
      choose_address(chance(held_percent) ? 1 : (chance(50) ? 2 : 0), 1'b0, '0, valid, addr);
      wr0_en = valid;
      wr0_addr = addr;
      wr0_data = random_word();
    end
    if (chance(write_percent)) begin
      choose_address(chance(held_percent) ? 1 : 0, wr0_en, wr0_addr, valid, addr);
      wr1_en = valid;
      wr1_addr = addr;
      wr1_data = random_word();
    end
    run_cycle();
  endtask

  // Worst collision pattern: two reads and two writes a cycle, the writes into the two banks being
  // read. Entries of those banks can drain only while reads are held back, so the count stays at
  // the threshold. Writes still in flight during a hold go to other banks.
  task automatic collision_cycles(input int count, input bit hold_reads);
    logic [2:0]  bank_p;
    logic [2:0]  bank_q;
    logic [2:0]  bank_r;
    logic [2:0]  bank_s;
    bit          found;
    logic [10:0] addr;

    bank_p = 3'($urandom_range(7));
    bank_q = bank_p + 3'($urandom_range(1, 7));
    bank_r = bank_p ^ 3'b100;
    bank_s = bank_q ^ 3'b100;
    if (bank_r == bank_q) begin
      bank_r = bank_p ^ 3'b010;
      bank_s = bank_q ^ 3'b010;
    end
    repeat (count) begin
      if (int'(held_count) <= THRESHOLD || !hold_reads) begin
        rd_a_en = 1'b1;
        rd_a_addr = address_in_bank(bank_p);
        rd_b_en = 1'b1;
        rd_b_addr = address_in_bank(bank_q);
        if (chance(30)) begin
          held_address(1'b0, bank_p, found, addr);
          if (found) begin
            rd_a_addr = addr;
          end
        end
        if (chance(30)) begin
          held_address(1'b0, bank_q, found, addr);
          if (found) begin
            rd_b_addr = addr;
          end
        end
        wr0_en = 1'b1;
        wr0_addr = address_in_bank(bank_p);
        wr0_data = random_word();
        wr1_en = 1'b1;
        wr1_addr = address_in_bank(bank_q);
        wr1_data = random_word();
        if (chance(15)) begin
          held_address(1'b0, bank_q, found, addr);
          if (found) begin
            wr1_addr = addr;
          end
        end
      end
      else if (chance(60)) begin
        wr0_en = 1'b1;
        wr0_addr = address_in_bank(bank_r);
        wr0_data = random_word();
        wr1_en = 1'b1;
        wr1_addr = address_in_bank(bank_s);
        wr1_data = random_word();
      end
      run_cycle();
    end
  endtask

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int drain_cycles;
    int start_hits;

    // reset, longer than the 16-cycle minimum
    repeat (20) @(posedge clk);
    #1;
    rst_n = 1'b1;
    if (held_count != '0 || !held_empty) begin
      fail("buffer not empty after reset");
    end

    // fill every slot, two writes a cycle
    for (int addr = 0; addr < 2048; addr += 2) begin
      wr0_en = 1'b1;
      wr0_addr = 11'(addr);
      wr0_data = random_word();
      wr1_en = 1'b1;
      wr1_addr = 11'(addr + 1);
      wr1_data = random_word();
      if (bank_of(wr0_addr) == bank_of(wr1_addr)) begin
        wr1_en = 1'b0;
        run_cycle();
        wr1_en = 1'b1;
        wr1_addr = 11'(addr + 1);
        wr1_data = random_word();
      end
      run_cycle();
    end
    if (inserts != 0) begin
      fail("a write without reads went to the buffer");
    end

    // random traffic, light then heavy
    repeat (3000) begin
      random_cycle(50, 50, 20);
    end
    repeat (3000) begin
      random_cycle(95, 95, 30);
    end

    // worst collisions, at the threshold and then bypass reads of held data
    for (int round = 0; round < 8; round++) begin
      collision_cycles(200, 1'b1);
    end
    if (max_held != CONFLICT_DEPTH) begin
      fail($sformatf("collision pattern peaked at %0d entries", max_held));
    end
    start_hits = bypass_hits;
    repeat (2000) begin
      random_cycle(90, 60, 60);
    end
    if (bypass_hits == start_hits) begin
      fail("no bypass read in the held-address run");
    end

    // buffer must drain once requests stop
    drain_cycles = 0;
    while (!held_empty && drain_cycles < CONFLICT_DEPTH + 4) begin
      run_cycle();
      drain_cycles++;
    end
    if (!held_empty) begin
      fail($sformatf("%0d entries still held after %0d idle cycles", held_count, drain_cycles));
    end

    // read back every slot from the banks
    for (int addr = 0; addr < 2048; addr++) begin
      if (rd_a_en && bank_of(11'(addr)) == bank_of(rd_a_addr)) begin
        run_cycle();
      end
      if (!rd_a_en) begin
        rd_a_en = 1'b1;
        rd_a_addr = 11'(addr);
      end
      else begin
        rd_b_en = 1'b1;
        rd_b_addr = 11'(addr);
        run_cycle();
      end
    end
    if (rd_a_en) begin
      run_cycle();
    end
    run_cycle();

    // reset with entries held
    // The reads of the last collision cycle are checked in an idle cycle first, because the reset
    // clears the delayed bypass hit before their data would be sampled.
    collision_cycles(THRESHOLD / 2, 1'b0);
    run_cycle();
    if (held_empty) begin
      fail("no entry held when the reset came");
    end
    rst_n = 1'b0;
    repeat (16) begin
      run_cycle();
    end
    rst_n = 1'b1;
    if (held_count != '0 || !held_empty) begin
      fail("buffer not empty after a reset with entries held");
    end

    // coverage of the cases above
    if (replacements == 0 || inserts == 0 || direct_writes == 0 || dual_drains == 0 || overwritten_reads == 0) begin
      fail($sformatf("coverage: %0d replacements, %0d inserts, %0d direct writes, %0d dual drains, %0d overwritten reads",
                     replacements, inserts, direct_writes, dual_drains, overwritten_reads));
    end
    $display("depth %0d: %0d cycles, %0d inserts, %0d replacements, %0d bypass reads, %0d dual drains, %0d overwritten reads, peak %0d",
             CONFLICT_DEPTH, cycles, inserts, replacements, bypass_hits, dual_drains, overwritten_reads, max_held);
    finish_bench();
  end

endmodule
